.. ============================================================================
.. release_1_1.rst
.. Release 1.1: clean-checkout build and sign-off of both levels at both grades
.. ============================================================================

=================================================================
Release 1.1: build and sign-off of both levels at both grades
=================================================================

1 Run
=====

Release 1.1 is commit 80f91a2, tagged ``v1.1``. A clean checkout of that
commit was built and signed off with the three commands of the release, in
an empty build folder, at the default of eight threads:

::

   make
   make handoff
   make signoff

``make`` took 6 minutes 19 seconds and ``make handoff`` 4 seconds (both
levels from the RTL to GDS with their views; started at
2026-12-26T17:35:59Z). ``make signoff`` ran the sign-off command whole and
with the release bars (``--release``: nothing may stand open) on the two
grades of the lane side by side on 7 threads each (31 minutes), then on the
two grades of the top one after the other on 8 threads (82 minutes for ``sie_top`` and 73 for ``sie_top_1200``), and then
the project's own checks at both periods (10 minutes, with the scan shift, reset-state and bump checks and the planted faults to 21:02Z). The whole of ``make signoff`` took 200 minutes.

The layouts are byte-identical to those of the main build of the same
commit: the DEF and GDS of both levels and the top's synthesized netlist
have the same SHA-256. They are the layouts of run grade_closure (commit
17061b5), built again with the later commits, which changed no input of the
flow.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit 80f91a2, run
after the release run) passed 13 of 13 targets in 17 minutes 22 seconds,
the lock, design and bench checks of the 1.2 GHz grade among them (the
grade's bench items stand open there: SIGNOFF PARTIAL, open: bench, without the release
bars).

The figures in ``runs/signoff.csv`` were renewed just before this run
(commit 80f91a2) with ``--record``: from whole runs of both lane grades and
from the figure checks of both top grades on the main build. The record
check of this run compares against them and passes at both grades.

2 Layouts
=========

The final layout of the top, with the eight placements of the lane along
the south edge, the bank row above them and the north tier with the four
store macros at the east, is shown below. Every store channel is 21.6 um
wide (run grade_closure).

.. image:: release_1_1_top.png
   :width: 600

The final layout of the lane is shown below.

.. image:: release_1_1_lane.png
   :width: 200

3 Verdicts
==========

The summary that ``make signoff`` printed is given below.

::

   lane-final         pass
   lane-views         pass
   top-final          pass
   handoff            pass
   signoff-lane-run   FAIL
   signoff-top-run    FAIL
   signoff-own        pass
   bumps-current      pass
   scan-shift-lane    pass
   scan-shift-top     pass
   xprop              pass
   signoff-own-bad    pass
   scan-shift-bad     pass
   xprop-bad          pass
   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL sie_lane_1200 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL sie_top_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

The 1.125 GHz grade gave SIGNOFF PASS on both levels. The 1.2 GHz grade
gave SIGNOFF FAIL on both levels, on the checks below and no other; each
failed item is a row of ``signoff/pending``, which fails under the release
bars instead of giving SIGNOFF OPEN:

::

   sie_lane_1200  FAIL  bench        12 of 15 items passed
   sie_lane_1200  ERROR coverage     1 of 2 items passed
   sie_lane_1200  ERROR mutants      0 of 1 items passed
   sie_lane_1200  FAIL  gatesim      16 of 22 items passed
   sie_top_1200   ERROR coverage     1 of 2 items passed
   sie_top_1200   FAIL  bench        21 of 24 items passed
   sie_top_1200   ERROR mutants      0 of 1 items passed
   sie_top_1200   FAIL  gatesim      16 of 22 items passed
   sie_top_1200   FAIL  levels       0 of 1 items passed

   fail run/test=strobes: BENCH FAIL: 12 errors in strobes, after: ERROR 1560.0 ns bench missed its strobe edge at 1560.323 ns
   fail run/test=rx_resets: BENCH FAIL: 12 errors in rx_resets, after: ERROR 28982.0 ns frame 2 stream 0 lane 0 tx 0: got 00a2ffea0125fffcff830001fe5f0000 expected ff1f001dffd8ffda0097000f00fa000b
   fail run/test=stream: BENCH FAIL: 3 errors in stream, after: ERROR 33386.0 ns gap flags 10 after the buses stopped for shift mode, expected ff
   levels sie_lane: build/signoff/sie_lane_1200/report.json says FAIL

