.. ============================================================================
.. release_1_0.rst
.. Release 1.0: clean-checkout build and sign-off of both levels
.. ============================================================================

================================================
Release 1.0: build and sign-off of both levels
================================================

1 Run
=====

A clean checkout of commit 34fa8f0 was built and signed off with the
three commands of the release, in an empty build folder, at the default of
eight threads:

::

   make
   make handoff
   make signoff

``make signoff`` ran the sign-off command on the lane and then on the top,
each level whole, and then the project's own checks. Two steps did not pass
in that invocation, and both were made again in the same checkout (section
3). The layouts are byte-identical to those of the main build of the same
commit (DEF and GDS of both levels compared by SHA-256).

The run closes the work that followed the first full pass: chip 0 kept
across slots by the lane's own count (SR-1), receive gaps and lane lag
taken out with status (RV-2, RV-3), the revised port budgets (receive buses
from their rx_clk pins, -50 ps hold bounds on the core_clk and hclk ports,
no early stream clock), and the top's new store arrangement
(top_store_hub).

2 Layouts
=========

The final layout of the top, with the eight placements of the lane along
the south edge, the bank row above them and the north tier with the four
store macros at the east, is shown below.

.. image:: release_1_0_top.png
   :width: 600

The final layout of the lane is shown below.

.. image:: release_1_0_lane.png
   :width: 200

3 Verdicts
==========

The summary that ``make signoff`` printed is given below.

::

   lane-final         pass
   lane-views         pass
   top-final          pass
   handoff            pass
   signoff-lane-run   pass
   signoff-top-run    FAIL
   signoff-own        pass
   signoff-reports    pass
   bumps-current      pass
   scan-shift-lane    pass
   scan-shift-top     pass
   xprop              pass
   signoff-own-bad    FAIL
   scan-shift-bad     pass
   xprop-bad          pass
   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF ERROR: .../signoff/sie_top holds files that signoff did not write; give another --out

The top's sign-off refused its output folder, which held two tracebacks and
a report left by an earlier attempt of this release run that had been
stopped while it built (its make loop went on in a removed checkout). The
folder was emptied and the top's sign-off made again in the same checkout
with ``make signoff-top-run``:

::

   FAIL  structure    6 of 7 items passed, 48 s
           fail listed: 8 [[allow]] names that match no finding: unread_input cfg_hwdata[21], unread_input cfg_hwdata[22], ...
   PASS  mutants      2 of 2 items passed, 3355 s
   PASS  drc          3 of 3 items passed, 4399 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL sie_top (not signed off): 29 passed; failed: structure; not applicable: frozen, antenna, rebuilt, faults

The planted-fault step failed because one fault no longer was one: it moved
store macro 1 west to open a plain channel to store macro 2, and with the
middle stores now facing one logic channel, the moved store only narrowed
a logic channel, so the figures check rightly passed it. The fault now
moves the bank of lane 2 east (commit 9c3abda, which changes only that
planted fault and documents). ``make signoff-own-bad``, made again in the
release checkout at that commit on the same layouts, failed on every planted
fault as it must:

::

   FAIL  plain channel 14.70 um between g_lane[1].u_bank.u_bank.u_macro and g_lane[2].u_bank.u_bank.u_macro, at most 8.0 um
   FAIL  flat func_SS hold WNS -271.4 ps, TNS -11996.9 ps at g_lane[3].u_lane/u_fold.g_set[0].g_slot[3].bin_i[12][5]$_DFF_P_/SI
   FAIL  g_lane[5].u_bank.u_bank.u_macro/clk offset 449.9 ps at SS, plan -80 ps
   FAIL  hold buffers 17.17% of the cell area (12314 cells, 1207.3 of 7031.1 um2), under 8%
   FAIL  sie_top: the classes hold 5083 hold cells, the total is 5076
   the own checks failed on each planted fault

The one failure of the top is in the sign-off configuration, not the
layout: the list of allowed unread inputs still named eight ``cfg_hwdata``
bits of fields that were reserved before SLOTLEN and the STATUS lag bits,
which are now read. The list was corrected in commit 27d6422, and on the
same layout ``signoff run signoff/sie_top.toml --only structure`` then
gave ``PASS  structure    7 of 7 items passed``. The top's whole run was
not made again at that commit, for want of time (it takes 75 minutes), so
the top is not signed off and release 1.0 is not made.


4 Report excerpts
=================

The main figures of both levels from the sign-off reports are given in the
following table.

