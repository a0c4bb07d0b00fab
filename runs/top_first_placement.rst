.. ============================================================================
.. top_first_placement.rst
.. First top netlist through placement with the lane abstract
.. ============================================================================

====================================
Top: first netlist through placement
====================================

1 Run
=====

The top RTL was synthesized with ``sie_lane`` as a black box and placed with
the lane's abstract and timing view, both written from the placed lane
before any clock tree. Figures that rest on that view, and on the memories'
typical-only view, are estimates. All figures are at the slow corner with
ideal clocks.

The figures of the run are given in the following table.

.. table:: Netlist and floorplan

   =========================  ================================================
   Figure                     Value
   =========================  ================================================
   Cells after synthesis      39,953
   Registers                  9,152
   Die                        520.56 x 401.76 um
   Lane row                   8 x 58.54 um, 4.32 um apart
   Bank row and north tier    84 um each, 4.56 to 6.2 um above the row below
   Scan flops, two chains     9,148 (4,574 each)
   =========================  ================================================

The plan estimated 16,000 cells at the top. This RTL has 39,953. In an
earlier build with 33,614 cells, 7,853 of them were AO32 cells of the
256-bit word multiplexers of the banks, solver and stream.

2 Paths from the RTL
====================

The placed top misses the clock by far on paths that cross the die. Their
worst cases are listed below, with the logic cells on each path (buffers
aside).

.. table:: Worst paths at the top

   ========  ===============================================  ================================================  =======  =========
   Slack     Start                                            End                                               Cells    Buffers
   ========  ===============================================  ================================================  =======  =========
   -232.2    g_lane[7].u_bank.g_slot[2].value[20]             u_solver.half_a[148]                              3        23
   -219.4    u_solver.stage_token[4][13]                      u_solver.g_value[0].g_part[0].u_scale.step[14]    16       14
   -217.6    u_solver.g_value[1].g_part[0].u_scale.step[0]    u_solver.g_result[1].g_index[4].value[14]         18       15
   -194.6    u_solver.slot[0]                                 u_solver.pending[*]                               n/a      n/a
   -121.4    core_rst_n                                       g_lane[7].u_bank.final_stream                     7        45
   ========  ===============================================  ================================================  =======  =========

The solver reads all eight banks, which span the die, in single cycles: the
path from the bank of lane 7 to ``half_a`` has three cells and 23 buffers.
In an earlier build its gather of one of eight 256-bit bank words missed by
834 ps. These paths need a register stage near each bank pair and near the
stores. The solver's scale steps (16 cells) and sums (16 full adders in a
ripple) miss with short wires and need shorter logic. In the run before, the
adder loop of a bank (14 cells) missed by 327 ps as well, which the plan
closes with the early macro clock. The raw core reset reaches the banks
through the bypass mux of ``sie_reset_sync`` and the clear arc of the
synchronizer. No constraint was relaxed.

3 Fixes in the flow
===================

The lanes' ``rx_rst_n`` pins were unconstrained endpoints at the top, since
their only start was a port without a delay. The raw resets now start at an
input delay of 0 on their own clock, and their set_max_delay bounds them as
before. The test clock pin had an input delay of 400 ps in functional mode,
which made a failing clock gating check (-59 ps) at the consensus term of the
core clock mux. It is now held low by case analysis in that mode. The top
chains ended on a solver flop 250 um from their west ports (-155.7 ps at
``scan_out`` in functional mode), and now end on the flop nearest to them.
The M8 straps over the two macro tiers are 2 um wide at a 12.5 um pitch,
and 1.6 um at 25 um over the lanes.

.. table:: Top placement runs

   ==========================================  ==========  ============
   Run                                         WNS         TNS
   ==========================================  ==========  ============
   First, chains ending in any domain          -586.4 ps   -60,660 ps
   Chains ending on core_clk flops             -834.3 ps   -85,419 ps
   Stream pins beside the stores               -309.2 ps   -33,586 ps
   Tier channels at 4.32 um                    -381.8 ps   -66,772 ps
   Present RTL (S = 5), chain ends by ports    -329.3 ps   -36,058 ps
   Test clock held low in functional mode      -232.2 ps   -35,418 ps
   ==========================================  ==========  ============

Between runs the RTL changed as well, and the worst path moves by some
hundred picoseconds from one placement to the next, so only the listed
paths are to be read from this table.

4 Checks
========

The floorplan and scan check passed on the placed top: 1,350 pins on their
edges and under their lanes, core_clk and scan_clk at the north centre, the
bank of each even lane mirrored and of each odd lane unrotated above its
lane, every macro on the 0.432 x 2.16 um steps, no plain channel over 8 um,
no cell in a 2 um halo, two chains of 4,574 flops that end on no synchronizer, and every supply
shape and pin joined to the grid. The early
sign-off of constraints and taps gave SIGNOFF PARTIAL with no failure, in a
copy of the repository with a provisional design description.

Not checked: hold, the clock tree, routing, the power grid's drop, and the
paths inside the lanes, which the top sees only through their view.

.. image:: top_first_placement.png
