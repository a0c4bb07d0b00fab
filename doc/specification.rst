.. ============================================================================
.. specification.rst
.. Function, structure and physical plan of Meaux-SIE
.. ============================================================================

==========================
Meaux-SIE specification
==========================

1 Design
========

Meaux-SIE estimates the coupling from each of the 32 transmit chains of a
32T32R radio unit into each of its 32 receive chains, over 8 delay taps. Each
transmit chain adds a pilot about 30 dB below its signal: a PN scramble common
to all chains, times a length-32 Walsh cover unique to the chain. The block
correlates every receive antenna against the pilots and returns 8,192
complex coefficients per estimation period on a valid/ready stream to the
canceller. It is built in ASAP7 in two speed grades, with a core clock of
1.125 GHz (888 ps) or 1.2 GHz (833 ps), and one layout of each level serves
both grades (section 6.1).

The block has two levels. The lane partition ``sie_lane`` receives four
antennas, crosses them into the core clock and folds and transforms them. It
is hardened once and placed eight times. The top level ``sie_top`` holds the
code generator, eight accumulator banks, the solver, the coefficient store,
the stream and the configuration port. Ports and registers are given in the
interface document of this block (Meaux-SIE interface).

.. table:: Main figures

   ===========================  ===================================================
   Figure                       Value
   ===========================  ===================================================
   Couplings                    32 tx x 32 rx x 8 taps = 8,192 complex
   Receive input                8 lanes x 4 antennas, 16-bit I/Q at 491.52 Msps
   Core clock                   1.125 GHz (888 ps) or 1.2 GHz (833 ps), by grade
   Window                       256 samples = 8 code periods (table in 6.1)
   Streams per lane             4 antennas x 8 taps = 32, S folded per window
   S                            5 (``sie_pkg::STREAMS``), set by the first synthesis
   Sweep                        ceil(32/S) windows, 7 at S = 5
   Estimation period            M sweeps, M = 2 to 128
   Memories                     12 fakeram7_256x256: 8 banks, 4 coefficient store
   Cells after synthesis        22,522 per lane and 48,057 at the top (228,233 in all)
   ===========================  ===================================================

The statement of work estimates 25,000 cells per lane, 16,000 at the top and
216,000 in all. S is set to 5, the top of its range, because the first
synthesis gave the lane nearest its estimate there. The top's planned size is
corrected to its measured count, about three times the estimate: most of it
is the solver's six scale multipliers, which handle three accumulators of I
and Q per cycle, and the eight 256-bit read-modify-write pipelines of the
banks. Neither level is padded or cut to reach an estimate. The counts are
standard cells, synthesized at 833 ps: the synthesis report's 48,077 at the
top also counts the eight lane and twelve memory instances.

2 Function
==========

2.1 Pilot code
--------------

The PN register is 15 bits wide with the polynomial x^15 + x^14 + 1. One step
shifts it left by one and enters bit 14 XOR bit 13 at bit 0. The chip of a
step is bit 14 before the step, and chip 0 stands for +1 and chip 1 for -1.
At chip 0 of a slot the register holds SEED, and it steps once per sample.
PN(n) is the chip of sample n of the slot, counted from chip 0. The pilot of
transmit chain t is PN(n) W_t(n mod 32), with the Walsh function
W_t(k) = (-1)^popcount(t AND k) in natural (Hadamard) order.

2.2 Fold and transform
----------------------

Stream s of a lane is antenna a = s[4:3] at tap d = s[2:0]. For a window of
the slot that starts at sample 256j, its bin k (0 to 31) holds, separately
for I and Q,

::

   B[k] = sum over i = 0 to 255 with (i - d) mod 32 = k of  r_a(256j + i) PN(256j + i - d)

where r_a is antenna a's clamped input. Eight samples meet in each bin, so a
bin stays below 2^18 in magnitude and needs 19 bits. The transform gives

::

   C[t] = sum over k of W_t(k) B[k],  t = 0 to 31

which stays below 2^23 in magnitude, 24 bits. C[t] is the window's estimate of the coupling of
transmit chain t into antenna a at tap d, scaled by 256.

2.3 Windows, groups and sweeps
------------------------------

The windows of a slot are numbered from 0 at chip 0. Window 0 is a guard
window and is not folded, because its tap history belongs to the previous
slot. Every later window folds one group of streams: group g holds streams gS
to min(gS + S, 32) - 1, so the last group is short when S does not divide 32.
The descriptor carries the first stream and the stream count, and fold slots
past the count stay idle. A sweep folds groups 0 to ceil(32/S) - 1 in turn,
and M sweeps make an estimation period. Updates of the first sweep of a
period carry ``first`` and write their accumulators; those of the last carry
``last`` and make them final.

