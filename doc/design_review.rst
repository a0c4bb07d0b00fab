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
   DR-6   high      lane outline too small for 62%              outline from scan area x 1.10 / 0.62, the     lane_signoff_pass: 62.0% final, own check
                                                                factor measured on the routed lanes           of the final layout (make signoff)
   DR-7   high      top IR share unreachable with point feeds   bumps over pad footprints, wide straps        top sign-off with 158 bumps of 16 um on a
                                                                                                              50 um pitch: see top_first_signoff
   DR-8   medium    -32,768 descrambled overflows a 19-bit bin  clamp to -32,767 at the input register        run directed (full scale)
   DR-9   medium    smoothing starts from an unset store        first period of a lane writes c = x           run directed (mu = 7, dirty store)
   DR-10  medium    one macro offset cannot hold at both        schedule per corner                           skew schedule report (make signoff), flat:
                    corners                                                                                   macros -81.1/-64.3/-55.5 ps at SS/TT/FF
   DR-11  medium    shift clock bypasses the balanced tree      scan_clk enters the core root mux             sign-off of both levels; flat shift hold
                                                                                                              +7.5 ps at FF (make signoff)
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

2 Second reading of the plan
============================

A second reading of the plan and the statement of work found three more
cases. They are kept here with their status.

.. table:: Cases of the second reading

   =====  ========  ==========================================  ============================================  ==========================================
   No.    Severity  Failing case                                Status                                        Covered by
   =====  ========  ==========================================  ============================================  ==========================================
   SR-1   medium    chip 0 resolved one sample apart in two     open: chip 0 is still the first pop after     no directed test yet; listed in the
                    slots adds one path to two taps             the restart                                   specification, section 9, and as open
   SR-2   high      a lane in reset stops every lane's pacing   fixed: pacing and verdicts count only the     run rx_resets (reset during a dump,
                    and leaves partial sums in its bank         lanes taking part, its bank is left out       STALE)
   SR-3   medium    top registers at 430 ps leave no time for   built: the stream's output registers drive    flat timing against the port edge (make
                    the 400 ps stream output budget             the pins directly and are clocked 116.7 ps    signoff): -213.7 ps at SS, -34.0 ps at TT,
                                                                early at SS; the budget from the port         passes at FF
                                                                still misses (open)
   =====  ========  ==========================================  ============================================  ==========================================

SR-3 stays open for the following reason. The locked limits keep the hold
of the stream outputs from the mean clock arrival of the block's registers,
about 406 ps after the port edge at SS, while the 400 ps setup budget counts
from the port edge, so the outputs must change between about 416 and 458 ps
after the port edge at SS. Their path from the register to the pin takes
about 204 ps at SS (the flop's inverted output, two repair buffers on the
wire and the port buffer), so the registers would have to be clocked about
150 ps early, and at FF the same offset then needs about as much hold delay
as the path has. A trial with the offset at 60 ps still missed by 207.9 ps at
SS. Closing it needs the output registers beside the pins with no buffer
between. The sign-off's own budgets, both counted from the mean arrival,
pass.
