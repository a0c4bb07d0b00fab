.. ============================================================================
.. top_pipelined_placement.rst
.. Top placement after the solver and reset pipelining
.. ============================================================================

==============================================
Top: placement after the pipelining of the RTL
==============================================

1 Run
=====

The top RTL was changed for placement across the die, and the top was
synthesized, floorplanned, swapped to scan flops, given its grid, placed and
stitched on the lane's views from its final layout. The figures are at the
slow corner with ideal clocks, 5% derates and the stated uncertainty, from
``build/sie_top/7_place.log``.

2 Cause
=======

The first placements missed by up to 232 ps, on paths that the RTL made:

::

   -232  g_lane[7].u_bank.g_slot[2].value[20]  ->  u_solver.half_a[*]     3 cells, 23 buffers
   -219  u_solver.stage_token[4][13]           ->  u_scale.step[14]       16 cells
   -218  u_scale.step[0]                       ->  g_result[1]...value    ripple adder, 18 cells
   -121  core_rst_n                            ->  g_lane[7].u_bank...    7 cells, 45 buffers

The solver gathered a word from any of the eight banks in one cycle across
the 520 um die, the scale units chained wide adders, and the synchronized
core reset reached every region on one net.

3 Fix
=====

Each bank now answers a solver read five edges after the request, through a
register stage at its bank pair in each direction, and the solver retries a
refused read. The scale units take nine stages, wide selects are copied per
16 to 32 bits, the store port is registered, and the core reset passes one
register per region. After these changes the worst paths were adders that
synthesis had built as FAx1 ripple chains, each bit of which placement
buffered (about 50 ps a bit). The top is therefore synthesized without FAx1.

.. table:: Top placement, before and after

   ==========================================  ==========  ============  =========
   RTL and synthesis                           WNS         TNS           Cells
   ==========================================  ==========  ============  =========
   First top RTL                               -232.2 ps   -35,418 ps    39,953
   Pipelined RTL, FAx1 allowed                 -89.9 ps    -330.1 ps     46,815
   Pipelined RTL, FAx1 not used                -12.2 ps    -21.0 ps      51,280
   ==========================================  ==========  ============  =========

The middle row was measured in a separate build folder with the same flow;
the last row is this run. The last run is within the 5% of the period that
the plan allows before routing. The cell count is 3.2 times the plan's
estimate of 16,000, mostly in the six scale units and the eight bank
pipelines.

4 Not checked
=============

Hold, the clock tree (including the planned early clocks of the macros and
the stream registers) and routing of the top were not run. The configuration
port and code generator are placed near the centre of the bank row rather
than in the north tier at the west, since no region holds them there yet.
Sixteen slew violations remain after repair at this stage.

.. image:: top_pipelined_placement.png