A window is kept only if every participating lane folded all of it. A slot
strobe cuts the window in progress, which is discarded, and its group is
issued again, so every accumulator receives exactly M updates in a period.
The period count and group schedule run on across slot restarts.

2.4 Accumulation
----------------

Each lane's bank holds 1,024 accumulators (32 streams x 32 tx) of 32-bit I
and Q. A bank word holds four accumulators of one stream, at word = 8 x
stream + tx[4:2] and slot tx[1:0]; slot j is bits [64j+63 : 64j] with I in
the upper half. An update with ``first`` writes the sign-extended C, and
later updates add C. M updates of 24 bits fit in 32 bits for M up to 128.

2.5 Solver and smoothing
------------------------

Each final accumulator A of a lane whose bank took part in the whole period
is scaled and smoothed, separately for I and Q:

::

   x = sat16( (A x gain + R) >>> shift ),  R = 2^(shift-1) for shift > 0, else 0

   c = x                                       for mu = 0 or a lane not loaded
   c = c + ((x - c + 2^(mu-1)) >>> mu)          otherwise

gain is unsigned, ``>>>`` is an arithmetic shift and sat16 clamps to -32,768
to 32,767. A lane is not loaded after a core reset or after a period from
which its bank was left out, and the first period that it completes then
writes c = x and loads it. With constant x, c settles within 2^(mu-1) LSB of
x. Coefficients of a lane left out of a whole period are not rewritten, and
STALE names that lane for the frame that follows. A lane that leaves in the
middle of a period keeps the coefficients of the streams already solved
for it, and is named in STALE as well.

3 Units and pipeline
====================

3.1 Lane
--------

The lane units are listed below in data-flow order.

.. table:: Lane units

   ===============  ===========  =====================================================
   Unit             Clock        Function
   ===============  ===========  =====================================================
   rx_capture       rx_clk       input register of the bus and valid, -32,768 clamp
   rx_fifo          both         asynchronous FIFO, 8 entries, Gray pointers
   chip_expander    core_clk     PN register of the window and 7 chips of history
   descrambler      core_clk     each fold slot's sample times PN(n - d)
   fold             core_clk     two bin sets of S x 32 complex bins, used in turn
   wht              core_clk     serial 32-point transform, one result per two cycles
   dump             core_clk     update port, verdict and first/last flags
   lane_reset       both         reset synchronizers and the two-sided hold
   ===============  ===========  =====================================================

The core side pops a sample in every cycle in which the FIFO is not empty,
so it can take one sample a cycle after a stall. The bins of each fold slot
are a 32-entry circular shift register that rotates once per sample, with the
adder at its head, so a bin set needs no address decode. After 256 samples
entry p holds bin (p - d) mod 32. The transform rotates a set d places, reads
its 32 entries in bin order into a five-stage serial Walsh-Hadamard pipeline
(delays 16, 8, 4, 2 and 1), and produces C[0] to C[31] in natural order. The
transform advances only when the dump port can take a result, so it never
needs a buffer. A set is transformed only after the verdict on its window is
keep; a discarded set is released at once.

A lane that has taken part since a restart offers 32 x count updates for
each kept window, stream by stream in fold-slot order and tx from 0 to 31.
The dump of window w ends well before window w + 1 ends, since 32 x S
updates at one per two cycles take 320 of the window's 586 cycles at S = 5
(625 cycles at 1.2 GHz).

3.2 Top
-------

.. table:: Top units

   ===============  ===========  =====================================================
   Unit             Clock        Function
   ===============  ===========  =====================================================
   code_gen         core_clk     PN state per window, group schedule, pacing, verdicts
   bank_rmw (x8)    core_clk     read-modify-write pipeline of one bank
   solver           core_clk     scaling and smoothing into the coefficient store
   coef_store       core_clk     four macros, lanes 2m and 2m + 1 in macro m
   coef_stream      core_clk     frame of 2,048 beats per period
   ahb_regs         hclk         AHB-Lite slave and register file
   cfg_cdc          both         handshake transfer of configuration and status
   clk_rst          each         clock muxes for shift mode and reset synchronizers
   ===============  ===========  =====================================================

code_gen sends the descriptor of window j + 1 once every participating lane
has flipped ``stat_window`` for the start of window j, about half a window
before any lane needs it, so no cycle count paces the code. The descriptor of
window j + 1 carries the verdict on window j - 1, which every participating
lane has then ended. A lane takes part from a slot restart at which it was
live and enabled and CTRL.run was set, until it leaves the live state.
With no lane taking part, no window is issued and no sweep is counted.

