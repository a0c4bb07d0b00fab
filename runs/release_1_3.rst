.. ============================================================================
.. release_1_3.rst
.. Release 1.3: functional ECO on the routed top of release 1.2
.. ============================================================================

============================================================
Release 1.3: functional ECO on the routed top of release 1.2
============================================================

1 Run
=====

Release 1.3 is commit 22f81c2. It changes the top of release 1.2 by a
functional ECO of three patches (specification, section 10): the solver's
OVERWRITE count and stream limits past the overrun point, the slot strobe
at a core reset, and a testbench step. The lane, and release 1.2's RTL,
testbench, layout scripts and sign-off configurations, are unchanged.

A clean checkout of commit 22f81c2 was built and signed off in an empty
build folder with the three commands of the release, with the layout at the
default of eight threads:

::

   make
   make handoff
   make signoff SIGNOFF_TOP_THREADS=14

``make`` took 7 minutes 9 seconds and ``make handoff`` 5 seconds (both
levels from the RTL to GDS, the ECO and the hand-off views; started at
2026-12-28T02:04:10Z). ``make signoff`` ran the sign-off command whole and
with the release bars (``--release``) on the two grades of the lane side
by side on 7 threads each (33 minutes), then on the two grades of the ECO
layout one after the other on 14 threads (42 minutes for ``sie_top_eco`` and 47 for ``sie_top_eco_1200``), and then the
project's own checks at both periods. The top's runs were given 14 threads
rather than the default 8, since nothing else ran beside them; the thread
count of a sign-off run does not change the layout. The whole of ``make
signoff`` took 132 minutes 6 seconds, to 2026-12-28T04:23:30Z, and ended with status
0.

``make start-layouts`` found the final DEF and GDS of both levels equal to
release 1.2's SHA-256, and the ECO layout equals the main build's from
which ``runs/signoff.csv`` was recorded (final DEF ``ee3471ae...``, GDS
``21ce5f6e...``, SHA-256). Releases 1.0 and 1.1 were built again from clean
checkouts of their commits with ``make`` and ``make handoff`` beside this
run, at a lower priority: both ended with status 0, and every final DEF and
GDS equals the checksum of run record releases_rebuilt.

2 Layout
========

The ECO layout is shown below with the added cells in red (drawn by
``flow/eco_picture.py``). The lane is that of release 1.1
(``release_1_1_lane.png``).

.. image:: reset_strobe_eco_top.png
   :width: 600

3 Verdicts
==========

The four configurations gave:

::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sie_top_eco_1200: 31 passed; not applicable: antenna, rebuilt, faults

The summary that ``make signoff`` printed is given below.

::

   lane-final         pass
   lane-views         pass
   top-final          pass
   start-layouts      pass
   eco-final          pass
   handoff            pass
   eco-frozen-current pass
   signoff-lane-run   pass
   signoff-eco-run    pass
   signoff-own-eco    pass
   bumps-current-eco  pass
   scan-shift-lane    pass
   scan-shift-eco     pass
   xprop              pass
   xprop-eco          pass
   signoff-own-bad-eco pass
   scan-shift-bad     pass
   xprop-bad          pass

4 Figures
=========

The main figures of both levels at both grades, from the sign-off reports,
are given in the following table.

.. table:: Sign-off figures

   ==============================  ==================  ==================  ==================  ==================
   Figure                          sie_lane            sie_lane_1200       sie_top_eco         sie_top_eco_1200
   ==============================  ==================  ==================  ==================  ==================
   Verdict                         PASS                PASS                PASS                PASS
   Setup slack, SS (ps)            +91.8               +55.9               +83.7               +28.7
   Hold slack, FF, func (ps)       +8.1                +8.1                +4.47               +4.47
   Hold slack, FF, shift (ps)      +8.1                +8.1                +7.9                +7.9
   IR drop VDD / VSS               0.22 / 0.24%        0.23 / 0.25%        1.31 / 1.83%        1.36 / 1.85%
   Power, workload at TT (mW)      14.64               14.76               292.08              296.38
   Lines / branches covered        98.2 / 97.7%        98.2 / 97.7%        99.5 / 99.3%        99.5 / 99.3%
   Mutants caught, all / control   93.3 / 100%         93.3 / 100%         93.3 / 80%          93.3 / 80%
   Cells after synthesis           22,522              22,522              48,481              48,481
   Sweep cycles (bench)            4,105               4,376               4,105               4,376
   ==============================  ==================  ==================  ==================  ==================

The ECO's own goals, from the sign-off's frozen and goals checks: 1,024
cells added (at most 1,200), 676 removed (800), 0 moved and 0 resized,
2,614 nets routed again (3,500), and no change outside the listed
exceptions in ports, pins, pin order, outline, placement and clock tree.
The top's power counts every lane with the power of the lane's own run of
the same grade. The record check of each top configuration compared its
figures with ``runs/signoff.csv`` and passed.

The own checks' flat timing of both levels gave, at SS, TT and FF: setup
at 888 ps +72.6, +188.5 and +245.2 ps; at 833 ps +17.6, +133.5 and
+190.2 ps; functional hold +27.2, +15.8 and +5.8 ps; shift hold +27.2,
+15.8 and +8.4 ps. The clock schedule put every memory within 8.3, 7.3 and
7.5 ps of its plan, with an insertion delay of 452.9 ps and a core_clk skew
of 36.7 ps at SS. The hold buffers are 2.31% of the top's cell area and
4.75% of the lane's, and SLVT cells 1.16% and 2.16%. Every planted fault of
the own checks failed its check. The reports of the clock schedule and the hold
buffers of this run are kept in ``runs/`` (``skew_schedule_888.rpt``,
``skew_schedule_833.rpt``, ``hold_buffers.rpt``).

5 Testbench
===========

The bench's twelve runs hold the overwrite run (after directed and probes),
the reset_strobe run (after resets), the behind_leave run (after leave) and
the waiting_window step (after gaps), which fail on the RTL before each
change (run records overwrite_run and reset_strobe_eco). The runs took
69 s at 888 ps and 99 s at 833 ps in the sign-off's build. Coverage is that of release 1.2:
the three branches left are ``lane_dump.sv`` line 92 and ``lane_window.sv``
lines 257 and 260. The mutant scores are those of release 1.2, and the
surviving mutants and the argument for each are in run record
release_1_2_first, section 5.

6 Not covered
=============

- The 16 registers that the ECO adds are not on a scan chain (32 registers
  of the top have no scan twin, against 16 in release 1.2).
- The registers whose next state the patches change are named in the
  Makefile; that no other register changed rests on the equivalence check
  against the patched synthesis, which passes.
- The worst slew of the top is at an input of an ECO cone gate
  (``eco_cell104/B2``, 290.6 ps at SS against the limit of 320 ps).
- The reset_strobe run sees the strobe fault only in SLOTS, and the
  waiting_window step reaches its case only at S = 5 (run record
  reset_strobe_eco, section 6).
- Release 1.2's open items stand for the parts that the ECO kept: the
  top's global route ends with one gcell edge one track over its adjusted
  capacity before detailed routing (0 violations after), the stream outputs'
  hold padding, the eight surviving mutants with arguments, not tests, and
  memory figures that rest on the typical-only fakeram7 model, derated by
  10%.
- The bench's runs take 69 to 100 seconds together in the sign-off's
  build, over its 40-second advice.