Since the two 1.2 GHz runs fail, ``signoff-lane-run`` and
``signoff-top-run`` are marked FAIL in the summary, and ``make signoff``
ended with a non-zero status. Every other step passed.

The own checks' planted faults each failed their check, as they must:

::

   FAIL  flat func_SS setup WNS -3915.9 ps, TNS -369962.0 ps at scan_out[13]
   FAIL  flat func_SS hold WNS -3993.1 ps, TNS -228309.8 ps at g_lane[3].u_lane/u_fold.g_set[1].g_slot[4].bin_q[17][5]$_DFF_P_/SI
   FAIL  insertion delay 4521.9 ps in func at SS
   FAIL  core_clk skew 3904.1 ps in func at SS
   FAIL  flat func_SS setup WNS -579.9 ps, TNS -57430.4 ps at g_lane[5].u_bank.sum[63]$_DFF_P_/D
   FAIL  func: 23288 driven nets without parasitics g_lane\[0\].u_lane/_23076_/Y, ...
   FAIL  g_lane[0].u_bank.u_bank.u_macro/clk read paths -14.4 ps at SS from -65 ps
   FAIL  clock arrivals at TT timed at 888 ps, not 833 ps (build/checks/own/schedule_888_TT.txt)
   FAIL  hold buffers 17.64% of the cell area (12382 cells, 1244.4 of 7054.6 um2), under 8%
   FAIL  SLVT cells 45.45% of 28603 cells, at most 25%
   FAIL  utilization 57.2%, within 61.5 to 62.5% of the plan
   FAIL  plain channel 14.70 um between g_lane[1].u_bank.u_bank.u_macro and g_lane[2].u_bank.u_bank.u_macro, at most 8.0 um
   FAIL  no complete hold-buffer figures for sie_top (build/checks/own/bad/hold_top_gap.txt)
   FAIL  sie_top: the classes hold 4560 hold cells, the total is 4553
   the own checks failed on each planted fault at 833 ps
   failed on the planted fault:      1     3896       -1      true       257         257  FAIL
   failed on the planted fault:      2     3895       -1  inverted       258         258  FAIL
   failed on the planted fault:     32     7091       -1  inverted       258         258  FAIL
   the scan shift check failed on each planted fault
   failed on the planted fault: unknown at 17.760 ns: coef_valid
   failed on the planted fault: unknown at 23.088 ns: tb_xprop_lane.dut.stat_gap
   the reset-state check failed on each planted fault

4 Report excerpts
=================

The main figures of both levels at both grades, from the sign-off reports,
are given in the following table.

.. table:: Sign-off figures

   ===========================  ================  ================  ================  ================
   Figure                       sie_lane          sie_lane_1200     sie_top           sie_top_1200
   ===========================  ================  ================  ================  ================
   Verdict                      PASS              FAIL (pending)    PASS              FAIL (pending)
   Checks passed                28                24                30                25        
   Setup slack, SS              +91.8 ps          +55.9 ps          +90.8 ps          +35.8 ps  
   Hold slack, FF               +8.1 ps           +8.1 ps           +7.0 ps func,     +7.0 ps func,
                                                                    +7.6 ps shift     +7.6 ps shift
   Static IR drop, VDD          0.22%             0.23%             1.32%             1.37%     
   Static IR drop, VSS          0.24%             0.25%             1.82%             1.85%     
   Power, workload at TT        14.64 mW          14.76 mW          291.8 mW          296.0 mW  
   Cells (size check)           22,516 of 75,000  22,516 of 75,000  47,954 of 96,000  47,954 of 96,000
   Coverage, lines/branches     98.2% / 97.7%     not run (bench)   99.5% / 99.3%     not run (bench)
   Mutants, all/control         93.3% / 100%      not run (bench)   93.3% / 80%       not run (bench)
   Sweep cycles (goal)          4,105 (4,120)     4,376 (4,392)     4,105 (4,120)     4,376 (4,392)
   DRC and router violations    0, 0              0, 0              0, 0              0, 0      
   Utilization                  62.9%             62.9%             68.6% (macros     68.6% (macros
                                                                    counted)          counted)
   ===========================  ================  ================  ================  ================