On a slot strobe code_gen issues the restart to every lane and, in the same
cycle, the descriptor of guard window 0 of the new slot with SEED as its PN
state. That descriptor carries the verdict on the last window that every
participating lane had ended before the restart and that had no verdict yet;
every later window is discarded and its group queued to be issued again
before any new group. The PN state of window j is SEED stepped 256j times.

3.3 Bank schedule
-----------------

Each bank is one single-port macro with no write mask, so an update reads
the whole word, adds into one slot and writes the whole word. An update
registered at the top at edge E0 is read at E1, summed into the sum register
at E2 and written at E4. Reads fall on odd and writes on even edges of the
update's pair, and the bank raises ``dump_ready`` only on the read phase, so
updates are at least two cycles apart. When the next update to the same bank
reads at E3, before that write, and its word matches, it takes the in-flight
write word (the held word with the sum merged into its slot) as its held word
and operand source, whatever the slot (DR-1). The loop through sum register,
merge, bypass mux, adder and sum register closes in one cycle, and an update
reaches its word within 4 cycles of arrival.

The solver reads a bank word only at an edge where the bank has no update in
flight (none registered in the four cycles before) and none is being read, so
it never delays an update or reads a word with a pending write (DR-13). The
bank decides this itself. Each read request crosses one register stage at
its bank pair on the way out and one on the way back, and the bank answers
exactly five edges after the request, with the word or with a refusal when
an update was in flight. The solver then drops the reads queued behind a
refused one and asks again, so the idle decision never leaves the bank. All
lanes dump together, so every bank is busy for 64 x S + 3 cycles of a window
and the solver has the rest, 263 cycles at S = 5.

3.4 Solver schedule
-------------------

A group becomes final when the window that carried its ``last`` updates is
kept. The solver takes final groups in the order they were kept. It takes a
stream of a lane once that lane's bank has written the stream's last final
update, so a strobe that discards the following window cannot let it read a
word early. For each lane that took part when the group was kept, each
stream of the group and each octet, it reads the two bank words of tx 8o to
8o+7, reads the coefficient word, computes eight coefficients and writes the
word once (DR-15).

A lane that leaves during a period is marked stale and not loaded for that
period, unless all 32 of its streams were already finished. A gap or a lag
leaves the lane live and takes it out of the windows that follow only, so
the lane finishes the dump of a window already kept and every stream of it
is solved. A receive reset stops the dump. A stream whose last final update
left the lane no later than the edge at which the lane left the live state
is finished and solved, although its bank writes that update four edges
later, and the lane's other streams are lost. The solver delays each lane's
live state by four registers, so that it meets the final updates that
crossed the lane's boundary at the same edge.

These events fall on rising ``core_clk`` edges as the following table gives.
It is exact in zero-delay simulation, where every clock edge is at a known
time, and the testbench's reference follows it.

.. table:: Edges of the keep, the dump and a receive reset

   ================================  ============================================================
   Event                             Rising core_clk edge
   ================================  ============================================================
   Sample popped                     third after the rx_clk edge that follows its capture, or the
                                     first edge after that at which the lane pops
   Lane registers a restart          third after the edge that samples ``slot_strobe`` high. A
                                     sample popped at that edge comes before the restart, and
                                     none is popped at the next two edges
   Lane starts window w              third after the rx_clk edge that follows the capture of
                                     the window's first sample (``stat_window`` flips)
   Window w - 1 kept                 when the last participating lane has started window w
   First update of its dump, D       53 after that start, moved to the next edge if it falls
                                     on an even count of edges after core_rst_n rises
   Update i of stream slot m         D + 64m + 2i, the last (i = 31) at D + 64m + 62
   Lane leaves the live state        fourth after rx_rst_n falls, or third after the first
                                     rising rx_clk edge that follows, whichever is earlier
   Bank writes an update             fourth after the update moves
   ================================  ============================================================

A lag holds the keep of a window back until the top takes the lagging lane
out, 160 cycles after the first lane started the next window, so the dump of
that window starts later than the table gives.

Each scale unit is a pipeline of nine stages, and the coefficient store's
port is registered. The solver writes one coefficient word every three
cycles with six scale units, which is 8/3 accumulators a cycle on average. The plan asks for
ceil(S/2), three at S = 5; the lower rate still finishes every group before
the next period's first update of that group at M = 2, with about one
window to spare on the last group, and OVERWRITE stays 0 in the workload run
of the testbench (DR-2). An update with ``first`` to a word of a final group that the
solver has not yet read increments OVERWRITE. When the solver has handled
ceil(32/S) final groups since the last frame, a frame becomes due.

