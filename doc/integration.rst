.. ============================================================================
.. integration.rst
.. Notes for chip integration of Meaux-SIE
.. ============================================================================

=============================
Meaux-SIE integration notes
=============================

1 Block
=======

Meaux-SIE is delivered as one hard macro, ``sie_top``, built in ASAP7 for a
core clock of 1.125 GHz or 1.2 GHz (two speed grades of one layout) and supplied from one 0.7 V rail pair (VDD, VSS). It
contains eight placements of one lane layout, ``sie_lane``, and twelve
fakeram7_256x256 memories. It takes eight receive buses at its south edge,
sends coefficients to the canceller at its east edge and is configured over
AHB-Lite at its west edge. Its function is given in the specification
(Meaux-SIE specification) and its ports and registers in the interface
document (Meaux-SIE interface).

The layouts are built and repaired at 833 ps and serve both grades. The
lane's layout is that of releases 1.1 and 1.2. The top is release 1.2's
with the ECO of the OVERWRITE count (the specification, section 10), which
added cells next to the solver and left pins, outline, placement and clock
tree as they were, and ``make handoff`` writes the top's views from that
layout. The clock and timing figures of section 5 come from the project's
own checks on the ECO layout (flat timing of both levels with extracted
parasitics at each grade's period, the clock schedule report and the layout
figures), and the power and IR-drop figures of section 4 from the sign-off
runs of the ECO layout, both in run record eco_signoff (commit 2232fe0,
main build). The pin and scan figures of sections 3 and 7 come from the
final DEFs and the lane's LEF of run release_1_2, which the ECO keeps.
The sign-off corners are SS
(0.63 V, 100 C), TT and FF.

2 Outline and placement
=======================

2.1 Outlines
------------

The outlines are frozen at the RTL freeze (the specification, section 8.2).
They are given in the following table with the utilization of each level's
final layout, which counts every placed cell, lane and macro. The origin is
the lower left corner, and every coordinate below is in um from it.

.. table:: Outlines

   ==========  ===================  ===================  ===========
   Level       Die (um)             Core (um)            Utilization
   ==========  ===================  ===================  ===========
   sie_lane    57.672 x 201.150     56.592 x 200.070     62.9%
   sie_top     513.648 x 401.760    509.328 x 397.440    68.5%
   ==========  ===================  ===================  ===========

2.2 Lanes and memories
----------------------

The lane is laid out once and placed eight times, unrotated (R0, ``N`` in
the DEF), in a row along the south edge with lane 0 at the west. Each lane's
bank macro stands above it in the bank row. The bank of an even lane is
mirrored (MY, ``FN`` in the DEF) with its pins to the east, and that of an
odd lane is unrotated with its pins to the west. The lanes and banks stand
where they stood in the earlier layouts. Their lower left corners in the
final DEF are given in the following table, with the span in x of the
block's receive pins under each lane.

.. table:: Lane and bank placements

   ====  ===================  ====================  ===================  ================
   Lane  Lane origin          Receive pins (x)      Bank origin          Bank orientation
   ====  ===================  ====================  ===================  ================
   0     (10.800, 10.800)     41.196 to 57.900      (10.800, 218.160)    MY
   1     (73.008, 10.800)     103.404 to 120.108    (97.200, 218.160)    R0
   2     (134.784, 10.800)    165.228 to 181.932    (134.784, 218.160)   MY
   3     (196.992, 10.800)    227.436 to 244.140    (221.184, 218.160)   R0
   4     (258.768, 10.800)    289.164 to 305.868    (258.768, 218.160)   MY
   5     (320.976, 10.800)    351.372 to 368.076    (345.168, 218.160)   R0
   6     (382.752, 10.800)    413.196 to 429.900    (382.752, 218.160)   MY
   7     (444.960, 10.800)    475.404 to 492.108    (469.152, 218.160)   R0
   ====  ===================  ====================  ===================  ================

