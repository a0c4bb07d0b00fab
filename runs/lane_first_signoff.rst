.. ============================================================================
.. lane_first_signoff.rst
.. Lane routed to GDS and its first full sign-off runs
.. ============================================================================

===========================================
Lane: routing, GDS and first full sign-off
===========================================

1 Run
=====

The lane of the clock tree record was routed on M2 to M6, checked on its
extracted routes by the ECO stage, filled, streamed to GDS with the cells'
own layouts, and given its views from the final layout. The sign-off command
then ran every check on the final DEF and GDS. The flow from the floorplan
to the views takes about 80 seconds on 4 threads, routing 30 of them. The
first sign-off run took 12 minutes, and the later ones, with the simulations
and mutants that the first could not build, 41 and 46 minutes.

2 Stages
========

The figures of each stage at the slow and the fast corner are given in the
following table, from the stage reports (``make lane-reports``) of the
present layout. The clock tree stage estimates its wires and repairs the
functional mode only. The later stages are extracted and repair both modes.
Hold is the worse of the two modes in every column.

.. table:: Lane figures by stage

   ========================  ==========  ==========  ==========  ==========
   Figure                    Tree        Routed      ECO         Final
   ========================  ==========  ==========  ==========  ==========
   Setup WNS at SS           +60.2 ps    +63.4 ps    +63.4 ps    +63.4 ps
   Setup TNS at SS           0           0           0           0
   Hold WNS at SS            +4.2 ps     +31.6 ps    +31.6 ps    +31.6 ps
   Setup WNS at FF           +182.7 ps   +171.1 ps   +171.1 ps   +171.1 ps
   Hold WNS at FF            -15.4 ps    +9.1 ps     +9.1 ps     +9.1 ps
   Hold TNS at FF            -78.2 ps    0           0           0
   Hold buffers (area)       1.56%       2.39%       2.39%       2.39%
   SLVT cells                2.74%       2.67%       2.67%       2.67%
   Utilization               59.2%       59.7%       59.7%       59.7%
   ========================  ==========  ==========  ==========  ==========

Global routing left no overflow. The first routes overflowed by 297 tracks
on 206 gcell edges, and three extra rounds removed it, with 25% of every
layer held back. Detailed routing ended with no violation after six rounds,
and the kit's technology LEF states no antenna rule. The ECO stage found
setup +63.4 ps, hold +9.1 ps and no slew or load violation on the extracted
layout, so it passed the routed layout on unchanged. Its repair branch was
tried once on a copy with a hold margin of 12 ps: it added 2,132 buffers,
and the incremental route ended with no violation. No fill was needed after
routing, since fill and decaps go in before detailed routing.

3 First sign-off run
====================

The first run failed on two causes:

::

   ERROR bench   the bench does not build: %Error-MODMISSING: rtl/common/sie_ram.sv:15:3:
                 Cannot find file containing module: 'fakeram7_256x256'
   FAIL  slack   hold/shift/FF: -0.017916 ns, u_wht.u_stage1.delay_i[7][12]$_DFF_P_/QN
                 to u_reset.rx_hold$_SDFF_PP1_/SI; 29 of 30955 endpoints miss
   FAIL  slack   hold/shift/TT: -0.012336 ns, same path; 15 endpoints miss

The lane is tested in the top's testbench, whose banks and store are kit
memories, so its configuration now names the memory as a macro. That error
had also stopped coverage, mutants, gatesim, power and the drop analysis.

In shift mode the receive clock is taken from core_clk through the receive
clock mux, so the receive registers on the chains see another skew than in
functional mode, which alone had been repaired. The routing and ECO stages
now time both modes at both corners, each mode and corner a scene of its
own, and repair hold in all of them. This added 199 hold buffers, and the
second run passed every check but gatesim with hold at +4.9 ps.

Flat timing of a hierarchy has read hold inside a block 4 to 6 ps worse
than the block alone, so the hold margin of the repair stages was then
raised from 5 to 10 ps, for 318 more hold buffers. The third run was made on
that layout.

4 Sign-off runs
===============

The three runs are compared in the following table.

.. table:: Sign-off runs

   ==============================  ============  ============  ============
   Figure                          First         Second        Third
   ==============================  ============  ============  ============
   Hold margin of the repair       5 ps          5 ps          10 ps
   Setup slack (func, SS)          +67.5 ps      +67.7 ps      +67.7 ps
   Hold slack (func, FF)           +6.4 ps       +4.9 ps       +8.9 ps
   Hold slack (shift, FF)          -17.9 ps      +4.9 ps       +8.9 ps
   Hold slack (shift, TT)          -12.3 ps      +15.7 ps      +16.8 ps
   Clock arrival at SS, core/rx    196 / 199 ps  196 / 199 ps  197 / 202 ps
   Clock skew                      25.9 ps       26.0 ps       26.8 ps
   Clock slew at registers         24.3 ps       24.4 ps       24.5 ps
   Cell area                       6,750 um2     6,770 um2     6,799 um2
   Utilization                     59.3%         59.5%         59.7%
   Wire length                     133,585 um    134,166 um    134,398 um
   Router violations, DRC          0, 0          0, 0          0, 0
   Power, static drop              not run       13.8 mW,      not run
                                                 0.29%
   Checks passed                   19            25            21
   ==============================  ============  ============  ============

The layout checks (placement, grid, routing, drc, lvs), the logic checks
(equiv, rtl, structure, crossings), timing (slack, clocks, electrical, sdc,
constrained, exceptions) and mutants passed in the third run. What failed
there are the simulations, on a testbench and top RTL that changed during
the run:

::

   FAIL  bench     test=rx_resets: frame 1 stream 30 lane 0 tx 0: got 0034011efffeff78...
                   test=stream: coef_last is 1 on beat 2046
   ERROR coverage  test=workload: %Error: tb/sie_tb_runs.svh:40: Null pointer dereferenced
   ERROR power     the workload fails on the final netlist (same null pointer), and ir with it
   FAIL  gatesim   %Error: top_solver.sv:974: Assertion failed in sie_tb.dut.u_solver:
                   solver reads answered by two bank pairs at once (from the all-ones start)

In the second run, on the same testbench as the first, bench, coverage,
power and the drop analysis passed, and gatesim failed in the first cycle
of every gate-level run on an assertion of the top's bank unit:

::

   [0.0 ns] %Error: top_bank_rmw.sv:284: Assertion failed in
            sie_tb.dut.g_lane[4].u_bank: bank update read and write in one cycle

The gate-level runs start from random and all-ones states. Both assertions
are qualified by a synchronized reset alone, which such a start can hold
inactive before any reset has been applied, so they fire before the lane
netlist has taken a cycle. These are faults of the top RTL's assertions and
of the testbench, not of the lane layout, and they stay open until the
assertions wait for a reset and the testbench settles.

5 Not checked
=============

The top's own tree and flat timing across both levels were not run. The
lane's views were written from the final layout, one corner a session, but
no top has been built on them yet. The receive registers are counted with
the core registers in the stage reports, since the timer reaches them from
both clocks.

.. image:: lane_routed.png
