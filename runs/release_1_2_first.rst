.. ============================================================================
.. release_1_2_first.rst
.. First candidate of release 1.2: testbench for every core period
.. ============================================================================

=========================================================================
Release 1.2, first candidate: a testbench for every core period
=========================================================================

1 Run
=====

The first candidate of release 1.2 is commit fecbea3. It is not the
release: the project's own flat timing failed on it (section 3). The
release is the second candidate, run record release_1_2. A clean checkout
of commit fecbea3 was built and signed off with the three commands of the
release, in an empty build folder, at the default of eight threads:

::

   make
   make handoff
   make signoff

``make`` took 6 minutes 19 seconds and ``make handoff`` 4 seconds (both
levels from the RTL to GDS with their views; started at
2026-12-26T23:27:23Z). ``make signoff`` ran the sign-off command whole and
with the release bars (``--release``: nothing may stand open) on the two
grades of the lane side by side on 7 threads each (46 minutes), then on the
two grades of the top one after the other on 8 threads (88 minutes for
``sie_top`` and 97 for ``sie_top_1200``, the top's mutant check alone 71
minutes), and then the project's own checks at both periods. The whole of
``make signoff`` took 239 minutes 27 seconds, to 2026-12-27T03:33:13Z, and
ended with status 2 on the own checks (section 3).

The lane's layout is byte-identical to that of release 1.1 (DEF
``5b7c6993...``, GDS ``34969d7e...``, synthesized netlist ``a493b90b...``,
SHA-256): the lane's RTL did not change. The top's layout changed with the
solver (run record solver_live_delay) and is byte-identical to the main
build of the same RTL from which ``runs/signoff.csv`` was renewed (DEF
``6e19fb08...``, GDS ``77fdc3aa...``, synthesized netlist
``7dd718c8...``).

CI (``.ci/run`` with an empty HOME, in a clean clone of commit fc2a9f2,
which differs from the release commit only in ``runs/``) passed 14 of 14
targets in 24 minutes, against 17 minutes 22 seconds at release 1.1: the
bench's runs take 72 to 76 seconds together in the sign-off's build (58 in
release 1.1), and the top's mutant check repeats them.

2 Layouts
=========

The final layout of the top is shown below. The lane is that of release
1.1 (``release_1_1_lane.png``).

.. image:: release_1_2_first_top.png
   :width: 600

3 Verdicts
==========

Every configuration gave SIGNOFF PASS, with ``signoff/pending`` empty:

::

   SIGNOFF PASS sie_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sie_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sie_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of each configuration compared its figures with
``runs/signoff.csv`` and passed; the gate-level runs (24 items each at the
top) passed on the synthesized and the final netlists of both grades.

The project's own checks failed on one item, the flat functional hold at
FF, at both periods, so ``make signoff`` ended with a non-zero status:

::

   FAIL  flat func_FF hold WNS -0.8 ps, TNS -1.0 ps at coef_data[105]

The summary that ``make signoff`` printed is given below.

::

   lane-final         pass
   lane-views         pass
   top-final          pass
   handoff            pass
   signoff-lane-run   pass
   signoff-top-run    pass
   signoff-own        FAIL
   bumps-current      pass
   scan-shift-lane    pass
   scan-shift-top     pass
   xprop              pass
   signoff-own-bad    pass
   scan-shift-bad     pass
   xprop-bad          pass

Within ``signoff-own``, ``flat_888_FF`` and ``flat_833_FF`` failed and the
other nine steps passed.

Section 7 gives the cause. Every other own check passed: flat timing at SS
and TT at both periods (setup +72.4 ps at 888 ps and +17.4 ps at 833 ps,
SS), the clock schedule (every memory within 8.1 ps of its plan, insertion
458.8 ps, core_clk skew 38.1 ps at SS), the hold-buffer report (4.75% and
2.10%), the bump currents, scan shift through every chain of both levels,
the reset-state simulations and the planted faults of each check.

4 Testbench
===========

4.1 What changed
----------------

Run record bench_first_run gives the failures of the release 1.1 bench at
833, 857 and 888 ps. The bench now follows the rules below.

- Every clock has exactly its stated period: femtosecond precision, and the
  core clock's edges placed from a count of half periods since its period
  was last set.
- STATUS is read after the latency of the specification's section 5.3 has
  passed in functional mode; time in shift mode does not count.
- The overrun step runs at fixed periods, 0.92 ns with nothing overwritten
  and then 1.1 ns with OVERWRITE at least 3,072 (section 3.5); the OVERWRITE
  chunk probe runs at 1.3 ns. No period is scaled from the grade's.