3.5 Solver overrun
------------------

The solver keeps up only while a window leaves it enough cycles between
dumps. The figures that decide this are given in the following table, in
core cycles at S = 5.

.. table:: Solver and dump figures

   ==============================  ======  ==========================================
   Figure                          Cycles  Origin
   ==============================  ======  ==========================================
   Full group, solver              485     160 coefficient words at one every three
                                           cycles, and about 5 to fill and drain the
                                           read pipeline
   Short group, solver             197     64 coefficient words, likewise
   Full window's dump              323     64 x S + 3, no bank read by the solver
   Short window's dump             131     64 x 2 + 3
   ==============================  ======  ==========================================

The solver can take group g once its dump in the last sweep of a period has
ended, and its accumulators take the first updates of the next period 7
windows later.
Until then the solver has had 7 + g windows less the dumps in them, and must
have handled groups 0 to g. With a window of W core cycles the last group
is the tightest:

::

   13 W - 12 x 323 - 131  >=  6 x 485 + 197,   so W >= 547

A window of 256 samples lasts 520.7 ns, so the solver falls behind once the
core period is above about 0.952 ns, at either grade, and OVERWRITE counts
from there. The grades keep windows of 586.4 and 625 cycles.

Past that point the count follows from the same sums. At a core period of
1.1 ns (473.4 cycles a window) the solver has read only part of group 3 when
its first updates arrive, and none of group 4 when group 4's arrive, so
every accumulator of groups 4, 5 and 6 is overwritten. A period whose last
sweep starts with the solver idle, and which runs with the first sweep
after it at 1.1 ns, therefore adds at least 3,072 to OVERWRITE
(2 x 1,280 + 512).

OVERWRITE counts every accumulator of a lane taking part in a period that
the solver does not read whole from that period, at any core period. An
accumulator that the solver reads after the next period's first update has
reached it counts as overwritten and not as read, and the coefficient
written from it is wrong. A lane left out of a period (section 2.5) is
neither read nor counted. The count of a period is complete once the next
period's first sweep has been dumped. The rule rests on two edges of the
solver:

* A read is taken by its bank before an update that the solver sees at the
  same edge when the read is in the last two places of its flight. If the
  bank refuses that read, the solver asks for the word again after the
  update, so the update counts once the read's answer is a refusal, or once
  a refusal ahead of it drops the read.
* With the solver more than a period behind (above about 1.02 ns at M = 2),
  the next period's first final group is kept before the solver ends the
  period. For each lane in that group, the group's keep sets the lane's
  stream limit, its dump count starts again, and the streams of the older
  period past the new limit are skipped (each of them has already counted
  as overwritten). At the period's end such a lane keeps its limit and
  count, so the new group is solved. Such a lane is not loaded at that
  period's end and STALE names it, and the SCALE setting sampled at the new
  group's keep already applies to the older period's words still in the
  scale pipeline.

Release 1.2 took every read in those two places as done, and cleared the
limits and counts of every lane at a period's end. OVERWRITE then missed
two or three accumulators a period from 0.952 ns and, above about 1.02 ns,
every accumulator of the next period's groups already kept (about 1,280 a
period at 1.1 ns), whose streams were skipped. Above about 1.02 ns, when
lanes leave while the solver is more than a period behind, release 1.2 also
stops sending frames, and FRAMES stands still while SWEEPS counts on until a
core reset. Both grades lie far inside the overrun point, so neither change
alters a coefficient or the count at 888 or 833 ps. The change, made as an
ECO on the routed top of release 1.2 (section 10), corrects both the count
and the frames.

4 Memories
==========

All twelve macros are fakeram7_256x256 (256 words of 256 bits, 33.25 x
84.0 um, pins on M4 at one edge). Each is behind the wrapper ``sie_ram``.
The kit gives them a typical timing view only, so figures that rest on them
are estimates, and sign-off derates them by 10%.

.. table:: Memory use

   ==============  =====  ==================================================
   Memory          Count  Word
   ==============  =====  ==================================================
   Bank l          8      4 accumulators (I and Q, 32 bits) of one stream
   Store m         4      8 coefficients (I and Q, 16 bits) of lane 2m or 2m+1,
                          at address {l[0], stream, octet}
   ==============  =====  ==================================================