The four store macros stand in a row in the north tier, towards the east
edge, and store m holds the coefficients of lanes 2m and 2m + 1. The two
middle stores face each other across a 38.9 um channel that holds the
solver's store stage and the stream registers. The outer two face the backs
of the middle ones across 21.6 um channels, so the read data of each store
crosses at most one other store on its way to the stream. A mirrored store
(MY) has its pins to the east and an unrotated one (R0) to the west. The
corners are given in the following table (same DEF).

.. table:: Store placements

   =====  ===================  ===========  ==================
   Store  Origin               Orientation  Pins face
   =====  ===================  ===========  ==================
   0      (287.712, 306.720)   MY           back of store 1
   1      (342.576, 306.720)   MY           store 2
   2      (414.720, 306.720)   R0           store 1
   3      (469.584, 306.720)   R0           back of store 2
   =====  ===================  ===========  ==================

3 Pins
======

3.1 Block pins
--------------

The pins of ``sie_top`` are grouped by interface as below. North and south
pins are on M5 and their span is given in x, east and west pins are on M4
and their span is given in y. The spans are from the final DEF.

.. table:: Pin map of sie_top

   ==================  ==============================================  =====  ===================================
   Interface           Pins                                            Edge   Span (um)
   ==================  ==============================================  =====  ===================================
   Receive lane k      rx_clk{k}, rx_rst_n{k}, rx_valid{k},            south  under lane k, lane origin + 30.4
                       rx_data{k}[127:0]                                      to + 47.1 (section 2.2)
   Lane chains         scan_in[4k+3:4k], scan_out[4k+3:4k]             south  under lane k, lane origin + 0.7
                                                                              to + 43.4
   Coefficient stream  coef_valid, coef_last, coef_data[127:0],        east   309.0 to 346.3, beside store 3
                       coef_ready
   Configuration       hclk, hresetn, cfg_h*                           west   306.7 to 390.6
   Timing unit         slot_strobe                                     west   315.1
   Test control        scan_mode, scan_en                              west   315.7 and 364.8
   Top chains          scan_in[33:32], scan_out[33:32]                 west   0.8 to 343.8
   Core                core_clk, scan_clk, core_rst_n                  north  255.1, 254.9 and 188.6
   Supply              VDD, VSS                                        face   M9 straps over the whole die
   ==================  ==============================================  =====  ===================================

3.2 Lane pins
-------------

The lane's pins face the top's own logic and are not seen at the chip. They
are placed as in the following table, on M5, with spans in x from the lane
origin taken from the lane's LEF of run release_1_2.

.. table:: Pin map of sie_lane

   ==============  ==============================================  =====  ==================
   Group           Pins                                            Edge   Span (um)
   ==============  ==============================================  =====  ==================
   Receive         rx_clk, rx_rst_n, rx_valid, rx_data[127:0]      south  24.9 to 40.3
   Chains          scan_in[3:0], scan_out[3:0]                     south  0.8 to 43.4
   Core and top    core_clk, core_reset, code_*, ctl_*, dump_*,    north  0.5 to 57.1
                   stat_*, scan_mode, scan_en
   Supply          VDD, VSS                                        face   M6 straps
   ==============  ==============================================  =====  ==================

4 Routing and power
===================

4.1 Routing layers
------------------

The layers are used as in the following table. The top's LEF obstructs M1 to
M9 over the whole die, so no chip signal crosses the block, and its supply
pins are the M9 straps.

.. table:: Routing layers

   ========  ==========================================  ==============================================
   Layer     sie_lane                                    sie_top
   ========  ==========================================  ==============================================
   M1 to M6  signals (M1 within the cells), supply       signals, supply mesh
             straps, supply pins on M6
   M7        not used                                    signals, the only signal layer over the lanes,
                                                         supply straps
   M8, M9    not used                                    supply only, a mesh over the whole die, wide
                                                         straps over the macro tiers, supply pins on M9
   ========  ==========================================  ==============================================

4.2 Power feed
--------------

