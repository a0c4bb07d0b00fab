.. ============================================================================
.. release_1_0.rst
.. Release 1.0: clean-checkout build and sign-off of both levels
.. ============================================================================

================================================
Release 1.0: build and sign-off of both levels
================================================

1 Run
=====

Release 1.0 is commit b7ed783, tagged ``v1.0``. A clean checkout of that
commit was built and signed off with the three commands of the release, in
an empty build folder, at the default of eight threads:

::

   make
   make handoff
   make signoff

``make signoff`` ran the sign-off command on the lane and then on the top,
each level whole and with the release bars (``--release``: nothing may
stand open), and then the project's own checks. Every step passed in that
one invocation, and both levels gave SIGNOFF PASS. The layouts are
byte-identical to those of the main build and of the two candidates below
(DEF and GDS of both levels compared by SHA-256).

Three clean checkouts were built and signed off this way, on one layout:

.. table:: Release candidates

   ========  ===========================================  ==========================
   Commit    What it added                                Verdict
   ========  ===========================================  ==========================
   34fa8f0   closure of the revised lock                  lane PASS, top FAIL
                                                          (structure:listed)
   013ac62   allowed list of unread inputs corrected;     lane PASS, top PASS
             receive reset racing a restart; release
             bars in make signoff
   b7ed783   -32,768 bins on every antenna of lane 0;     lane PASS, top PASS
             the top's size in standard cells
   ========  ===========================================  ==========================

The first candidate failed one item of the top, ``structure:listed``: the
list of allowed unread inputs still named eight ``cfg_hwdata`` bits of
fields that were reserved before SLOTLEN and the STATUS lag bits, which are
now read (corrected in commit 27d6422). The second passed every check and
was superseded only because the third gives the lane's clamp mutant a test
(section 5). The figures of this record come from the third, the release.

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
   signoff-top-run    pass
   signoff-own        pass
   signoff-reports    pass
   bumps-current      pass
   scan-shift-lane    pass
   scan-shift-top     pass
   xprop              pass
   signoff-own-bad    pass
   scan-shift-bad     pass
   xprop-bad          pass
   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks' planted faults each failed their check, as they must:

::

   FAIL  flat func_SS hold WNS -271.4 ps, TNS -11996.9 ps at g_lane[3].u_lane/u_fold.g_set[0].g_slot[3].bin_i[12]
   FAIL  g_lane[5].u_bank.u_bank.u_macro/clk offset 449.9 ps at SS, plan -80 ps
   FAIL  hold buffers 17.17% of the cell area (12314 cells, 1207.3 of 7031.1 um2), under 8%
   FAIL  plain channel 14.70 um between g_lane[1].u_bank.u_bank.u_macro and g_lane[2].u_bank.u_bank.u_macro, at m
   FAIL  sie_top: the classes hold 5083 hold cells, the total is 5076
   the own checks failed on each planted fault
   failed on the planted fault:      1     3896       -1      true       257         257  FAIL
   failed on the planted fault:      2     3895       -1  inverted       258         258  FAIL
   failed on the planted fault:     32     7091       -1  inverted       258         258  FAIL
   the scan shift check failed on each planted fault
   failed on the planted fault: unknown at 17.760 ns: coef_valid
   failed on the planted fault: unknown at 23.088 ns: tb_xprop_lane.dut.stat_gap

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
   Mutants, all/control         93.3% / 100%                93.3% / 80%
   DRC violations               0                           0
   Router violations            0                           0
   Utilization                  62.7%                       68.7% (macros counted)
   ===========================  ==========================  ==========================

Some lines of the top's report follow.

::

   slack  setup/func/SS: 0.037801 ns (at least 0), coef_ready to u_stream.coef_data[80]$_DFFE_PP_/D
   slack  hold/func/FF: 0.005986 ns (at least 0), scan_in[20] to g_lane[5].u_lane/scan_in[0]
   slack  hold/shift/FF: 0.005763 ns (at least 0), scan_in[20] to g_lane[5].u_lane/scan_in[0]
   ir     drop/VDD: 1.8967 % (at most 2.5), 13.3 mV at clkbuf_7_6_0__018057_ (382.536, 308.61)
   ir     drop/VSS: 1.8329 % (at most 2.5), 12.8 mV at g_lane[0].u_bank.u_bank.u_macro (27.425, 260.064)
   size   cells: 47742 cells (at most 48000), buffers and ties aside; 32000 planned
   levels sie_lane: build/signoff/sie_lane/report.json says PASS
   goals  bench_sweep_cycles: 4105 (at most 4120)
   goals  die_area_um2: 2.0636e+05 (at most 2.0636e+05)

