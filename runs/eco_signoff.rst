.. ============================================================================
.. eco_signoff.rst
.. Sign-off of the ECO layout on the main build
.. ============================================================================

=============================================
Sign-off of the ECO layout on the main build
=============================================

1 Runs
======

The ECO layout of run record functional_eco (commit 2232fe0) was judged in
the main build folder, which also holds release 1.2's layouts of both
levels (``make start-layouts``: the final DEF and GDS of both levels equal
release 1.2's SHA-256). This is not the release run: the build folder was
not empty and the sources were not a clean checkout. The runs were:

::

   signoff run signoff/sie_top_eco.toml -j 8 --record
   signoff run signoff/sie_top_eco_1200.toml -j 8 --record
   make signoff-own-eco scan-shift-eco xprop-eco bumps-current-eco signoff-own-bad-eco

The first run of ``sie_top_eco`` was stopped by the kernel's out-of-memory
killer after about ten minutes, while CI ran in a clean clone beside it
(its main process held 12.3 GB); it was run again alone. The verdicts
were:

::

   SIGNOFF PASS sie_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN sie_top_eco_1200 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The levels check of ``sie_top_eco_1200`` read the lane report of the 833
ps grade that stood in the main build, from a run of 2026-12-26 whose bench
was then open. The lane's layout and RTL have not changed since release
1.2, where ``sie_lane_1200`` passed whole. The lane's run of that grade is
made again below (section 4). Both runs recorded their figures in
``runs/signoff.csv`` (``record`` is not judged in a run that records).

Every own check passed on the ECO layout at both periods: the layout
figures of both levels, flat timing at 888 and 833 ps at SS, TT and FF, the
skew schedule of each grade and the hold-buffer report, the bump feed
points, the scan shift through all 34 chains of the ECO netlist, the
reset-state runs on the patched RTL and the ECO netlist, and the planted
faults of the flat checks.

2 Margins before and after the ECO
==================================

Release 1.2 left little margin, so the figures that the ECO could move are
given below, before (run release_1_2) and after (these runs).

.. table:: Figures of the top before and after the ECO

   ===================================  ==================  ==================
   Figure                               Release 1.2         ECO layout
   ===================================  ==================  ==================
   Top setup slack, SS, 888 ps          +83.4 ps            +83.7 ps
   Top setup slack, SS, 833 ps          +28.4 ps            +28.7 ps
   Top hold slack, FF, func             +4.47 ps            +4.46 ps
   Top hold slack, FF, shift            +7.94 ps            +7.94 ps
   Flat setup, SS, 888 ps               +72.7 ps            +72.5 ps
   Flat setup, SS, 833 ps               +17.7 ps            +17.5 ps
   Flat hold, FF, func and shift        +5.8 ps, +8.4 ps    +5.8 ps, +8.4 ps
   Memory clocks from their plan, SS    within 8.2 ps       within 8.3 ps
   Insertion delay, SS                  452.8 ps            452.9 ps
   core_clk skew, SS                    36.7 ps             36.7 ps
   Hold buffers, top                    2.32%               2.31%
   SLVT cells, top                      1.16%               1.16%
   IR drop VDD / VSS, 888 ps            1.30 / 1.82%        1.32 / 1.82%
   IR drop VDD / VSS, 833 ps            1.35 / 1.85%        1.37 / 1.85%
   Power, workload at TT, 888 ps        291.95 mW           292.08 mW
   Power, workload at TT, 833 ps        296.25 mW           296.36 mW
   Cells after synthesis                47,938              48,448
   Cell area, top                       11,831.2 um2        11,875.7 um2
   Wire length                          951,181 um          964,059 um
   Lines / branches covered             99.5 / 99.3%        99.5 / 99.1%
   Mutants caught, all / control        93.3 / 80%          93.3 / 80%
   Router violations, DRC               0, 0                0, 0
   ===================================  ==================  ==================

The ECO cost 0.2 ps of flat setup at SS on ``coef_data[38]``, the
stream output that is the flat WNS at 833 ps (it follows the mean
``core_clk`` arrival by 371.0 ps as before, and both moved by 0.1 ps), and
0.1 ps on the worst memory clock (lane 2's bank), since the 16 added
registers load three leaf nets of the tree next to the solver. The
top's own setup at SS rose by 0.3 ps, and its worst hold fell by 0.005 ps.
VDD drop rose by 0.02 percentage points with the added cells, whose worst
point stays the clock buffer near the store macros. The top's hold
buffers are those of release 1.2 (3,351 cells); the ECO needed no hold
repair.

The branch coverage fell by one branch. The lane's dump control
(``lane_dump.sv`` line 95, a kept window waiting for the dump before it)
was reached in release 1.2 only once, in the probes run just after its step
to a 2.6 ns core clock. The probes run's 1.3 ns step now ends after 11
frames instead of 13, since OVERWRITE counts exactly and reaches its target
sooner, so the 2.6 ns step meets the windows at another phase and the
branch is not reached. Mutants drawn in the changed logic (``limit`` at
lines 204 and 206 of the patched solver) are caught by the lag run, and the
survivors are those of release 1.2.

3 Bench
=======

The bench check ran the twelve runs in 111 s at 888 ps and 69 s at 833 ps,
over the sign-off's advice of 40 s. Every run passed on the RTL and on the
synthesized and final netlists from three random starts and from all ones
(gatesim, 24 of 24 at each grade).

4 Lane at 833 ps
================

The lane was run again whole at 833 ps in the main build, and then the
``levels`` check of ``sie_top_eco_1200`` alone:

::

   SIGNOFF PASS sie_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 12 s

So every check of ``sie_top_eco_1200`` has passed on this layout, though
not in one run. The release run of 1.3 runs all four configurations whole
with the release bars from a clean checkout.

5 Clean build
=============

A clean checkout of commit 90848d7 was built with ``make`` (8 threads) in
an empty build folder in 12.5 minutes, beside the lane's sign-off run.
``make start-layouts`` then found the final DEF and GDS of both levels equal
to release 1.2's, and the ECO layout equal to the main build's (final DEF
``6da263cb...``, GDS ``d6cd5168...``, SHA-256); ``make eco-frozen-current``
found the frozen exceptions equal to the committed ones. The sign-off was
not run on that build.