The top's grid is fed from bump pads over its M9 straps, as a bump grid above
the block would feed it. The feed is given in the following table. The
strap and bump figures are those of the final top grid, from which the
sign-off configuration's feed points are generated, and the powers are
those of run eco_signoff at each grade (the lane's those of release_1_2).

.. table:: Power feed

   ====================  ============================================================
   Figure                Value
   ====================  ============================================================
   Supply                0.7 V, one VDD and one VSS
   M9 straps             vertical, 1.6 um wide, in VDD and VSS pairs, 25 um pitch per
                         net, 21 per net
   Bump pitch            50 um in x and y for each net
   Pad                   16 um, fed at 5 points along the strap under it
   Bumps                 158 (88 VDD, 70 VSS)
   VDD bump centres      x = 9.36 + 50i (i = 0 to 10), y = 33 + 50j (j = 0 to 7)
   VSS bump centres      x = 56.16 + 50i (i = 0 to 9), y = 58 + 50j (j = 0 to 6)
   Memory current        9 mW per macro, 12.9 mA at 0.7 V, 154 mA for the twelve
   Lane power            14.6 mW (888 ps) and 14.8 mW (833 ps) on the workload
                         at TT
   Block power           292.1 mW (888 ps) and 296.4 mW (833 ps) on the workload at
                         TT, memories and lanes included
   ====================  ============================================================

Static IR drop is limited to 3% per rail, shared as 0.5% in a lane and 2.5%
at the top, because the drops of the two levels add. Each level is analysed
with ideal supplies at its own boundary (the lane at its M6 pins, the top at
the bump feed points), with every memory taken at 9 mW. The drops measured
in runs release_1_2 (lane) and eco_signoff (top) are given in the following
table, at each grade.

.. table:: Static IR drop

   ============  =====  ===============  ===============  =====================================
   Level         Share  VDD              VSS              Run
   ============  =====  ===============  ===============  =====================================
   sie_lane      0.5%   0.22% (1.5 mV)   0.24% (1.7 mV)   release_1_2, sie_lane (888 ps)
   sie_top       2.5%   1.32% (9.3 mV)   1.82% (12.8 mV)  eco_signoff, sie_top_eco (888 ps)
   Sum           3.0%   1.54%            2.06%            888 ps
   sie_lane      0.5%   0.23% (1.6 mV)   0.25% (1.7 mV)   release_1_2, sie_lane_1200 (833 ps)
   sie_top       2.5%   1.37% (9.6 mV)   1.85% (13.0 mV)  eco_signoff, sie_top_eco_1200 (833 ps)
   Sum           3.0%   1.60%            2.10%            833 ps
   ============  =====  ===============  ===============  =====================================

The worst VDD drop of the top is at a clock buffer near the store macros,
at (344.7, 309.7), and the worst VSS drop at the bank macro of lane 0, near
(27.4, 260.1). The drop from the package to the
bumps is the chip's and is not included. A chip bump map that differs from
the one above must be analysed again.

5 Clocks
========

5.1 Clock pins
--------------

The block takes the clocks below. The receive clocks, ``hclk`` and
``core_clk`` are asynchronous to each other, and every crossing is
synchronized inside the block.

.. table:: Clocks

   ============  ===========  ====================  =====================================
   Clock         Frequency    Pin                   Source at the chip
   ============  ===========  ====================  =====================================
   core_clk      1.2 GHz      north, x = 255.1      front-end PLL (1.125 GHz grade too)
   rx_clk{k}     491.52 MHz   south, under lane k   receive front-end group of lane k
   hclk          250 MHz      west, y = 314.9       SoC fabric
   scan_clk      100 MHz      north, x = 254.9      test controller, shift mode only
   ============  ===========  ====================  =====================================

5.2 Clock tree
--------------

The core tree runs from the north centre to the lanes' ``core_clk`` pins and
the top's registers. An arrival is taken midway between the early and the
late arrival from the clock pin, and the skew of a domain is taken over its
registers outside the scheduled memories. The figures of the final layouts,
timed flat, are given in the following table, in functional mode but for
the scan_clk row.

.. table:: Clock tree, ECO layout (ps)

   ==================================  =====  =====  =====  ============
   Figure                              SS     TT     FF     Limit
   ==================================  =====  =====  =====  ============
   Largest core_clk insertion delay    452.9  354.8  303.4  595 at SS
   core_clk skew                       36.7   30.0   28.3   100
   rx_clk skew, worst lane             14.3   12.5   12.1   100
   hclk skew                           5.7    5.7    6.0    100
   scan_clk skew, shift mode           39.8   31.3   28.7   100
   ==================================  =====  =====  =====  ============

The arrivals do not depend on the period, so the table serves both grades.

5.3 Clock schedule
------------------

The twelve memories are clocked early on purpose. This pays the hold of
every macro input with the tree instead of buffers and gives the bank read
path its time (the specification, section 8.3). These are the only offsets,
and every other register, the stream's included, is on the common tree. The
tree is built with the memories 75 ps early against the top's registers at
SS, and the offset scales with the cells at the other corners. The TT and FF
plans are 0.77 and 0.66 of the SS plan, the ratios measured on the release
1.0 tree. The plan and the offsets measured against the mean arrival of the
other ``core_clk`` registers are given in the following table. Each memory
must lie within 15 ps of the plan for its own corner, and the paths from a
memory are closed as if it arrived at the plan less 15 ps.

.. table:: Memory clock offsets, ECO layout (ps, early)

   ===================================  ============  ============  ============
   Sinks                                SS            TT            FF
   ===================================  ============  ============  ============
   clk of the 8 bank macros, plan       80            62            53
   clk of the 4 store macros, plan      80            62            53
   all 12 macros, range                 71.7 to 84.5  54.7 to 65.6  45.5 to 55.6
   largest distance from the plan       8.3           7.3           7.5
   ===================================  ============  ============  ============

5.4 Flat timing
---------------

Both levels were timed together with extracted parasitics and the
constraints of section 5.5, at each grade's period. The worst slacks are
given in the following table. The total negative slack is 0 in every case.
Hold and shift mode do not depend on the core period.

.. table:: Worst slack across the hierarchy, ECO layout (ps)

   =========================  =======  =======  =======
   Check                      SS       TT       FF
   =========================  =======  =======  =======
   func, setup, 888 ps        72.5     188.7    245.5
   func, setup, 833 ps        17.5     133.7    190.5
   func, hold                 27.2     15.8     5.8
   shift, setup               6,934.2  7,213.0  7,368.0
   shift, hold                27.2     15.8     8.4
   =========================  =======  =======  =======

5.5 Port timing
---------------

The budgets of the specification are given in the following table. Those on
``core_clk`` and ``hclk`` count from the mean clock arrival at the block's
port registers, and the receive budgets count from the ``rx_clk{k}`` pin.
The timing views take a BUFx2 driver on every input (BUFx4 on the clocks)
and a 4 fF load on every output.

.. table:: Port budgets, functional mode (ps)

   ===================  ====================================  ==========  ===================  =====  =====
   Interface            Pins                                  Clock       Counted from         Max    Min
   ===================  ====================================  ==========  ===================  =====  =====
   Stream outputs       coef_valid, coef_last, coef_data      core_clk    mean arrival         400    -50
   Stream input         coef_ready                            core_clk    mean arrival         400    -50
   Timing unit          slot_strobe                           core_clk    mean arrival         350    -50
   AHB-Lite             cfg_h* inputs and outputs             hclk        mean arrival         1,800  -50
   Receive lane k       rx_data{k}, rx_valid{k}               rx_clk{k}   rx_clk{k} pin edge   1,000  0
   Chains, idle         scan_in, scan_out                     core_clk    mean arrival         400    0
   ===================  ====================================  ==========  ===================  =====  =====

The canceller, the timing unit and the fabric are blocks of the same die on
balanced trees. The minimum of -50 ps on their ports covers a difference of
up to 50 ps between their clock and the block's mean arrival.

5.6 core_clk contract
---------------------

The stream's registers are on the common tree, so the stream is timed
against the mean ``core_clk`` arrival at the port registers. That arrival,
and the latest and earliest time at which a stream output changes, are given
in the following table at each corner. All times count from the rising edge
at the block's ``core_clk`` pin.

.. table:: core_clk at the stream port, ECO layout (ps from the core_clk pin edge)

   ======  ============  ================  =====================  =====================
   Corner  Mean arrival  Canceller window  Latest output          Earliest output
   ======  ============  ================  =====================  =====================
   SS      409.7         359.7 to 459.7    780.7 (coef_data[38])  583.0 (coef_last)
   TT      321.1         271.1 to 371.1    578.0 (coef_data[38])  439.7 (coef_last)
   FF      273.9         223.9 to 323.9    467.9 (coef_data[38])  360.6 (coef_last)
   ======  ============  ================  =====================  =====================

These times do not depend on the period, so the table holds for both grades.
At SS the latest output follows the mean arrival by 371.0 ps, which leaves
32.0 ps of the stream's budget at 833 ps (833 less 400 and the 30 ps of
setup uncertainty) and 87.0 ps at 888 ps.