The own checks' reports are in ``runs/skew_schedule.rpt`` (Clock schedule at sign-off: 113 checks, 0 failed) and
``runs/hold_buffers.rpt`` (6 checks, 0 failed), both of commit b7ed783.

Global routing of the top, from its stage log: the first route ended with
2 gcell edges one track over the adjusted capacity, the incremental route
after the setup repair with 11, and the one after the hold repair, which
added 3,549 hold buffers, with 7, each within its free tracks. Detailed
routing started from those routes and ended with 0 violations.


5 Changes that decided the run
==============================

The changes of this round, each with its evidence, are listed below.

- The top's global-route overflow over the store macros was traced to read
  and write data crossing the two middle stores both ways, and the middle
  stores now face one channel (top_store_hub): 222 tracks of overflow on
  the present RTL became 2 at the first global route, and detailed routing
  ended with 0 violations.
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
- The lane's clamp mutant (the compare with -32,768 stuck at 0) survived
  the first two candidates. The sign-off draws it in one field of the lane,
  I of antenna 1, while the full-scale case drove -32,768 on antenna 2 of
  lane 3 and then lane 0 only. The case now drives an all-negative bin on
  every antenna of lane 0 (commit 8c18d0e). With the clamp removed from any
  one of the eight fields of lane 0, the directed run fails (checked in the
  simulator field by field), and ``signoff run --only mutants`` on the lane
  caught it (28 of 30, 93.3%) before this run.
- The rx_resets run gained a receive reset on lane 0 asserted 0.3 ns ahead
  of a strobe edge, so that the lane registers the restart in the cycles in
  which its live state has fallen and the top's enable is still high
  (commit 0e46bea). The lane stays out of that slot and joins at the next
  restart without a realignment.

6 Not run, and weaknesses
=========================

Nothing of ``make signoff`` was skipped. The following were not run or are
not covered:

- The flat timing of ``make signoff`` and the sign-off command time the
  memories with the typical-only fakeram7 views, derated by 10% at the slow
  and fast corners, so every figure on a memory path is an estimate.
- Detailed routing of the top started with 7 gcell edges one track over
  their adjusted capacity (75% of the tracks, 90% on M6), left by the
  incremental routes after the repairs; no edge was short of its real
  tracks, and detailed routing ended with 0 violations. One edge lies
  between lane 4 and its bank; the other six lie where bank 4's north-east
  corner meets store 0's south-west corner: the
  solver's cells stand both in the bank-row channel between banks 4 and 5
  and in the north tier west of store 0, and the repair buffers between
  the two crowd the 4.56 um gap between the bank and store rows. A trial
  outside the flow that routed every net again after the repairs did not
  clear them, and keeping the solver to fewer regions was not tried. The
  lane's routes end with none.
- Mutants that survive the bench, none of which fails the mutant check
  (lane 93.3% of all and 100% of control; top 93.3% and 80%). In the top:
  the configuration crossing's stopped state (the acknowledges clear about
  one cycle early while the hclk side is still held), the phase of a solver
  result clock gate (the register is not reloaded within six cycles), lane 3
  port's verdict-valid input stuck at 1 (the first two descriptors after a
  restart always find no pending window), two dump flag registers (they
  matter only when a window ends while the previous one dumps, which the lag
  limit rules out) and the bank's read-hit load of slot 0 (updates come in
  slot order). In the lane: the window's own stream cut (the code generator
  never sends a count beyond the streams left), and the joining condition
  with live stuck at 1. The enable that the top sends follows the lane's
  live state through two registers, and live is low only while the lane's
  core-side hold is high, which clears the window's state first, or while
  the receive side is released, which keeps it low far longer than those
  cycles; the new rx_resets step registers a restart with live low and the
  enable high, and the mutant gives the same frames and counters there. For
  these mutants no input sequence at the ports that changes an output was
  found.
- The bench's reference solves a lane's group when the group is kept,
  while the design solves each stream once the lane has dumped it, as the
  specification's section 3.4 states; a lane that leaves between the two
  loses the streams that it had not dumped. Probes of the racing receive
  reset with the strobe 24, 72 and 128 samples into a window failed on
  that difference (frame 7 of the rx_resets run: lane 0's streams 10, 11
  and 13 differ from the reference, which solved them). The committed step
  places the strobe 232 samples in, after the lane has dumped the window
  before; the reference has no model of a partial dump.
- The bench places strobes on the slot grid from a landing delay that it
  learns at the first restart, so a change to the receive crossing shows as
  bench failures rather than silent passes.
- The top's size check counts 47,742 cells against its ceiling of 48,000.
