.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their status
.. ============================================================================

==============================
Meaux-SIE design review table
==============================

1 Findings of the plan
======================

The plan was reviewed against the statement of work before design work
began. Each finding below has a failing case, a severity, the fix taken into
the specification and the test or run that covers it. The testbench runs are
named by their plusargs.

.. table:: Findings DR-1 to DR-17

   =====  ========  ==========================================  ============================================  ==========================================
   No.    Severity  Failing case                                Fix                                           Covered by
   =====  ========  ==========================================  ============================================  ==========================================
   DR-1   high      update B reads word of A before A's write,  word bypass: the later update takes the       run workload (four tx of a word on
                    writes back stale slot 0                    in-flight write word, whatever the slot       consecutive updates, every coefficient);
                                                                                                              bank unit test at spacings 2, 4, 6
   DR-2   high      solver starved during dump bursts, frame    M from 2, a coefficient word every three      run workload (OVERWRITE = 0); run
                    overtaken                                   cycles, duty bound 2,048 / ((M-1) x sweep)    stream (bound x 1.02, x 0.98, 20%)
   DR-3   high      bins rewritten before the transform reads   two bin sets used in turn                     run directed (tx 5, then tx 9)
   DR-4   high      one-sided FIFO reset corrupts pointers      reset taken into the other side, receive      run rx_resets (all 8 write pointers)
                                                                side released last
   DR-5   high      strobe at a window end splits the lanes     one verdict per window index                  run strobes (17 strobes a cycle apart)
   DR-6   high      lane outline too small for 62%              outline from scan area x 1.10 / 0.62, the     release_1_0: 62.7% final in the frozen
                                                                factor measured on the routed lanes           outline (62.4% planned), own check
   DR-7   high      top IR share unreachable with point feeds   bumps over pad footprints, wide straps        top sign-off with 158 bumps of 16 um on a
                                                                                                              50 um pitch: 1.90% (VDD) in release_1_0
   DR-8   medium    -32,768 descrambled overflows a 19-bit bin  clamp to -32,767 at the input register        run directed (full scale on every antenna
                                                                                                              of lane 0 and one of lane 3)
   DR-9   medium    smoothing starts from an unset store        first period of a lane writes c = x           run directed (mu = 7, dirty store)
   DR-10  medium    one macro offset cannot hold at both        schedule per corner                           clock schedule report (make signoff):
                    corners                                                                                   memories within 14.3/7.6/12.5 ps of plan
                                                                                                              at SS/TT/FF (release_1_0)
   DR-11  medium    shift clock bypasses the balanced tree      scan_clk enters the core root mux             sign-off of both levels; flat shift hold
                                                                                                              +6.0 ps at FF (release_1_0)
   DR-12  medium    synchronous reset of every register         only control registers reset                  synthesis cell counts; four-state check on
                                                                                                              RTL and final netlists (make signoff)
   DR-13  medium    solver reads a word with a pending write    solver reads only an idle bank                bank unit test and assertion
   DR-14  medium    a cycle count drifts against the windows    descriptors paced by the lanes' window        run workload (1,021 windows)
                                                                toggles
   DR-15  medium    store read-modify-write loses half a word   solver gathers two bank words                 run workload (all eight tx of a word)
   DR-16  medium    integer smoothing dead band                 rounded shift, first period loads x           run directed; scale unit test
   DR-17  medium    short last group wraps stream indices       descriptor carries the stream count           every frame at S = 5 (group 6 holds
                                                                                                              streams 30, 31); lane unit test
   =====  ========  ==========================================  ============================================  ==========================================

2 Second reading and revision of the plan
=========================================

A second reading of the plan and the statement of work found three cases
(SR-1 to SR-3), and the specification's own limits added the lag case. The
revision of the plan that followed was read once more, from ordinary
operation, limits and mode changes, and the budgets together, and found
RV-1 to RV-5. Each case below has its fix and the test or run that covers it.