Coefficient j of a store word (tx 8o + j) is bits [32j+31 : 32j], I in the
upper half. The store has no reset; the first period of a lane writes c = x
(DR-9).

5 Slot restart and alignment
============================

A restart reaches every lane as ``ctl_restart``. A taking-part lane drops the
window that it is folding and any descriptor that it holds. A pending window
is kept only if the guard descriptor that comes with the restart carries its
verdict, and is dropped otherwise, since no later descriptor can refer to
it.

5.1 Chip 0
----------

Chip 0 of a slot is placed by the lane's own count of the samples that it
pops, because a restart that crosses from the core clock lands on either of
two neighbouring samples. At the first restart after a lane takes part
(after its reset, after it is enabled or CTRL.run is set, or after a gap or
a lag took it out), chip 0 is the first sample popped after the lane
registers the restart. Its count is N0. Chips 0 are expected at N0 + k x L
for k = 0, 1, 2 and on, where L is the slot length in samples (SLOTLEN,
reset value 245,760, which is 0.5 ms at 491.52 Msps). The lane compares its
count with L as it stands when the count reaches it, so SLOTLEN takes
effect at once.

The tolerance is one sample. A restart after which the first sample popped
is the expected chip 0, the sample after it, or the sample before it keeps
chip 0 at the expected count. A restart further off realigns the lane: chip
0 becomes the first sample popped after the restart, and REALIGNS counts one.
The realigned lane's bank is then left out of the period in progress, as for
a lane that rejoins after its reset, because its accumulators would
otherwise mix two alignments. A period whose first window is cut by a
restart is not yet in progress, and a lane that joins or realigns at that
restart takes part in it. As for a lane that leaves, the coefficients of
streams already solved in that period stand, and STALE names the lane for
the frame. The lane keeps taking part, and the other lanes and the period
count run on. ``stat_chip0`` (CHIP0_k) holds the count
of chip 0 from the chip 0 sample until the next.

The guard window starts a fixed two ``core_clk`` edges after the lane
registers the restart, whichever side of chip 0 the restart lands, and the
lane flips ``stat_window`` for it then, so the code pacing sees every lane's
guard window together (RV-1). The guard's PN state is loaded at chip 0, or
one step on when chip 0 was popped just before the restart. Window j of the
slot, for j from 1, starts at chip 0 + 256 j.

5.2 Leaving and rejoining
-------------------------

A lane that has just left reset takes part from the next restart, and sends
no update before it. A lane that leaves the live state is left out of the
pacing and the verdicts at once, so the other lanes run on, and its bank is
left out of the period in progress and of the next period if that starts
before the lane takes part again.

