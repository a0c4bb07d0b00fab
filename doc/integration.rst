.. ============================================================================
.. integration.rst
.. Notes for chip integration of Meaux-SIE
.. ============================================================================

===============================
Meaux-SIE integration notes
===============================

1 Block
=======

Meaux-SIE is delivered as one hard macro, ``sie_top``, that contains eight
placements of the hardened lane ``sie_lane`` and twelve fakeram7_256x256
memories. Its ports and registers are given in the interface document of this
block (Meaux-SIE interface), and its function in the specification
(Meaux-SIE specification).

2 Clocks
========

The block takes four kinds of clock, each from its own source. They are
asynchronous to each other, and every crossing inside the block is
synchronized, so no phase relation is needed at the pins.

.. table:: Clock sources

   ============  ===========  =========================================
   Clock         Frequency    Source at the chip
   ============  ===========  =========================================
   core_clk      1.125 GHz    front-end PLL, pin at the north centre
   rx_clk0..7    491.52 MHz   receive front-end group of each lane
   hclk          250 MHz      SoC fabric
   scan_clk      100 MHz      test controller, shift mode only
   ============  ===========  =========================================

The port budgets of the specification are counted from the mean clock
arrival at the block's registers, so the chip's clock tree must deliver
``core_clk`` to the pin with the insertion delay that the block's timing
views state. A receive bus may change from the rising edge of its ``rx_clk``
at the pin, and the block meets hold from that edge. The coefficient stream
meets its 400 ps budget from the mean arrival of the block's core_clk
registers (about 406 ps after the pin edge at SS), not yet from the pin
edge, so the canceller's clock must follow the block's insertion delay.

3 Resets
========

Each reset is asserted asynchronously and released inside the block through
a synchronizer, so it can be driven by any source. The minimum lengths are
16 ``core_clk`` cycles for ``core_rst_n``, 4 ``rx_clk`` cycles for each
``rx_rst_n{k}`` and 4 ``hclk`` cycles for ``hresetn``. A receive reset stops
only its own lane.

4 Test
======

In shift mode (``scan_mode`` and ``scan_en`` high) ``scan_clk`` drives every
register through the core clock tree. The block has 34 chains: chains 4k to
4k + 3 belong to lane k and enter and leave at the south edge under it, and
chains 32 and 33 belong to the top and use the west edge. ``scan_mode`` must
be held low in functional operation.

5 Power
=======

The block uses one supply and one ground. It expects bump pads on a 50 um
pitch over its M9 straps, each feeding the straps over its pad footprint.
Static IR drop inside the block is at most 3% of the supply at the workload
of the specification, with 2.5% at the top and 0.5% in a lane.

6 Views
=======

``make handoff`` builds the views of both levels: GDS, LEF, Liberty at the
SS, TT and FF corners, the final netlist, SPEF and the SDC of both modes.
Figures that rest on the memories rest on a typical-only model and are
estimates.