The chip must clock the canceller's capturing registers, and the register
that drives ``coef_ready``, within 50 ps of the mean arrival at every corner,
that is inside the window of the table, counted from the same edge at the
block's ``core_clk`` pin. The path from the ``coef_*`` pins to those
registers, setup included, must then fit in the 400 ps budget less any lead
of the canceller's clock over the mean arrival. Hold at the canceller is met
when the wire from the pins covers the hold time of its registers, because
the earliest output follows the mean arrival by 173.3, 118.6 and 86.7 ps at
SS, TT and FF, more than the 50 ps of the window. The project's own flat
check, which times this hold against the register nearest the mean arrival
of the whole hierarchy, meets it at FF (section 5.4). The top's Liberty views
carry these arcs at each corner for chip timing.

5.7 Receive buses
-----------------

Each receive bus comes with its own forwarded ``rx_clk{k}``, and both its
budgets count from the rising edge at the ``rx_clk{k}`` pin. The bus may
change from that edge (minimum input delay 0) and must be stable at the pins
1,000 ps after it. Hold is met inside the block, and flat timing meets it on
every receive input at FF. The chip must route each ``rx_clk{k}`` with its
bus as one group.

6 Resets
========

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer in its domain, so it can be driven from any
source. The minimum lengths hold with the clocks running, and no port
accepts a transfer while the logic behind it is in reset. They are given in
the following table (the specification, section 7).