A gap in ``rx_valid`` (one or more receive cycles with ``rx_valid`` low after
the lane's first valid sample since its reset) moves the lane's sample count,
and with it every tap, for the rest of the slot. A gap therefore takes a
taking-part lane out at once in the same way, sets the lane's gap bit in
STATUS, and the lane takes part again from the next restart with a new chip 0
(RV-2). No realignment is counted for it.

The top compares the lanes' window starts. A participating lane that has
not started a window 160 ``core_clk`` cycles after the first lane started it
is taken out in the same way, with its lag bit set in STATUS and LAGS counting
one (RV-3). The limit is counted in core cycles, so in samples it follows
the grade: 69.9 samples at 1.125 GHz and 65.5 at 1.2 GHz, against samples of
491.52 MHz (the testbench's 2,034 ps gives the same figures). It comes from
the two bin sets: a leading lane can fold window w + 1 only once its dump of
window w - 1 has ended, and that dump starts when the last lane has started
window w and takes 320 cycles at S = 5. What the dump and the verdict's trip
through the boundary registers leave of the window is estimated at about 85
samples at 1.125 GHz, so the limit keeps about 15 samples of that in hand.
At 1.2 GHz the dump takes the time of 131 samples instead of 140, which
leaves about 94 samples against a limit of 65.5. At either grade the
testbench holds a lag of 60 samples without error and takes out lanes
lagging by 80 and 300. The receive clocks share one
reference, so in normal operation the lanes start a window within a few
cycles of each other.

5.3 Status latency
------------------

A gap sets its STATUS bit through registers in three clock domains. The
path is given edge by edge in the following table, counted from the first
rising ``rx_clk{k}`` edge at which ``rx_valid{k}`` is low. Each crossing
enters a two-stage synchronizer, whose first stage may miss the first edge
of its clock after the input changes, so a crossing can take one edge more
than the table gives.

.. table:: Path of a gap to STATUS

   ===========  =====  ======================================================
   Clock        Edge   Register
   ===========  =====  ======================================================
   rx_clk{k}    1      valid register of rx_capture takes the low
   rx_clk{k}    2      gap flag of rx_capture flips
   core_clk     1, 2   synchronizer into the lane's core side
   core_clk     3      ``stat_gap`` pulse at the lane boundary
   core_clk     4      top's register of ``stat_gap``
   core_clk     5      second register on the way to cfg_cdc
   core_clk     6      gap toggle beside cfg_cdc
   hclk         1, 2   synchronizer into the ``hclk`` domain
   hclk         3      edge register, after which a read returns the bit
   ===========  =====  ======================================================

A STATUS read returns the bit when its address phase ends at a later
``hclk`` edge, and the register holds it from that edge on. With the extra
edge at each crossing, that is at most one ``rx_clk`` period, seven
``core_clk`` periods and four ``hclk`` periods after the first edge: 23.9 ns
at 1.2 GHz and 24.3 ns at 1.125 GHz. A lag take-out passes the last two
``core_clk`` edges and the ``hclk`` edges of the same path. An overflow flag
takes the path of a gap without the edge register. None of these registers
is clocked in shift mode, so only time in functional mode counts toward the
bound.

6 Clocks and modes
==================

.. table:: Clocks

   =============  ==========  ===========  ============  =======================
   Clock          Period      Setup unc.   Hold unc.     Mode
   =============  ==========  ===========  ============  =======================
   core_clk       888, 833    30 ps        10 ps         func
   rx_clk0 to 7   2,034 ps    60 ps        10 ps         func
   hclk           4,000 ps    120 ps       10 ps         func
   scan_clk       10,000 ps   120 ps       10 ps         shift
   =============  ==========  ===========  ============  =======================

The core clock period is that of the speed grade (section 6.1). The receive
clocks, ``hclk`` and ``core_clk`` are asynchronous to each other.
In shift mode ``scan_mode`` and ``scan_en`` are 1 and the reset synchronizers
are bypassed. ``scan_clk`` enters one mux at the core clock root of the top,
so it reaches every register through the core tree, the lanes' ``core_clk``
pins included. Each lane's receive domain and the ``hclk`` domain have a mux
at their root that takes the core tree's clock in test mode. Clock gates are
ICG cells whose test enable is ``scan_en``. Every clock mux, clock gate and
synchronizer is behind a wrapper in ``rtl/common``.

6.1 Speed grades
----------------

The block is offered at a core clock of 1.125 GHz and of 1.2 GHz. The RTL,
the layout of each level and the testbench are the same for both. The layout
is built and repaired at 833 ps and signed off at both periods, each grade
with every target of this document: the same uncertainties, modes, corners,
port budgets in nanoseconds, clock schedule and physical limits. The receive
side does not change, so every figure counted in core cycles grows by
1.2/1.125 at the faster grade, as the following table gives.

.. table:: Figures of each grade

   ==================================  ==============  ==============
   Figure                              1.125 GHz       1.2 GHz
   ==================================  ==============  ==============
   core_clk period                     888 ps          833 ps
   Window of 256 samples               586.4 cycles    625.0 cycles
   Dump of S = 5 streams               320 cycles      320 cycles
   Lag limit of 160 cycles             69.9 samples    65.5 samples
   Sweep of 7 windows                  4,101.6 cycles  4,375.0 cycles
   Sweep at the testbench's clocks     4,104.6 cycles  4,375.7 cycles
   Lane boundary, outside share        577 ps          541 ps
   ==================================  ==============  ==============

The lane keeps 35% of the core period on each side of its boundary, so the
top's share of a boundary path is 65% of the grade's period. The stream, slot
strobe and configuration budgets stay in nanoseconds, so the block's own
share of each ``core_clk`` port path is 55 ps shorter at 1.2 GHz.

7 Resets
========

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer in its domain. Control registers (valid bits,
pointers, counters, state machines, flags) reset synchronously from the
synchronized reset, and datapath registers have no reset (DR-12). The top
sends its synchronized core reset to the lanes as the registered signal
``core_reset``.

A reset on one side of a crossing is taken into the other side. In a lane the
core side is held while the receive side's reset is active, and the receive
side (capture, FIFO write side) is held until the core side has released, so
the receive side releases last and no sample written before the release is
popped (DR-4). The configuration crossing is held the same way between
``hclk`` and ``core_clk``.

.. table:: Resets

   ==============  ========================  =============================================
   Reset           Minimum length            A reset of this domain alone
   ==============  ========================  =============================================
   core_rst_n      16 core_clk cycles        clears the top's core side, every lane's core
                                             side and, through them, every receive side and
                                             the core side of the configuration crossing;
                                             AHB registers keep their values and are sent
                                             again after the release
   rx_rst_n{k}     4 rx_clk{k} cycles        clears lane k; the lane leaves the live state,
                                             the other lanes run on, lane k takes part from
                                             the next slot restart after both sides release
   hresetn         4 hclk cycles             clears the AHB registers and the hclk side of
                                             the crossing; the core side keeps its last
                                             configuration until the reset values arrive
   ==============  ========================  =============================================

A reset ends when its synchronizer and the registers that distribute it
release: two ``hclk`` edges after ``hresetn`` rises, and three ``core_clk``
edges after ``core_rst_n`` rises, since the synchronized core reset passes
one register per region of the die. The logic behind each port takes
transfers from the first cycle after that. The receive side of a lane
releases last, after the core side has released. After ``rx_rst_n{k}``
alone, the lane's core side releases at the third ``core_clk`` edge after
the second rising ``rx_clk{k}`` edge after the rise. The first sample is
taken at the third ``rx_clk{k}`` edge after the first one that follows that
release, which is the sixth or seventh ``rx_clk{k}`` edge after the rise.
After a core reset the lane's core side releases at the sixth ``core_clk``
edge after ``core_rst_n`` rises, and the first sample follows in the same
way. Each synchronizer whose first stage misses an edge adds one edge, as in
section 5.3. A transfer offered earlier is not taken.

The core reset's length covers three cycles of the slowest clock that it
must reach through a synchronizer (``hclk``, 12 ns = 14 core cycles) with
margin. Every port that accepts a transfer refuses it while the logic behind
it is in reset: ``dump_ready`` and ``coef_valid`` are low and no sample is
taken.

8 Physical plan
===============

8.1 Floorplan
-------------

The block is built in three tiers, following the data flow from the receive
pins at the south to the stream at the east. The eight lanes stand in a row
along the south edge, lane 0 at the west, each with its receive pins on its
south edge and its dump port on its north edge. The bank row stands above
them, with banks in facing pairs: the bank of lane 2k is mirrored (MY) with
its pins to the east, that of lane 2k + 1 is unrotated with its pins to the
west, and the two bank_rmw units sit between them, above their lanes' dump
ports. The north tier holds the configuration port and its crossing at the
west, the code generator at the centre, the solver, and the four store macros
at the east, with the stream registers beside the east edge.

Lanes route signals on M1 to M6 and have supply pins on M6 straps. The top
routes on M1 to M7, using M7 alone over the lanes. M8 and M9 carry only
power, a mesh over the whole die with wide straps over the two macro tiers,
fed from bump pads on a 50 um pitch over their pad footprints on the M9
straps (DR-7). Channels between lanes, and between macros and lanes, are at
most 8 um wide. Macros stand on the manufacturing grid with a 2 um halo.

8.2 Sizes and margins
---------------------

The lane outline is the scan netlist's cell area times 1.10 (clock tree, hold
and repair) divided by 0.62, the target utilization (DR-6). The factor was
measured on the first routed lanes, in which the receive bus's hold repair
alone takes about 4% of the cell area. The outlines that follow are given in
the table below.

.. table:: Outlines at RTL freeze

   ==========  ===================  ===================  ===========================
   Level       Die (um)             Core (um)            Utilization
   ==========  ===================  ===================  ===========================
   sie_lane    57.672 x 201.150     56.592 x 200.070     62.0%
   sie_top     513.648 x 401.760    509.328 x 397.440    68.4% (macros counted)
   ==========  ===================  ===================  ===========================

The RTL is frozen at these outlines. A later RTL change needs a reason from
a report, a review or a failing test, named with the change. The die follows
from eight lane widths plus channels and the two macro tiers of 84 um each.
Both are set from the first synthesis and recorded in the run records.

Static IR drop is limited to 3% per rail, shared as 0.5% in a lane and 2.5%
at the top, with each macro taken at 9 mW.

8.3 Clocking
------------

The core tree runs from the north centre to the lanes' clock pins and the
top's registers. Insertion delay is at most 595 ps through the hierarchy,
planned as 330 ps to the lane pins and 200 ps inside a lane. Skew within a
domain is at most 100 ps, apart from the offsets below. Offsets made of
skipped tree stages scale with the corner, so arrivals are checked against
their own corner's figure within 15 ps. The TT and FF figures are the SS
offset times the ratios measured on the first clock tree of release 1.0
(0.77 and 0.66 of the SS offset).

.. table:: Clock schedule

   ====================================  ======  ======  ======  =============================
   Sinks                                 SS      TT      FF      Reason
   ====================================  ======  ======  ======  =============================
   clk of the 8 bank macros              80 ps   62 ps   53 ps   macro input hold; read path
   clk of the 4 store macros             80 ps   62 ps   53 ps   macro input hold
   ====================================  ======  ======  ======  =============================

Each offset is an early arrival against the mean arrival of the other core_clk
registers. These are the only offsets. The paths from a macro are closed as
if it arrived at the earliest allowed figure of its corner, the plan less
15 ps (65 ps early at SS). Synthesized at 833 ps, the bank read path keeps
about 35 ps at SS with an offset near 80 ps (run record grade_closure), so
the SS plan stays 80 ps at both grades. A plan of more than 105 ps could not
keep an arrival 15 ps beyond it within 120 ps. The bypass loop of the bank
(held word, operand select, adder, sum) gains nothing from the offset and is
closed in its logic. The clock schedule report, made from
the sign-off layouts by ``make signoff``, gives the measured arrivals beside
this plan (Clock schedule at sign-off, section 1).

The budgets of the ports on ``core_clk`` and ``hclk`` (the coefficient
stream, the slot strobe and the AHB port) count from the mean clock arrival
at the block's port registers, as the sign-off counts them. The canceller,
the timing unit and the fabric are blocks of the same die on balanced trees,
so chip integration clocks their registers within 50 ps of that arrival, and
every hold bound on these ports is -50 ps (RV-5). The stream's registers are
on the common tree. The integration notes give the mean arrival at the port
registers and the stream's clock-to-output delay from the ``core_clk`` port
at SS, TT and FF, so that the integrator can balance the canceller's clock
(SR-3).

The receive buses come with their own forwarded ``rx_clk``, so their 1,000 ps
budget counts from the ``rx_clk{k}`` pin at both edges, and their hold is met
inside the block.

9 Limits of this design
=======================

Chip 0 is kept within one sample across the receive crossing (section 5.1).
A restart that reaches the lanes more than one sample from the expected
count realigns them, and each realigned lane's bank is left out of that
period, so a timing unit whose strobes wander by more than a sample costs
estimation periods.

A lane whose samples lag the first lane's by more than 160 core cycles (69.9
samples at 1.125 GHz, 65.5 at 1.2 GHz), or that sees a gap in ``rx_valid``,
is taken out until the next restart (section 5.2). It finishes the dump of
a window already kept, and those streams are solved (section 3.4). Its other
streams are not updated for that period, and none of its coefficients for
the next period if that starts before the lane takes part again.