Some lines of the top's reports follow.

::

   slack  setup/func/SS: 0.090756 ns (at least 0), u_solver.g_value[2].g_part[1].u_scale.coefficient_r[1]$_DFF_P_/QN to u_solver.g_value[2].g_part[1].u_scale.difference[17]$_DFF_P_/D
   slack  hold/func/FF: 0.00695 ns (at least 0), cfg_hwdata[16] to u_config.u_regs.hrdata[16]$_SDFF_PP0_/D
   slack  hold/shift/FF: 0.007618 ns (at least 0), scan_in[21] to g_lane[5].u_lane/scan_in[1]
   ir     drop/VDD: 1.3214 % (at most 2.5), 9.25 mV at clkbuf_7_8__f__018057_ (341.874, 303.75)
   ir     drop/VSS: 1.8247 % (at most 2.5), 12.8 mV at g_lane[0].u_bank.u_bank.u_macro (27.425, 260.064)
   size   cells: 47954 cells (at most 96000), buffers and ties aside; 64000 planned
   levels sie_lane: build/signoff/sie_lane/report.json says PASS
   goals  bench_sweep_cycles: 4105 (at most 4120)

The same lines of ``sie_top_1200`` at 833 ps:

::

   slack  setup/func/SS: 0.035756 ns (at least 0), u_solver.g_value[2].g_part[1].u_scale.coefficient_r[1]$_DFF_P_/QN to u_solver.g_value[2].g_part[1].u_scale.difference[17]$_DFF_P_/D
   ir     drop/VDD: 1.371 % (at most 2.5), 9.6 mV at clkbuf_7_8__f__018057_ (341.874, 303.75)
   ir     drop/VSS: 1.853 % (at most 2.5), 13 mV at g_lane[0].u_bank.u_bank.u_macro (27.425, 260.064)
   goals  bench_sweep_cycles: 4376 (at most 4392)
   record 16 of 16 items passed

The own checks' figures follow; their reports are in
``runs/skew_schedule_888.rpt`` and ``runs/skew_schedule_833.rpt`` (Clock
schedule at sign-off: 149 checks, 0 failed, at each period) and
``runs/hold_buffers.rpt`` (6 checks, 0 failed), copies of those of this run.

.. table:: Own checks at both periods

   ===================================  ==================  ==================
   Figure                               888 ps              833 ps
   ===================================  ==================  ==================
   Flat setup slack, SS / TT / FF       +81.0 / +187.2 /    +26.0 / +132.2 /
                                        +243.9 ps           +188.9 ps
   Flat hold slack, FF, func / shift    +8.2 / +8.5 ps      +8.2 / +8.5 ps
   Insertion delay, SS / TT / FF        464.3 / 361.8 /     464.3 / 361.8 /
                                        309.9 ps            309.9 ps
   core_clk skew, SS / TT / FF          47.6 / 40.1 /       47.6 / 40.1 /
                                        38.7 ps             38.7 ps
   Memories off plan, SS / TT / FF      8.0 / 6.9 / 5.7 ps  8.0 / 6.9 / 5.7 ps
   Worst macro read budget, SS          +33.2 ps (bank 2)   +33.2 ps (bank 2)
   Mean core_clk arrival, SS / TT / FF  417.0 / 326.2 /     417.0 / 326.2 /
                                        277.6 ps            277.6 ps
   Hold buffers, lane / top             4.75% / 3.32%       one layout
   SLVT cells, lane / top               2.16% / 1.05%       one layout
   Widest plain top channel             4.56 um             one layout
   Scan chains shifted                  4 (lane), 34 (top)  one layout
   ===================================  ==================  ==================