.. table:: Resets

   ==============  ===================  ==========================  ========================================
   Reset           Minimum length       Logic released              Alone, it clears
   ==============  ===================  ==========================  ========================================
   core_rst_n      16 core_clk cycles   3 core_clk edges after      the top's core side, every lane and the
                                        the rising edge             core side of the configuration crossing
   rx_rst_n{k}     4 rx_clk{k} cycles   first sample at the 6th or  lane k, which takes part again from the
                                        7th rx_clk{k} edge after    next slot restart
                                        the rising edge
   hresetn         4 hclk cycles        2 hclk edges after the      the AHB registers and the hclk side of
                                        rising edge                 the configuration crossing
   ==============  ===================  ==========================  ========================================

The core reset's length covers three ``hclk`` cycles, the slowest clock that
it reaches through a synchronizer, with margin. AHB registers keep their
values through a core reset and are sent again after it.

7 Test
======

In shift mode ``scan_mode`` and ``scan_en`` are 1 and the reset synchronizers
are bypassed. ``scan_clk`` enters one mux at the core clock root of the top,
so it reaches every register through the balanced core tree, the lanes'
``core_clk`` pins included, and each receive and ``hclk`` root takes that
clock too. ``scan_mode`` must be held low in functional operation. The shift
mode is timed at 100 MHz with 2,000 ps for the tester on every input and
output, counted from the ``scan_clk`` mean arrival. Capture is not a
signed-off mode.

The block has 34 chains, and chain c enters at ``scan_in[c]`` and leaves at
``scan_out[c]``. Every scan flop passes its inverted output to the next, so
a chain of odd length returns its input inverted. The lengths are given in
the following table, traced through the final DEFs of run release_1_2, and
each chain was shifted through by the scan shift simulation of ``make
signoff`` in that run (4 chains of the lane and 34 of the top, each with
its length and polarity). The ECO layout keeps these chains: its 16 added
registers in the solver are not on a chain, and the scan shift simulation
of the ECO netlist passes through all 34 chains.