- The reference keeps a window when the last lane taking part starts the
  next one, derives each dump's edges from those starts (section 3.4), and
  takes back the streams of a lane that leaves the live state before their
  last update left it. A lane taken out by a gap or a lag keeps the streams
  of a window already kept.
- A twelfth run, leave, takes lanes out between the stream dumps of one
  group: receive resets at every edge from four before to four after the
  last update of streams 7, 19, 25 and 30 by the core_clk path, three more
  by the rx_clk path around the last update of stream 31, a gap and a lag
  between the dumps of streams 26 and 27. It compares every beat, STALE,
  LIVE and STATUS with the reference, and fails unless each offset from -4
  to +4 and three rx_clk-path leaves occurred.
- A restart without a planned time lands every lane within one sample of
  chip 0 (it was chip 0 or one after), since lanes that joined at different
  restarts stand up to two samples apart; this is stimulus only, and the
  chip 0 checks are those of release 1.1.

On the bench of the release commit, every run passes on the RTL at 833,
857 and 888 ps. Run at eight more periods (838, 845, 850, 863, 870, 875,
880 and 885 ps), 92 of the 96 runs passed; resets and config failed at 838
and 845 ps, every beat of a frame differing. Their steps placed at a
schedule position just after a frame had always run late, at every period
since release 1.0, and at those two periods a SCALE write or hresetn's
reset values reached the solver just before the first final group, which
samples SCALE, while the reference took them after the crossing's worst
case (TB-5). Commit c43a0e0, after the release commit, makes such a step
fail when its position has passed and has the three runs wait for the next
occurrence; on that bench all 132 runs pass at the eleven periods from 833
to 888 ps. The gate-level runs of both grades are those of the release run
(section 3), on the release commit's bench.

4.2 Checks that changed, and the faults they catch
--------------------------------------------------

Each changed check was run on a copy of the RTL with a fault planted, at
833 and 888 ps, on the bench of the release commit. Every run failed, with
the first error below (the same text at both periods unless two are given).

.. table:: Planted faults

   ===========================  ===========  =================================================================
   Fault                        Run          First error
   ===========================  ===========  =================================================================
   gap flag never flips         stream       gap flags 00 after the buses stopped for shift mode, expected ff
   gap flag never flips         gaps         after a gap of one sample on lane 4: gap flags 00, expected 10
   OVERWRITE never counts       stream       OVERWRITE reads 0 at 1.100 ns, expected at least 3072
   OVERWRITE never counts       probes       watchdog expired after 250 us, waiting for OVERWRITE past its
                                             third chunk
   OVERWRITE counts lane 0      stream       OVERWRITE reads 448 at 1.100 ns, expected at least 3072
   only
   FIFO overflow never set      probes       after the core clock fell behind the receive clocks: overflow
                                             flags 00, expected ff
   CTRL.run ignored             config       LIVE shows lanes ff taking part, expected 00
   core clock mux ignores       stream       an output changed in shift mode with scan_clk still
   scan_mode
   release 1.1 solver           leave        frame 4 (888 ps) or 3 (833 ps) stream 19 lane 4 tx 0: got ...
                                             expected ...; 32 of 2,048 beats differ
   ===========================  ===========  =================================================================

The release 1.1 bench caught the same faults at 888 ps, but for OVERWRITE
counting lane 0 only, which it passed, and the solver fault, which it had no
run for.

4.3 Unit testbenches
--------------------

