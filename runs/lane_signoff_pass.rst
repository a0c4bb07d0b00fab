.. ============================================================================
.. lane_signoff_pass.rst
.. Lane outline at 62% and receive hold from the pin
.. ============================================================================

================================================
Lane: outline at 62% and receive hold at the pin
================================================

1 Run
=====

The lane was rebuilt from synthesis to GDS with the outline that the
specification's 62% utilization gives, and with the receive bus timed from
the rx_clk edge at the lane's pin. The full sign-off run of the lane was then
made on that layout (commit 0a09189, unchanged in layout through commit
f70d08d, whose rebuilds gave byte-identical netlists, DEF, GDS and views).

2 Cause
=======

The first sign-off layout was at 59.7% utilization, since the outline
allowed 1.12 times the scan netlist's area for the tree and repair where
1.07 was used. Its receive bus kept hold against the lane's mean clock
arrival, about 130 ps after the pin edge at FF. At the top, where the bus
counts from the port, that left a hold miss of 105.7 ps on every bit:

::

   g_lane[0].u_lane/rx_data[115] (sie_lane)  119.18   13.48 -105.69 (VIOLATED)

The top's repair then spent 9,320 hold cells (7.71% of its area), about half
of them on the 1,032 receive nets.

3 Fix
=====

The minimum input delay of the receive bus counts from the pin, so the lane
meets that hold itself. The sign-off reads an input delay whose reference
register has an enable from that input as counting from the edge, so the
maximum counts from the pin too, with the mean arrival of the receive
registers added to it. The outline factor was set from the measured layouts
to 1.10, which includes the receive hold repair.

.. table:: Lane before and after

   ==========================  ===============  ===============
   Figure                      First sign-off   This run
   ==========================  ===============  ===============
   Utilization                 59.7%            62.0%
   Core outline                57.5 x 200.1 um  56.6 x 200.1 um
   Hold cells (area share)     2.39%            3,811 (4.72%)
   SLVT cells                  2.67%            2.33%
   Setup slack, SS             +67.7 ps         +62.4 ps
   Hold slack, FF              +8.9 ps          +7.9 ps
   Static IR drop              0.29%            0.27%
   rx_data hold at the pin     +91 ps needed    -105 ps (met)
   ==========================  ===============  ===============

The hold row gives the FF timing view's hold constraint of rx_data[115]
against the lane's rx_clk pin.

4 Sign-off
==========

The run passed every check (``signoff run signoff/sie_lane.toml``):

::

   PASS  slack        36 of 36 items passed, 96 s
   PASS  clocks       13 of 13 items passed, 446 s
   PASS  sdc          21 of 21 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  gatesim      14 of 14 items passed, 1308 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  ir           2 of 2 items passed, 1683 s
   SIGNOFF PASS sie_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Coverage was 97.2% of lines and 95.5% of branches, mutants 26 of 30 and 20
of 20 in control logic, power 14.42 mW on the workload at TT, and static
drop 0.27% on VDD.

Two earlier runs of this layout failed. The first read the receive bus's
maximum 211 ps short of its budget (the reference register case above), and
the second failed only because the pending list still named the gate-level
simulation, which then passed.

.. image:: lane_signoff_pass.png
   :width: 300
