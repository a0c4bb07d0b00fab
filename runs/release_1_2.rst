.. ============================================================================
.. release_1_2.rst
.. Release 1.2: testbench for every core period, both grades signed off
.. ============================================================================

==============================================================
Release 1.2: a testbench for every core period, both grades
==============================================================

1 Run
=====

Release 1.2 is commit fabae84, its second candidate. The first, commit
fecbea3 (run record release_1_2_first), gave SIGNOFF PASS on all four
configurations, but the project's own flat timing missed functional hold at
FF by 0.8 ps on the stream output ``coef_data[105]``, so ``make signoff``
failed. Commit fabae84 repairs the stream outputs to more hold (section 4)
and renews ``runs/signoff.csv`` for the top at both grades; the commits
between the two candidates changed only the testbench, the unit
testbenches, CI and documents, and the release run includes them.

A clean checkout of commit fabae84 was built and signed off with the three
commands of the release, in an empty build folder, at the default of eight
threads:

::

   make
   make handoff
   make signoff

``make`` took 7 minutes 20 seconds and ``make handoff`` 5 seconds (both
levels from the RTL to GDS with their views; started at
2026-12-27T05:49:10Z).
``make signoff`` ran the sign-off command whole and with the release bars
(``--release``: nothing may stand open) on the two grades of the lane side
by side on 7 threads each (51 minutes), then on the two grades of the top
one after the other on 8 threads (102 minutes for ``sie_top``
and 97 for ``sie_top_1200``), and then the project's own
checks at both periods. The whole of ``make signoff`` took
261 minutes 16 seconds, to 2026-12-27T10:17:50Z, and ended with status
0. CI (below) ran at the same time as the top's sign-off of
the 888 ps grade and slowed it.

The lane's layout is byte-identical to that of releases 1.1 and 1.2's first
candidate (DEF ``5b7c6993...``, GDS ``34969d7e...``, SHA-256): the lane's
RTL and flow did not change. The top's layout is byte-identical to the main
build from which ``runs/signoff.csv`` was renewed (DEF ``6fd96a32...``, GDS
``d9b8d7c1...``; synthesized netlist ``7dd718c8...``, as in the first
candidate).

CI (``.ci/run`` with an empty HOME) passed in a clean clone of commit
fabae84: 15 of 15 targets in 27 minutes 33 seconds. It ran while the top's
sign-off of the release run held 8 of the 15 cores; alone it took 19
minutes 29 seconds at commit a74e9b7.

2 Layouts
=========

The final layout of the top is shown below. The lane is that of release
1.1 (``release_1_1_lane.png``).

.. image:: release_1_2_top.png
   :width: 600

3 Verdicts
==========

The four configurations gave:

::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sie_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of each configuration compared its figures with
``runs/signoff.csv``. The summary that ``make signoff`` printed is given
below.

::

   lane-final         pass
   lane-views         pass
   top-final          pass
   handoff            pass
   signoff-lane-run   pass
   signoff-top-run    pass
   signoff-own        pass
   bumps-current      pass
   scan-shift-lane    pass
   scan-shift-top     pass
   xprop              pass
   signoff-own-bad    pass
   scan-shift-bad     pass
   xprop-bad          pass

The steps of the own checks were:

::

   figures_sie_lane         pass
   figures_sie_top          pass
   flat_888_SS              pass
   flat_888_TT              pass
   flat_888_FF              pass
   flat_833_SS              pass
   flat_833_TT              pass
   flat_833_FF              pass
   skew-schedule-888        pass
   skew-schedule-833        pass
   hold-buffers             pass

4 Stream output hold
====================

The top's repair stages work the stream outputs (``coef_valid``,
``coef_last``, ``coef_data``) to a minimum output delay of -80 ps against
the mean ``core_clk`` arrival, 30 ps beyond their -50 ps bound (the first
candidate used -60 ps). Timed flat, the mean arrival takes in the lanes'
registers, and the hold check at FF counts from the register nearest that
mean at its late arrival, with derate, uncertainty and the pessimism
credit: 19.4 ps after the mean in the first candidate. The repair, which
times the top alone against its own registers, had kept 10 ps in hand,
which left -0.8 ps flat. The figures of the flat timing at FF follow.

.. table:: Stream outputs at FF, flat timing (ps)

   ===========================================  ===================  ======================
   Figure                                       First candidate      Release (this run)
   ===========================================  ===================  ======================
   Earliest output after the mean arrival       68.6                 86.7
   Hold slack of the earliest output            -0.8                 +17.3
   Functional hold WNS, whole design            -0.8                 +5.8
   ===========================================  ===================  ======================