.. table:: Cases of the second reading and the revision

   =====  ========  ==========================================  ============================================  ==========================================
   No.    Severity  Failing case                                Fix                                           Covered by
   =====  ========  ==========================================  ============================================  ==========================================
   SR-1   medium    chip 0 resolved one sample apart in two     chip 0 of later slots kept at N0 + k x L      run align (two slots one sample apart, a
                    slots adds one path to two taps             within one sample (SLOTLEN)                   path at delay 3 and one at delay 0); fails
                                                                                                              on the earlier RTL
   SR-2   high      a lane in reset stops every lane's pacing   pacing and verdicts count only the lanes      run rx_resets (reset during a dump,
                    and leaves partial sums in its bank         taking part, its bank is left out             STALE)
   SR-3   medium    stream output budget against the core_clk   budgets count from the mean arrival at the    sign-off port budgets; flat timing reports
                    port edge                                   port registers; no early stream clock;        the port-edge figures for the integration
                                                                arrival and clock-to-output stated            notes (make signoff)
   LAG    high      a lane lagging by a few hundred samples     see RV-2 and RV-3                             runs gaps and lag
                    corrupts windows without a flag
   RV-1   high      chip 0 before the restart skips the guard   guard window starts two edges after the       run align (restarts one early, on time,
                    window's pacing                             restart is registered                         one late, two off)
   RV-2   high      an rx_valid gap shifts the count, within    a gap takes the lane out at once, gap bit     run gaps (gaps of one and five samples);
                    the tolerance or for the slot               in STATUS, rejoin at the next restart         fails on the earlier RTL
   RV-3   high      a lag of more than one window starves a     a lane starting a window 160 cycles           run lag (60 samples held; 80 and 300
                    group                                       (70 samples) late is taken out, LAGS          taken out); fails on the earlier RTL
   RV-4   medium    a period restart on realignment splits      only the realigned lane's bank is left        run align (lane 5 two samples off in
                    frames and drops smoothing                  out of the period in progress                 mid-period, other lanes and frames checked)
   RV-5   low       hold budgets of 0 ignore the skew between   hold bounds of -50 ps on the core_clk and     sign-off port budgets at FF
                    blocks                                      hclk ports
   =====  ========  ==========================================  ============================================  ==========================================

SR-3 rested on the assumption that the canceller's registers are clocked at
the core_clk port edge, which left about 7 ps for the stream's
clock-to-output after a tree of about 450 ps. The stream registers were then
clocked 120 ps early, and still missed the budget from the port edge, since
its hold bound counted from the mean arrival. The canceller is a block of the
same die on a balanced tree, so the budgets count from the mean arrival at
the port registers, as the sign-off counts them, and chip integration clocks
the canceller's registers within 50 ps of it (RV-5). The early stream clock
is removed, the schedule holds only the macro offsets, and the integration
notes state the mean arrival and the clock-to-output from the port at each
corner.

3 Review of the 1.2 GHz speed grade
===================================

The plan's section on the 1.2 GHz grade was reviewed against the statement
of work, the released project and the reports of a clean build of release
1.0 at 888 ps, and found SG-1 to SG-4. Reading release 1.0 at 833 ps found
four more cases (GR-1 to GR-4). Each case below has its fix and the test or
run that covers it. The runs grade_first_timing and grade_closure are run
records, and release_1_1 is the release run.