The top's global route, from its stage log: the whole-block route after the
hold repair ended its congestion iterations at the thirteenth with no
overflow (the final congestion report shows 0 on every layer), and detailed
routing ended with 0 violations. The lane's routes end with none.

5 What the release adds
=======================

The work of the release is recorded in runs grade_first_timing and
grade_closure; in short:

- a speed grade of 833 ps from the same constraint files, with one period
  setting per grade, the sign-off configurations ``sie_lane_1200`` and
  ``sie_top_1200``, the hand-off SDC of both grades and CI runs of the
  grade's lock, design and bench checks;
- the layouts built and repaired at 833 ps: flat setup at SS from -38.4 ps
  (the release 1.0 layout timed at 833 ps) to +26.0 ps, with the stream's
  data word behind one clock gate (225 cells fewer), the memories' TT and
  FF offsets planned from measured ratios (specification, section 8.3),
  the macro read paths budgeted at the plan less 15 ps, and every store
  channel at 21.6 um with a whole-block global route after the hold
  repair, which ended the top's route overflow (7 gcell edges at release
  1.0, none now);
- the figures in ``runs/signoff.csv`` of all four configurations;
- ``make signoff`` runs the two top grades one after the other: side by
  side on 7 threads each, the first attempt at this record's top figures
  outgrew the machine's 47 GB about four minutes in, and the kernel
  stopped both runs' main processes (9.0 and 9.3 GB). The figures were then
  taken one run at a time, and this release run used the serial order.

6 Not run, and weaknesses
=========================

Nothing of ``make signoff`` was skipped. The following fail, were not run,
or are not covered:

- The 1.2 GHz grade is not signed off. Its bench items fail at 833 ps on
  assumptions of the locked testbench (``signoff/pending``): the strobe
  predictor drifts, since the bench's clock of 833 ps toggles at a 1 ps
  precision; the rx_resets run places its resets by frame arrival counted
  in core cycles while its reference keeps windows by samples (it fails
  from 833 to 870 ps and passes at 888 ps); and the stream run reads the
  gap flags before the hclk synchronizer settles, and slows the clock in
  its overrun step only to 0.933 ns, at which nothing is overwritten.
  Coverage, mutants and the gate-level runs need every bench run to pass,
  and the top's levels check reads the lane's failed sign-off of the
  grade. The same RTL and bench pass all of these at 888 ps in this run.
- The flat timing of ``make signoff`` and the sign-off command time the
  memories with the typical-only fakeram7 views, derated by 10% at the slow
  and fast corners, so every figure on a memory path is an estimate.
- The solver has no placement region; six regions were tried and each made
  global routing worse (run grade_closure).
- Mutants that survive the bench, none of which fails the mutant check
  (lane 93.3% of all and 100% of control; top 93.3% and 80%), are those of
  release 1.0 (run record release_1_0, section 6): in the top, the
  configuration crossing's stopped state (5), the phase of a solver result
  clock gate (15), lane 3 port's verdict-valid input stuck at 1 (91), two
  dump flag registers (92, 96) and the bank's read-hit load of slot 0
  (106); in the lane, the joining condition with live stuck at 1 (3) and
  the window's own stream cut (19). The bench is locked, so no test was
  added for them in this release.
- The bench's reference solves a lane's group when the group is kept,
  while the design solves each stream once the lane has dumped it, so the
  bench cannot judge a lane that leaves between the two.
- The planted faults of the own timing and schedule checks are run at
  833 ps only; the checks at 888 ps run the same scripts.
