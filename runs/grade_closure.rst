.. ============================================================================
.. grade_closure.rst
.. Closure of both levels at 833 ps
.. ============================================================================

==================================
Closure of both levels at 833 ps
==================================

1 Runs
======

The plan of run grade_first_timing was carried out in the cheapest layer
first: the flow was run at 833 ps on the unchanged layout settings, with
the one RTL change that the stream's ready fanout called for, and the
solver placement and the route overflow were then taken in turn. Every run
below is a full build of the top from synthesis or from the floorplan at
eight threads. Setup figures marked "flow" are the flow's own estimate at
SS after the stage named; those of section 3 come from the own checks.

.. table:: Runs of the closure

   ============================  ===========================  ==========  ==========  ==================
   Run                           Change                       CTS setup   Route       Global route
                                                              (flow)      setup       after repair
                                                                          (flow)      (edges over)
   ============================  ===========================  ==========  ==========  ==================
   1, synthesis at 833 ps        stream data word behind one  +12.4 ps    +17.6 ps    2
                                 clock gate
   2, solver region A            named solver cells in a box  -54.1 ps    -254.1 ps   12,305 (stopped)
                                 102 um wide at x = 130
   3, solver region B            as 2, with the logic cones   -144.4 ps   -112.0 ps   479 (stopped)
                                 of every region
   4, solver region C            cones of the solver only,    -20.5 ps    -40.6 ps    432 (stopped)
                                 box 186 um wide at x = 46
   5, solver region D            pair stages left free, box   -102.2 ps   -156.8 ps   30
                                 142 um wide at x = 90
   6, solver region E            as 5, 193 um wide, code      +2.4 ps     -97.3 ps    65
                                 generator moved west
   7, store channels             all store channels 21.6 um,  -4.4 ps     +7.5 ps     1
                                 no solver region
   8, store channels, reroute    as 7, with a whole-block     -4.4 ps     +14.1 ps    0
                                 global route after hold
                                 repair
   9, solver region F            as 7, region as 5 at         -202.8 ps   +21.1 ps    157
                                 x = 100, 132 um wide
   ============================  ===========================  ==========  ==========  ==================

For the runs that were stopped, the last column counts the edges left over
after the first global route, before any repair. Runs 7 and 9 were made
side by side. Run 8 is the layout of commit 17061b5 and of every figure
below.

2 Cause and fix
===============

Synthesis at 833 ps alone closed the solver and the bank loop: the scale
units' ripple chains and the bank adder were mapped for the shorter period.
In the top's list at SS, the bank loop from the operand select went from
-13.9 ps to +57.2 ps, from the macro from +5.6 to +49.1 ps and from the held
word from +18.9 to +44.9 ps. That is more than the 20 ps that the plan asked
of the slot select and the adder, so the macro offset stayed at 80 ps. The
stream's ready path went from -17.2 ps (sign-off timing of the release 1.0
layout) to over +20 ps, since coef_ready now drives one clock gate enable.

The solver was given a region in the north tier six times, in the forms
above. Each made global routing worse than no region: the box packs the
solver's multipliers and 256-bit multiplexers at a density that the tier
cannot route (first-route overflow of 124,000 to 172,000 tracks against
53,000 without a region), and the bank words of the east banks and the
store writes then cross the 4.56 um gap between the bank row and store 0.
A region that takes the unit's logic cones as well also pulls the shared
status word of the configuration port west (run 3, -144.4 ps). No region is
kept, and the solver stays unfenced.

The remaining overflow lay under store 0's south-west corner, where the
channel between banks 4 and 5 met store 0 at x = 287.7 um. With every store
channel at 21.6 um, store 0 starts at x = 305.0 um, east of bank 4, and the
channel opens into the north tier (run 7): one gcell edge was left one
track over the adjusted capacity, in the channel between banks 2 and 3,
after the incremental routes of the hold repair. An incremental route rips
up only the nets around its overflow, and 200 passes left the same edge.
A global route of the whole block after hold repair converged to no
overflow in 13 extra iterations (run 8), and detailed routing ended with 0
violations.

3 Results
=========

The layout of run 8, timed by the own checks at both periods:

.. table:: Flat timing at SS, layout of run 8

   ==================  =========  =========  ==========
   Check               888 ps     833 ps     Release 1.0
                                             at 833 ps
   ==================  =========  =========  ==========
   func setup, SS      +81.0 ps   +26.0 ps   -38.4 ps
   func hold, FF       +8.2 ps    +8.2 ps    +6.0 ps
   shift hold, FF      +8.5 ps    +8.5 ps    +6.0 ps
   ==================  =========  =========  ==========

Every own check passed at both periods (make signoff-own: 11 of 11), and
the planted faults failed as planted (make signoff-own-bad). The memories
landed within 8.0, 6.9 and 5.7 ps of their plans at SS, TT and FF, and the
smallest read budget at the earliest allowed arrival was that of bank 2,
+33.2 ps at SS. Hold buffers took 4.75% of the lane's cell area and 3.32%
of the top's, SLVT 2.16% and 1.05% of the cells. The lane stands at 62.9%
utilization. In the own lists at 833 ps no endpoint of the lane, the top or
the flat timing is within 20 ps of its limit.

The top after synthesis holds 48,057 standard cells, the lane 22,522.

4 Not run
=========

The sign-off command was not run whole on this layout here; the release run
(release_1_1) does that from a clean checkout. The layout picture of the
placed top is runs/grade_closure_top_place.png, the routed top
runs/grade_closure_top.png.