.. table:: Cases of the speed grade

   =====  ========  ==========================================  ============================================  ==========================================
   No.    Severity  Failing case                                Fix                                           Covered by
   =====  ========  ==========================================  ============================================  ==========================================
   SG-1   high      synthesis at 833 ps grows the top past the  planned size 64,000 cells, ceiling 96,000;    size check of sie_top and sie_top_1200
                    size ceiling of 48,000 cells                every RTL change states its cell count        (release_1_1); the one RTL change saves 225
                                                                                                              cells (48,057 standard cells at 833 ps)
   SG-2   high      bank 0's sum register at -13.9 ps at        macro offset planned at 80 ps at SS, macro    grade_first_timing (bank loop by start
                    833 ps; the one-cycle bypass gains nothing  paths closed at the plan less 15 ps;          point: operand select -13.9 ps, macro
                    from the macro offset                       synthesis at 833 ps                           +5.6 ps); grade_closure (select +38.1 ps,
                                                                                                              macro +44.9 ps); clock schedule report
                                                                                                              (read budgets, worst +33.2 ps at SS);
                                                                                                              timing of sie_top_1200 (release_1_1)
   SG-3   medium    FF offsets scaled at 0.56 of SS, one macro  TT and FF plans at 0.77 and 0.66 of SS, in    clock schedule report at SS, TT and FF:
                    12.5 ps off at FF in release 1.0            the specification (section 8.3)               every memory within 8.0, 6.9 and 5.7 ps
                                                                                                              of its plan
   SG-4   medium    lag limit stated as 70 samples, 65.5 at     the specification states 69.9 and 65.5        run lag at 833 ps (60 samples held, 80 and
                    1.2 GHz                                     samples (sections 5.2 and 6.1)                300 taken out) in the bench of sie_top_1200
   GR-1   medium    section 9 says a lane taken out is not      section 9 states that the streams already     reading of sections 2.5, 3.4 and 9
                    updated for the period in progress, 2.5     solved keep their new coefficients
                    and 3.4 say solved streams keep theirs
   GR-2   low       the bench's reference solves a lane's       none in this release: the testbench is        listed weakness (README); runs rx_resets
                    group at the keep, the design each stream   locked                                        at 850 ps fails on it (probe)
                    once dumped
   GR-3   high      coef_ready reaches the load enables of the  the data word is loaded through one clock     grade_first_timing (-17.2 ps at 833 ps,
                    128 stream data registers, -17.2 ps at      gate, which coef_ready enables                38 endpoints); grade_closure (+16.7 ps in
                    833 ps                                                                                    the top's own list); bench at 888 ps
   GR-4   medium    the solver spreads through the north tier   store channels of 21.6 um so that the bank    grade_closure (five solver regions, each
                    and the bank-row channel between banks 4    channel opens into the north tier; a global   worse); global route without overflow
                    and 5; 7 gcell edges over before detailed   route of the whole block after hold repair    before detailed routing
                    routing
   =====  ========  ==========================================  ============================================  ==========================================

The stream change keeps every latency that the specification states: the
beat still changes at the edge after it moved. No RTL change of this release
touches a stated latency, so none needed a second reading.

The testbench is that of release 1.0 and is locked for this release. Three
of its runs fail at 833 ps on assumptions of the bench (a clock generator
that rounds 416.5 ps, actions placed by frame arrival in core cycles, and a
status read before the hclk synchronizer settles), as ``signoff/pending``
states with the figures. The design behaves as specified in each of them,
which probes on copies of the bench outside the project showed.

4 Review of the testbench for every core period
===============================================

The plan's section on a testbench for every core period was reviewed
against the statement of work, the plan and release 1.1 (specification,
testbench, reference model, solver RTL and the rows of the three runs that
failed at 833 ps), and found TB-1 to TB-3. Probing the overrun found TB-4,
and running the bench at eleven core periods from 833 to 888 ps found TB-5.
The first run of the release 1.1 bench at 833, 857 and 888 ps is run record
bench_first_run, and release_1_2 is the release run.

.. table:: Cases of the testbench for every core period

   =====  ========  ==========================================  ============================================  ==========================================
   No.    Severity  Failing case                                Fix                                           Covered by
   =====  ========  ==========================================  ============================================  ==========================================
   TB-1   high      a lane taken out by a gap after window 3    the reference keeps a window when the last    runs rx_resets and leave at 833, 857 and
                    was kept still finishes its dump, so        lane starts the next, and solves the streams  888 ps (bench_first_run: rx_resets failed
                    streams 10 to 14 are solved; the            of a lane taken out by a gap or lag           at 833 and 857 ps with 1,792 of 2,048
                    reference kept no window and failed         (specification, section 3.4)                  beats different; passes now)
   TB-2   high      a receive reset 0 to 3 edges after a        the solver delays each lane's live state by   run leave (resets at every edge from four
                    stream's last update loses that stream,     four registers, so that it meets the final    before to four after a last update): on
                    which section 3.4 counts as solved          updates of the same edge; the rule and its    the release 1.1 solver 32 of 2,048 beats
                                                                edges are stated in section 3.4               of frame 4 differ (stream 19, lanes 4 to
                                                                                                              7), at 833 and 888 ps; passes now
   TB-3   medium    STATUS read in the first hclk cycle after   the specification states the latency from a   runs stream and gaps at 833, 857 and 888
                    shift mode, while the gap flags are still   gap to its STATUS flag in edges of each       ps (section 5.3); a gap flag that never
                    in the crossing                             clock, counted in functional mode only        flips fails both at 833 and 888 ps
                                                                (section 5.3); the bench reads after it
   TB-4   low       with the solver more than a period behind,  fixed in release 1.3 by the ECO of section    run directed,overwrite_after at 1.1 ns
                    a period's end clears the stream limits of  5: a lane whose next period has started       (record overwrite_run: fails on release
                    groups of the next period already kept, so  keeps its limit and count at the period's     1.2's RTL, period 1 rose by 2,964 against
                    those streams are skipped and OVERWRITE     end, and an update that meets a refused       4,248; passes on the ECO at 888 and 833
                    undercounts                                 read counts (specification, section 3.5)      ps)
   TB-5   medium    steps placed at a schedule position after   a step whose position has passed fails the    runs resets, config and rx_resets at 833
                    a frame ran late at every period since      run, and the runs wait for the next           to 888 ps in eleven steps (commit
                    release 1.0; at 838 and 845 ps a SCALE      occurrence of the position                    c43a0e0, in release 1.2)
                    write or hresetn met the first final
                    group, and every beat of a frame differed
   =====  ========  ==========================================  ============================================  ==========================================