Every figure of the memories rests on the typical-only fakeram7 model, which
the timing derates by 10% at the other corners.

10 Functional ECO of release 1.3
================================

Release 1.3 makes two changes of function on the signed-off top of release
1.2, as a block takes a late change. The solver's OVERWRITE count and
stream limits follow section 3.5. The slot strobe's history register is
held at 1 by the core reset, so that a strobe level that is high when the
reset ends is no new strobe (section 7). Release 1.2 cleared that register,
so a pin that was high at the release was counted in SLOTS and sent a slot
restart to the lanes.
The RTL, testbench, layout scripts and sign-off configurations of release
1.2 stay as they were, and ``make`` still rebuilds that release's layouts
byte for byte. Each change and its tests is a patch
(``eco/overwrite_count.patch``, then ``eco/reset_strobe.patch``) that
``make`` applies to a copy of the sources, followed by a testbench step of
its own (``eco/waiting_window.patch``), and the lane takes no change.

The ECO stage starts from the final DEF of release 1.2's top. It
synthesizes the patched RTL, takes the fan-in cones of the registers whose
next state changed (the solver's stream limits, dump counts and overwrite
flags and the strobe's history, 105 registers) and of the 16 registers that
the change adds, down to
nets that the layout already has, and places them in free sites next to
the registers that they feed while every start cell stays where it is. The
start cells that the change leaves without a load are removed, the new
cells alone are repaired, and the changed nets are routed again. The added
registers take the clock from the leaf net of a changed register that they
feed, and they are not on a scan chain.

The ECO has sign-off configurations of its own, ``sie_top_eco`` (888 ps)
and ``sie_top_eco_1200`` (833 ps), with the top's limits. Their frozen
table holds the ports, pins, pin order, outline, placement and clock tree
of release 1.2, except the added registers and the removed cells, which the
stage lists. The equivalence check reads the synthesis of the patched RTL,
and the RTL check the patched RTL.