The unit benches of the lane and the code generator had fallen behind the
RTL (the lane's no longer compiled). They were brought up to the
specification after the release commit (commit 3db1b0e), with new checks
for realignment, SLOTLEN, the stream count of each kept window (DR-17) and
take-outs, each shown failing on a planted fault; ``make unit`` runs all
five, and CI runs it. The release run does not run them.

5 Mutants
=========

Coverage and the mutant scores of both grades equal those of release 1.1
at 888 ps: the lane 98.2% of lines and 97.7% of branches, 93.3% of all
mutants and 100% of control mutants; the top 99.5%, 99.3%, 93.3% and 80%.

The eight mutants that survived release 1.1 still survive; no test could be
written for them within the specification. Each has an argument that it is
equivalent, written with monitors run on the bench and planted copies of
the RTL, and read once against the RTL and the specification by a reader
who had not written it. The readings are given in the following table.

.. table:: Surviving mutants

   =======  ==============================================  ===================================================
   Mutant   Change                                          Argument, and the reading
   =======  ==============================================  ===================================================
   top 5    configuration crossing: ``~core_live`` stuck    differs only in the cycle after hresetn falls,
            at 1 in ``core_stopped``                        when core_run is 0 and every hclk reader is held
                                                            in reset; holds at any core period
   top 15   solver result gate [0][1] clock inverted        the register loads half a cycle early, at least
                                                            two edges before the next write of its buffer;
                                                            holds with scan_en at 0, as the sign-off holds it
   top 91   lane 3 port: verdict valid stuck at 1           only the two descriptors after a restart carry no
                                                            verdict, and no window is pending then (window 1
                                                            takes 256 pops, descriptor 2 comes within 167
                                                            cycles); holds at any clock ratio
   top 92   lane 3 ``dump_last_q`` and lane 4               differ only if a window ends while the group 6
   top 96   ``dump_first_q`` loaded away from dump_start    dump before it runs (at most 343 cycles against a
                                                            window of 586 or 625); holds below about 1.5 ns,
                                                            so at both grades, and is exposed at 1.6 ns with a
                                                            lane leading by about 150 cycles
   top 106  bank 5: slot 0 not reloaded on a bypass miss    a word's updates come in slot order two cycles
                                                            apart, so slots 1 to 3 always take the bypass and
                                                            slot 0 reads the macro; holds at any period
   lane 3   ``live`` stuck at 1 in ``joining``              differs only when core_hold is high for at most
                                                            two or three cycles, below the minimum receive and
                                                            core resets of section 7 at both grades; a 0.2 ns
                                                            receive reset glitch exposes it (REALIGNS one
                                                            higher), which the specification does not define
   lane 19  ``next_stream[2]`` stuck at 0 in                the top always sends a count of min(S, 32 - first
            ``streams_left``                                stream), so the lane's own cut never acts; exposed
                                                            only by a descriptor the top never sends (stream
                                                            30, count 3 to 5), which the lane's unit bench now
                                                            checks at the code generator
   =======  ==============================================  ===================================================

6 Figures
=========

The main figures of both levels at both grades, from the sign-off reports,
are given in the following table.

.. table:: Sign-off figures

   ==============================  ==================  ==================  ==================  ==================
   Figure                          sie_lane            sie_lane_1200       sie_top             sie_top_1200
   ==============================  ==================  ==================  ==================  ==================
   Verdict                         PASS                PASS                PASS                PASS
   Setup slack, SS (ps)            +91.8               +55.9               +77.3               +22.3
   Hold slack, FF, func (ps)       +8.1                +8.1                +6.5                +6.5
   Hold slack, FF, shift (ps)      +8.1                +8.1                +8.5                +8.5
   IR drop VDD / VSS               0.22 / 0.24%        0.23 / 0.25%        1.31 / 1.83%        1.35 / 1.85%
   Power, workload at TT (mW)      14.64               14.76               291.93              296.23
   Lines / branches covered        98.2 / 97.7%        98.2 / 97.7%        99.5 / 99.3%        99.5 / 99.3%
   Mutants caught, all / control   93.3 / 100%         93.3 / 100%         93.3 / 80%          93.3 / 80%
   Cells after synthesis           22,522              22,522              47,938              47,938
   Sweep cycles (bench)            4,105               4,376               4,105               4,376
   ==============================  ==================  ==================  ==================  ==================

The power of each top counts every lane with the power of the lane's own
run of the same grade.

7 Not covered
=============

- The own flat timing fails functional hold at FF by 0.8 ps on one stream
  output, ``coef_data[105]``, at both periods, so ``signoff-own`` and with
  it ``make signoff`` fail. The check times the output's hold against the
  register that the mean-arrival helper picks, which arrives 19.6 ps after
  the FF mean; against the mean arrival, as the specification states the
  contract and as the sign-off command times it, the output holds by
  18.6 ps. Release 1.1 held it by 8.2 ps. The fix, a hold margin on the
  stream outputs in the top's ECO stage, needs another build and sign-off
  of the top and was not made in this release.
- The top's whole-block global route ends with two gcell edges one track
  over their adjusted capacity (run record solver_live_delay).
- The bench of the release commit fails resets and config at 838 and
  845 ps (TB-5, section 4.1); the corrected bench of commit c43a0e0 was run
  on the RTL only, not through the sign-off command's gate-level, coverage
  and mutant checks.
- The eight surviving mutants have arguments, not tests (section 5); top 92
  and 96 hold only below about 1.5 ns, and lane 3 only for resets of the
  specified minimum length.
- OVERWRITE undercounts with the solver more than a period behind, past
  0.952 ns (TB-4); the bench asserts the bound of section 3.5 only for a
  period that starts with the solver idle.
- Every memory figure rests on the typical-only fakeram7 model, derated by
  10%.