.. table:: Scan chains

   ===============  ==============  =====  ========
   Chains           Edge            Flops  Output
   ===============  ==============  =====  ========
   4k and 4k+2      south, lane k   3,895  inverted
   4k+1 and 4k+3    south, lane k   3,896  true
   32               west            7,107  inverted
   33               west            7,108  true
   ===============  ==============  =====  ========

Every chain starts and ends on a ``core_clk`` register and ends on no
synchronizer's first stage. The reset synchronizers and the registers that
distribute the core reset have no scan (2 per lane and 16 in the top).

8 Limits of the design
======================

The block relies on the chip for the conditions below (the specification,
sections 5 and 9). A condition that is broken does not stop the block, but
costs estimation periods.

.. table:: Limits and what integration must ensure

   ==================  ============================================  ============================================
   Case                Limit of the design                           Integration must ensure
   ==================  ============================================  ============================================
   Slot strobe         chip 0 kept within one sample of N0 + k x     strobes exactly one slot (SLOTLEN samples,
                       SLOTLEN, else the lane realigns, REALIGNS     4 or more) apart, from the receive groups'
                       counts one and its bank is left out of that   reference
                       period
   Lane lag            a lane that has not started a window 160      receive groups on one reference, and no
                       core_clk cycles (70 samples) after the first  rx_clk{k} stopped while its lane takes part
                       lane is taken out until the next restart,
                       its STATUS lag bit is set and LAGS counts
   rx_valid gap        none, a gap takes the lane out until the      rx_valid{k} held high through every slot
                       next restart and sets its STATUS gap bit
   Coefficient stream  a frame is kept ahead at a ready duty above   the canceller accepts beats at that average
                       2,048 / ((M - 1) x sweep cycles), 50% at      rate, or its beats carry the next period's
                       M = 2 and S = 5                               values and STATUS.overtake is set
   Neighbour clocks    budgets from the mean arrival, minimum        canceller, timing unit and fabric clocked
                       -50 ps                                        within 50 ps of the mean (section 5.6)
   Test                shift mode only                               scan_mode low in functional operation
   ==================  ============================================  ============================================

A lane that is taken out has its coefficients left as they are for the
period in progress, and for the next one if that starts before the lane
takes part again, and STALE names it. The stream's duty bound comes from the
design review table (Meaux-SIE design review table), finding DR-2.

9 Estimates
===========

The kit gives the fakeram7_256x256 memory one typical Liberty view, which
the constraints derate by 10% early and late at every corner, twice the 5%
of the cells. The following figures rest on it and are estimates:

- setup and hold of every path into and out of the twelve memories,
  including the bank read path and the macro input hold that the schedule
  pays (sections 5.3 and 5.4)
- the memory power, taken at 9 mW per macro, and with it every IR drop of
  the top (section 4.2)
- every arc of the top's Liberty views whose path passes through a memory

The memories are empty cells in the top's GDS, so their layout must be merged
at the chip.

10 Hand-off views
=================

``make handoff`` builds the views of both levels from their final layouts
and copies them into ``build/sie_lane/handoff/`` and
``build/sie_top/handoff/``. The views are listed in the following table.
The chip needs the top's views only, and the lane's serve a rebuild of the
top.

.. table:: Hand-off views of each level (NAME is sie_lane or sie_top)

   ============  ======================================  ==================================================
   View          File                                    Content
   ============  ======================================  ==================================================
   Layout        final.gds                               the top includes the lane layout, memories empty
   Abstract      NAME.lef                                outline, pins, obstructions (lane M1 to M6, top
                                                         M1 to M9)
   Timing        NAME_SS.lib, NAME_TT.lib, NAME_FF.lib   Liberty of the final layout at each corner
   Netlist       final.v                                 final netlist with scan and repair cells
   Parasitics    NAME.spef                               one extraction, which serves every corner
   Constraints   NAME.func.sdc, NAME.shift.sdc           both modes at 1.125 GHz (888 ps), with the port
                                                         budgets resolved against the layout's clock tree
   Constraints   NAME_1200.func.sdc,                     both modes at 1.2 GHz (833 ps), resolved alike
                 NAME_1200.shift.sdc
   ============  ======================================  ==================================================