The solver change of TB-2 is a change of function: its failing run is
leave, it adds 32 registers, and synthesis gives 47,958 standard cells at
the top at 833 ps against 48,057 before, since the mapping moved. It was
read once against the specification by a reader who had not written it,
who found no fault and asked for the rule to be stated for the live state
rather than for the period, which the specification now does.

5 Review of the functional ECO
==============================

The plan for changing the OVERWRITE count as an ECO on the signed-off top
was reviewed against the statement of work, the plan and release 1.2, and
found EC-1 to EC-5. EC-6 and EC-7 are faults of the top that were found
after the ECO's first sign-off. The release run of 1.3 is run record
release_1_3, the first ECO stage's run is functional_eco, and the run that
added EC-6's change is reset_strobe_eco.

.. table:: Cases of the functional ECO

   =====  ========  ==========================================  ============================================  ==========================================
   No.    Severity  Failing case                                Fix                                           Covered by
   =====  ========  ==========================================  ============================================  ==========================================
   EC-1   high      the change lands in the files that build    release 1.2's RTL, testbench, scripts and     make start-layouts (DEF and GDS of both
                    the frozen design, so make no longer        configurations stay; the change is a patch    levels equal to release 1.2's by SHA-256);
                    rebuilds the start and the lane's bench     applied to a copy, with configurations        the release run of 1.3
                    fails on the unchanged solver               sie_top_eco and sie_top_eco_1200
   EC-2   high      spare flops as drafted stop the tree        no spares in this release                     not applicable: no spare cell is placed
                    builder, the endpoint check and the chain
                    check
   EC-3   high      the spares cannot hold the change, and no   new cells next to the solver: the changed     equiv and rtl checks of the ECO
                    tool computes a functional patch            registers' cones from the patched             configurations; cells added and removed
                                                                synthesis, dead gates removed                 in record functional_eco
   EC-4   high      the drafted test cannot be observed and     mu = 0, a level that differs in every         runs directed,overwrite_after (1.1 ns)
                    fails on a correct design                   period, OVERWRITE's rise against the          and probes,overwrite_after (grade) at
                                                                coefficients not solved from their own        888 and 833 ps; record overwrite_run
                                                                period; left-out lanes not counted
   EC-5   medium    the router moves neighbouring nets while    start from release 1.2's final DEF, clock     own checks and sign-off of the ECO layout
                    release 1.2 holds little margin             tree kept but for the added registers,        at both periods, margins before and after
                                                                margins given before and after                in record release_1_3
   EC-6   high      a strobe level that is high when the core   the core reset holds the strobe's history     runs resets,reset_strobe_after at 888 and
                    reset ends reads as a new strobe and        register at 1, so that the first strobe       833 ps; record reset_strobe_eco
                    starts a restart, in every release          taken is an edge sampled at E4 or later
   EC-7   medium    past about 1.02 ns release 1.2 sends no     the solver change of the specification,       runs leave,behind_leave_after (1.1 ns) at
                    frame when lanes leave while the solver is  section 3.5: a lane whose next period has     888 and 833 ps; record reset_strobe_eco
                    more than a period behind                   started keeps its limit and count
   =====  ========  ==========================================  ============================================  ==========================================

The first ECO run of the new test found a second undercount, which the
table's cases did not name: an update that met a read in the last two
places of the solver's flight was taken as coming after that read, also
when the bank refused the read and the word was read again after the
update, so OVERWRITE missed two or three accumulators a period past
0.952 ns. The change counts such an update once the read's answer is a
refusal. The change of the stream limits was read once against the
specification by a reader who had not written it, who found no fault that
changes a count and asked that two effects of an overrun be stated: a lane
whose next period starts before the period ends is not loaded and is named
by STALE, and the SCALE setting of the new period already reaches the
older period's last words. Section 3.5 states both. The refusal change, made
after that reading, was read by a second reader as well, who worked its
cases edge by edge (a read at either place taken or refused, a refusal that
drops the read behind it, two lanes, updates two cycles apart, the solver
idle, reset) and found no fault, and no count that can change at the
grades.

