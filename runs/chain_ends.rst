.. ============================================================================
.. chain_ends.rst
.. Scan chain ends in the clock of the chain ports
.. ============================================================================

===============================================
Scan chain ends in the clock of the chain ports
===============================================

1 Failure
=========

The first top placement with the lane's timing view had its worst paths at
the lanes' chain outputs:

::

   scan_out[20] (output)  237554.00 238140.36 -586.36 (VIOLATED)
   scan_out[24] (output)  237554.00 238140.36 -586.36 (VIOLATED)

Chain 0 of the lane ended on ``u_rx_capture.data_q[20]``, a register of the
receive domain. In functional mode the lane's ``scan_out`` pins were then
launched by rx_clk while the top times its chain ports on core_clk, so the
top saw an unbounded crossing, aligned over the common period of the two
clocks (237,554 ps).

2 Fix
=====

The stitch now opens and closes every chain on a flop that the clock of the
chain ports (core_clk, a setting of each level) reaches and no other clock
does. It moves the nearest such flop to each end of the chain, so the ends
stay near the chain ports. Crossings between domains inside a chain remain,
and the lane's rx-to-core bounds cover them.

.. table:: Top placement, before and after

   ================================  =============  ==============
   Run                               WNS            Worst path
   ================================  =============  ==============
   Chains ending in any domain       -586.4 ps      scan_out[20]
   Chains ending on core_clk flops   -834.3 ps      u_solver.gather
   ================================  =============  ==============

The chain ports left the list of violations. The worst path that remained
comes from the RTL (see the record of the first top placement).