.. table:: Sign-off figures

   ===========================  ==========================  ==========================
   Figure                       sie_lane                    sie_top
   ===========================  ==========================  ==========================
   Setup slack, SS              +66.6 ps                    +37.8 ps
   Hold slack, FF               +7.9 ps                     +6.0 ps func, +5.8 ps shift
   Static IR drop               0.23% VDD, 0.22% VSS        1.90% VDD, 1.83% VSS
   Power, workload at TT        14.69 mW                    292.1 mW
   Cells (size check)           22,477 of 75,000            47,742 of 48,000
   Coverage, lines/branches     98.2% / 97.7%               99.5% / 99.3%
   Mutants, all/control         90% / 100%                  93.3% / 80%
   DRC violations               0                           0
   Router violations            0                           0
   Utilization                  62.7%                       68.7% (macros counted)
   ===========================  ==========================  ==========================

Some lines of the top's report follow.

::

   slack  setup/func/SS: 0.037801 ns (at least 0), coef_ready to u_stream.coef_data[80]$_DFFE_PP_/D
   slack  hold/func/SS: 0.024086 ns (at least 0), g_lane[1].u_bank.use_held[2][0]$_DFF_P_/QN to g_lane[1].u_bank.sum[44]$_DFF_P_/SI
   ir     drop/VDD: 1.8967 % (at most 2.5), 13.3 mV at clkbuf_7_6_0__018057_ (382.536, 308.61)
   ir     drop/VSS: 1.8329 % (at most 2.5), 12.8 mV at g_lane[0].u_bank.u_bank.u_macro (27.425, 260.064)
   size   cells: 47742 cells (at most 48000), buffers and ties aside; 32000 planned
   levels sie_lane: build/signoff/sie_lane/report.json says PASS
   goals  bench_sweep_cycles: 4105 (at most 4120)
   goals  die_area_um2: 2.0636e+05 (at most 2.0636e+05)

The own checks' reports are in ``runs/skew_schedule.rpt`` (Clock schedule
at sign-off: 113 checks, 0 failed) and ``runs/hold_buffers.rpt`` (6 checks,
0 failed), both of commit 34fa8f0.


5 Changes that decided the run
==============================

Four changes came out of this round's runs, each with its evidence.

- The top's global-route overflow over the store macros was traced to read
  and write data crossing the two middle stores both ways, and the middle
  stores now face one channel (top_store_hub): 222 tracks of overflow on
  the present RTL became 2, and detailed routing ended with 0 violations.
- The memories' clocks are built 75 ps early against the top's registers.
  At 72 ps, bank 4 landed 16.6 ps off the 80 ps plan at SS in flat timing;
  at 75 ps every memory lies within 14.3 ps of its plan at SS, 7.6 at TT
  and 12.5 at FF.
- Every bench run is now a process of its own. In one process, the
  simulator that the sign-off uses expanded all runs' tasks into one
  function of 282,000 lines of C++, whose compilation took most of an hour
  in each check that builds the bench; the largest function is now 11,400
  lines and the bench builds in about a minute.
- The recorded figures in ``runs/signoff.csv`` were renewed from the
  closure layouts (``signoff run ... --only ... --record`` on each level,
  the lane's and the top's figure checks), since synthesis, area, slack and
  power had moved beyond the record's 2%.

6 Not run, and weaknesses
=========================

Nothing of ``make signoff`` was skipped. The following were not run or are
not covered:

- The flat timing of ``make signoff`` and the sign-off command time the
  memories with the typical-only fakeram7 views, derated by 10% at the slow
  and fast corners, so every figure on a memory path is an estimate.
- Global routing before detailed routing left one gcell edge one track over
  its adjusted capacity, within its free tracks; detailed routing ended with
  0 violations.
- Mutants that survive the bench, none of which fails the mutant check
  (lane 90% of all and 100% of control; top as in section 3): in the top,
  the configuration crossing's stopped state (the acknowledges clear about
  one cycle early while the hclk side is still held), the phase of a solver
  result clock gate (the register is not reloaded within six cycles), lane 3
  port's verdict-valid input stuck at 1 (the first two descriptors after a
  restart always find no pending window), two dump flag registers (they
  matter only when a window ends while the previous one dumps, which the lag
  limit rules out) and the bank's read-hit load of slot 0 (updates come in
  slot order). In the lane, the window's own stream cut (the code generator
  never sends a count beyond the streams left). For these, no input
  sequence at the ports that reaches the mutated logic was found. Two lane
  mutants drawn on the new RTL also survive and have no better test yet:
  the joining condition with live stuck at 1, and the compare of the
  -32,768 clamp stuck at 0 in the tested lane.
- The bench places strobes on the slot grid from a landing delay that it
  learns at the first restart, so a change to the receive crossing shows as
  bench failures rather than silent passes.