The cost is on the latest output at SS, which now follows the mean arrival
by 371.0 ps of its 400 ps budget (323.8 ps in the first candidate). It
is the flat setup WNS at 833 ps, +17.7 ps. The top's hold buffers grew
from 3,003 to 3,351 (2.32% of its cell area), and the sign-off's worst hold
of the top fell from +6.5 ps to +4.5 ps.

5 Testbench and mutants
=======================

The bench is that of the first candidate with the fix of TB-5 (a step
placed at a schedule position fails when the position has passed, and the
runs resets, config and rx_resets wait for the next one), so the gate-level
runs, coverage and mutant checks of both grades now run it. Its checks and
the faults planted in them are those of run record release_1_2_first,
section 4. The unit testbenches of the lane and the code generator run in
CI (``make unit``); the release run does not run them.

Coverage and mutant scores are those of the first candidate: the lane
98.2% of lines and 97.7% of branches, 93.3% of all
mutants and 100% of control mutants at both grades; the top 99.5%,
99.3%, 93.3% and 80% at 888 ps and 99.5%, 99.3%, 93.3% and
80% at 833 ps. The eight surviving mutants and the argument for each
are in run record release_1_2_first, section 5.

6 Figures
=========

The main figures of both levels at both grades, from the sign-off reports,
are given in the following table.

.. table:: Sign-off figures

   ==============================  ==================  ==================  ==================  ==================
   Figure                          sie_lane            sie_lane_1200       sie_top             sie_top_1200
   ==============================  ==================  ==================  ==================  ==================
   Verdict                         PASS                PASS                PASS                PASS
   Setup slack, SS (ps)            +91.8               +55.9               +83.4               +28.4
   Hold slack, FF, func (ps)       +8.1                +8.1                +4.5                +4.5
   Hold slack, FF, shift (ps)      +8.1                +8.1                +7.9                +7.9
   IR drop VDD / VSS               0.22 / 0.24%        0.23 / 0.25%        1.30 / 1.82%        1.35 / 1.85%
   Power, workload at TT (mW)      14.64               14.76               291.95              296.25
   Lines / branches covered        98.2 / 97.7%        98.2 / 97.7%        99.5 / 99.3%        99.5 / 99.3%
   Mutants caught, all / control   93.3 / 100%         93.3 / 100%         93.3 / 80%          93.3 / 80%
   Cells after synthesis           22,522              22,522              47,938              47,938
   Sweep cycles (bench)            4,105               4,376               4,105               4,376
   ==============================  ==================  ==================  ==================  ==================

The power of each top counts every lane with the power of the lane's own
run of the same grade. The own checks' flat timing gave, at SS, TT and FF:
setup at 888 ps +72.7, +187.9 and +244.8 ps; at 833 ps +17.7, +132.9 and
+189.8 ps; functional hold +27.2, +15.8 and +5.8 ps; shift hold +27.2, +15.8 and
+8.4 ps. The clock schedule put every memory within 8.2, 7.3 and 7.5 ps of its
plan, with an insertion delay of 452.8 ps and a core_clk skew of 36.7 ps at
SS. The top's global route ended with one gcell edge one track over its
adjusted capacity, with free tracks, before detailed routing (two in the
first candidate).

7 Not covered
=============

- The repair pads some stream outputs far past their need. In the top's own
  timing at FF, ``coef_data[38]`` holds by 56 ps beyond its 80 ps target,
  with eight hold buffers. A probe of the route stage on the main build
  (its script with reports added, not committed) showed the path holding by
  34.8 ps after the whole-block global route, 12.7 ps after the setup
  repair, and 57.2 ps after the hold repair, which added four buffers
  though the path held by more than its 5 ps margin; the repair reported 83
  endpoints below the margin and inserted 1,828 buffers. By its own
  description the router's hold repair keeps slack in hand at ends that
  meet the margin as well. A trial of the route stage with the setting that
  keeps nothing in hand there (``tools/README.rst``, section 4) inserted
  140 buffers, left the path at 11.7 ps and the top with 1,663 hold buffers
  against 3,351, with the stage's worst hold at +0.9 ps against +7.3 ps; it
  needs the top built and signed off again, and is not in this release.
  The output's setup at SS is the flat WNS at 833 ps (section 4).
- The top's whole-block global route ends with one gcell edge one track
  over its adjusted capacity, with free tracks; detailed routing ends with
  0 violations.
- OVERWRITE undercounts with the solver more than a period behind, past
  0.952 ns (TB-4); the bench asserts the bound of section 3.5 only for a
  period that starts with the solver idle.
- The eight surviving mutants have arguments, not tests (run record
  release_1_2_first, section 5); top 92 and 96 hold only below about
  1.5 ns, and lane 3 only for resets of the specified minimum length.
- The bench's runs take 88 to 105 seconds together in the sign-off's
  build, over its 40-second advice.
- Every memory figure rests on the typical-only fakeram7 model, derated by
  10%.
