.. ============================================================================
.. interface.rst
.. Ports, registers and protocols of Meaux-SIE
.. ============================================================================

=========================
Meaux-SIE interface
=========================

1 Top-level ports
=================

The block ``sie_top`` has the ports below. Lane ``k`` (0 to 7) has its own
receive group, and lane 0 is at the west end of the south edge. Every input
is captured by a register next to its pin, and every output is driven by a
register with no logic after it.

.. table:: Ports of sie_top

   ==================  =====  ======  ==========  ==========================================
   Port                Dir    Width   Clock       Function
   ==================  =====  ======  ==========  ==========================================
   core_clk            in     1       .           core clock, 1.125 or 1.2 GHz
   core_rst_n          in     1       async       core reset, active low
   rx_clk{k}           in     1       .           receive clock of lane k, 491.52 MHz
   rx_rst_n{k}         in     1       async       receive reset of lane k, active low
   rx_data{k}          in     128     rx_clk{k}   four antennas of 16-bit I/Q (table 2)
   rx_valid{k}         in     1       rx_clk{k}   rx_data{k} holds a sample
   slot_strobe         in     1       core_clk    slot start from the timing unit
   coef_valid          out    1       core_clk    stream beat valid
   coef_last           out    1       core_clk    last beat of a frame
   coef_data           out    128     core_clk    four coefficients (table 5)
   coef_ready          in     1       core_clk    canceller accepts a beat
   hclk                in     1       .           configuration clock, 250 MHz
   hresetn             in     1       async       configuration reset, active low
   cfg_hsel            in     1       hclk        AHB-Lite select
   cfg_haddr           in     12      hclk        byte address
   cfg_htrans          in     2       hclk        transfer type
   cfg_hwrite          in     1       hclk        write
   cfg_hsize           in     3       hclk        size, only 3'b010 is valid
   cfg_hburst          in     3       hclk        burst, not used
   cfg_hprot           in     4       hclk        protection, not used
   cfg_hwdata          in     32      hclk        write data
   cfg_hready          in     1       hclk        previous transfer ended
   cfg_hreadyout       out    1       hclk        this slave is ready
   cfg_hrdata          out    32      hclk        read data
   cfg_hresp           out    1       hclk        1 = ERROR
   scan_clk            in     1       .           shift clock, 100 MHz
   scan_mode           in     1       static      test mode
   scan_en             in     1       scan_clk    shift enable
   scan_in             in     34      scan_clk    chain inputs
   scan_out            out    34      scan_clk    chain outputs
   ==================  =====  ======  ==========  ==========================================

Antenna ``a`` of a receive bus uses the bit fields below. A value of
-32,768 is taken as -32,767 at the input register.

.. table:: Receive bus fields

   ===========  =========================
   Field        Bits
   ===========  =========================
   I of a       ``[32a+31 : 32a+16]``
   Q of a       ``[32a+15 : 32a]``
   ===========  =========================

1.1 Receive bus
---------------

A sample is taken at each rising edge of ``rx_clk{k}`` on which
``rx_valid{k}`` is high. Samples are counted, not cycles: a cycle with
``rx_valid`` low carries no sample and delays the chip numbering of every
later sample. The front end is expected to keep ``rx_valid`` high during a
slot. A gap after the first sample since the lane's reset sets the lane's
gap bit in STATUS once per gap, and takes a lane that is taking part out of
the slot until the next slot strobe (the specification, section 5.2). Nothing
is taken while the lane is in reset.

1.2 Slot strobe
---------------

``slot_strobe`` is sampled on ``core_clk``. Each rising edge of the sampled
signal is one strobe, so a level held high counts once. A strobe starts the
slot restart described in the specification, section 5. The first strobe
taken after a core reset is a rising edge of the sampled signal at the
fourth ``core_clk`` edge after ``core_rst_n`` rises or later, and a level
that is high when the reset ends is no strobe.

1.3 Coefficient stream
----------------------

The stream is an AXI-style valid/ready interface. A beat moves on a rising
edge of ``core_clk`` at which ``coef_valid`` and ``coef_ready`` are both
high. Once ``coef_valid`` is high, it and the beat stay unchanged until the
beat moves. ``coef_ready`` may be low for any number of cycles and may depend
on ``coef_valid``. One frame of 2,048 beats is sent for each completed
estimation period, in the order of table 4, and ``coef_last`` marks its last
beat.

.. table:: Beat order within a frame (outermost first)

   =====  ================  =========================================
   Level  Index             Range
   =====  ================  =========================================
   1      stream s          0 to 31 (antenna s[4:3], tap s[2:0])
   2      lane l            0 to 7
   3      octet o           0 to 3 (tx 8o to 8o+7)
   4      half h            0 to 1 (tx 8o+4h to 8o+4h+3)
   =====  ================  =========================================

.. table:: Beat fields, for j from 0 to 3, tx = 8o + 4h + j

   ================  ================================
   Field             Bits
   ================  ================================
   I of coefficient  ``[32j+31 : 32j+16]``
   Q of coefficient  ``[32j+15 : 32j]``
   ================  ================================

A beat carries what the coefficient store holds when its word is read. The
stream reads the store up to two words (four beats) ahead of the beat that
it offers. With ``coef_ready`` high it offers a beat every cycle, and pauses
only while the solver holds the store macro that it reads. If the solver
rewrites a word of the next period before the frame has read it, the beat
carries the new value and STATUS.overtake is set. A frame that becomes due
while another is being sent starts right after it. Frames are never
interleaved, and a due frame is sent once even if several periods end
before it starts (the count of such merged frames is not kept).

1.4 AHB-Lite configuration port
-------------------------------

The port is an AHB-Lite slave. Only word transfers (``cfg_hsize`` =
3'b010, aligned) are supported. A transfer is taken in its address phase when
``cfg_hsel``, ``cfg_hready`` and ``cfg_htrans[1]`` are high. A write updates
the register at the end of its data phase, with no wait state. A read of ID,
CTRL, PERIOD, SEED, SCALE or STATUS returns the register in its data phase
with no wait state. A read of LIVE or a later register fetches the value from
the core side through a request and acknowledge handshake, and holds
``cfg_hreadyout`` low until it returns, for at most 12 ``hclk`` cycles. An access with another size, to an
unaligned address or to an address not listed in section 3 gets the
two-cycle ERROR response and changes nothing. ``cfg_hburst`` and
``cfg_hprot`` are ignored. ``cfg_hrdata`` is 0 in every cycle but the last
cycle of a read. A read right after a write to the same register returns the
new value. A write to a read-only register gets OKAY and is ignored. While ``hresetn`` holds the port in reset,
``cfg_hreadyout`` is high, ``cfg_hresp`` is OKAY, and no transfer is taken.

2 Lane partition ports
======================

``sie_lane`` is hardened once and placed eight times without parameter
overrides. Every lane port is driven or captured by a register next to it,
and the top does the same on its side, so each crossing of the lane boundary
is one register-to-register path on ``core_clk``. The lane keeps 35% of the
period on its side of each such path.

.. table:: Ports of sie_lane

   ===================  =====  =====  ========  ==============================================
   Port                 Dir    Width  Clock     Function
   ===================  =====  =====  ========  ==============================================
   core_clk             in     1      .         core clock (scan_clk arrives here in shift mode)
   rx_clk               in     1      .         receive clock
   rx_rst_n             in     1      async     raw receive reset, active low
   core_reset           in     1      core_clk  registered core reset, active high
   rx_data              in     128    rx_clk    receive bus, straight from the top pins
   rx_valid             in     1      rx_clk    receive bus valid
   code_toggle          in     1      core_clk  flips when a new descriptor is presented
   code_pn              in     15     core_clk  PN register at sample 0 of the window
   code_stream          in     5      core_clk  first stream of the window's group
   code_count           in     3      core_clk  streams in the group, 1 to S
   code_first           in     1      core_clk  the window's updates start a period
   code_last            in     1      core_clk  the window's updates end a period
   code_guard           in     1      core_clk  guard window, not folded
   code_verdict_valid   in     1      core_clk  a verdict on the pending window is carried
   code_verdict_keep    in     1      core_clk  the verdict: 1 keep, 0 discard
   ctl_enable           in     1      core_clk  the lane takes part from the next restart
   ctl_restart          in     1      core_clk  one-cycle slot restart pulse
   ctl_slot_length      in     20     core_clk  slot length L in samples (SLOTLEN)
   ctl_leave            in     1      core_clk  one-cycle pulse: the top took the lane out for lag
   dump_valid           out    1      core_clk  an update is offered
   dump_ready           in     1      core_clk  the bank takes the update (table 8)
   dump_addr            out    10     core_clk  {stream, tx}
   dump_data            out    48     core_clk  I in [47:24], Q in [23:0], two's complement
   dump_first           out    1      core_clk  the update writes its accumulator
   dump_last            out    1      core_clk  the update makes its accumulator final
   stat_chip0           out    32     core_clk  sample count of chip 0 of the current slot
   stat_overflow        out    1      core_clk  sticky: the receive FIFO was full at a write
   stat_gap             out    1      core_clk  one-cycle pulse per gap in rx_valid (lane live)
   stat_realign         out    1      core_clk  one-cycle pulse per realignment of chip 0
   stat_window          out    1      core_clk  flips at the start of every window
   stat_live            out    1      core_clk  the lane is out of reset in both domains
   scan_mode            in     1      static    test mode
   scan_en              in     1      core_clk  shift enable
   scan_in              in     4      core_clk  chain inputs
   scan_out             out    4      core_clk  chain outputs
   ===================  =====  =====  ========  ==============================================

2.1 Code broadcast
------------------

The top changes every ``code_`` field and flips ``code_toggle`` in the same
cycle. The lane compares the registered toggle with the last value it took,
and on a difference copies the fields into its next-window register. A
descriptor presented while another waits in that register replaces it; the
top never does this in normal operation, because it sends descriptor w + 1
only after every participating lane has started window w.

``code_verdict_valid`` and ``code_verdict_keep`` apply to the lane's pending
window (the last window it has folded and not yet dumped or dropped) as soon
as the descriptor is taken. A verdict with no pending window is ignored.

2.2 Dump port
-------------

The top drives ``dump_ready`` from a register and never holds it high in two
consecutive cycles. An update moves at a rising edge at which ``dump_valid``
and ``dump_ready`` are both high. The lane registers ``dump_ready`` and
changes its outputs on the following edge, so the offered update stays on
the port for the cycle after it moved, while ``dump_ready`` is low. Once
``dump_valid`` is high it stays high, with the same update, until the update
moves.

.. table:: Dump handshake, edge by edge

   ====  ===========  ==========  ===============================================
   Edge  dump_valid   dump_ready  Event
   ====  ===========  ==========  ===============================================
   E0    1            1           update A moves, the top registers it
   E1    1 (A)        0           the lane sees the move, loads update B
   E2    1 (B)        1           update B moves
   ====  ===========  ==========  ===============================================

2.3 Status
----------

``stat_window`` flips at the first sample of every window of the lane's
slot after the guard window, and for the guard window exactly two edges after
the lane registers ``ctl_restart``. ``stat_chip0`` holds, from the chip 0
sample of a slot until the next, the count of that sample among all samples
that the lane's core side took since its last reset, counted from 0 (the
specification, section 5.1). ``stat_overflow`` is cleared only by a reset of
the lane. ``stat_gap`` is high for one cycle for each gap in ``rx_valid``
seen while the lane is live, and ``stat_realign`` for one cycle when a
restart realigns chip 0. ``stat_live`` is high when neither side of the lane
is in reset.

A lane leaves the slot at once on a gap and on ``ctl_leave``, and takes part
again from the next restart with a new chip 0. The top ignores ``stat_window``
flips that reach it within five edges of issuing a restart, since these
belong to the cut window. Both figures depend on the boundary registers at
each end, and a change to either side's pipeline must keep them.

3 Registers
===========

The registers are 32 bits wide at word addresses. Bits not listed read as 0
and are ignored on write. Control registers live in the ``hclk`` domain and
reach the core through the configuration crossing, which sends the whole
control set again whenever the previous transfer has been acknowledged. A
written value reaches the core side within 24 ``hclk`` cycles. A core-side
value read through the handshake is taken in one core cycle during the read.
STATUS lives in the ``hclk`` domain. The lanes' overflow flags set their bits
while the synchronized flag is high. Each gap of a lane, each lag take-out
and each overtake event of the core side flips a toggle on the core side,
which sets its STATUS bit once through a synchronizer.

.. table:: Register map

   =======  ===========  ====  ==========  =============================================
   Address  Name         Kind  Reset       Content
   =======  ===========  ====  ==========  =============================================
   0x000    ID           RO    0x53494501  block identifier and version
   0x004    CTRL         RW    0x0000FF00  [0] run, [15:8] lane enable mask
   0x008    PERIOD       RW    0x00000001  [2:0] log2 of M, sweeps in a period (1 to 7)
   0x00C    SEED         RW    0x00007FFF  [14:0] PN register at chip 0 of a slot
   0x010    SCALE        RW    0x00080100  [15:0] gain, [20:16] shift, [26:24] mu
   0x014    SLOTLEN      RW    0x0003C000  [19:0] slot length L in samples, 4 or more
   0x020    STATUS       W1C   0x00000000  [7:0] overflow, [15:8] gap, [16] overtake,
                                           [31:24] lag
   0x024    LIVE         RO    0x00000000  [7:0] lanes live, [15:8] lanes taking part
   0x028    STALE        RO    0x00000000  [7:0] lanes left out of the period whose
                                           frame became due last
   0x02C    OVERWRITE    RO    0x00000000  accumulators overwritten before the solver read them
   0x030    SWEEPS       RO    0x00000000  sweeps completed
   0x034    FRAMES       RO    0x00000000  frames sent
   0x038    SLOTS        RO    0x00000000  slot restarts taken
   0x03C    DISCARDS     RO    0x00000000  restarts that cut a window, one each, also
                                           when some lanes had started the next window
   0x040    CHIP0_0      RO    0x00000000  stat_chip0 of lane 0
   ...      ...          ...   ...         ...
   0x05C    CHIP0_7      RO    0x00000000  stat_chip0 of lane 7
   0x060    REALIGNS     RO    0x00000000  realignments of chip 0, all lanes
   0x064    LAGS         RO    0x00000000  lanes taken out for lag
   =======  ===========  ====  ==========  =============================================

A PERIOD value of 0 is taken as 1, and a SEED value of 0 as 1; both read
back as written. A clear of OVERWRITE is queued ahead of later status reads,
so a read after the write returns the cleared count. While the core is in
reset a core-side read returns 0. CHIP0_k is held while lane k does not take
part, and is 0 after the lane's reset. The counters are 32 bits, wrap, and
are cleared by a core reset; a write of any value to OVERWRITE clears it.
STATUS bits are set by the core side and cleared by writing 1; a bit set
again in the cycle it is cleared stays set.

3.1 When a written value takes effect
-------------------------------------

.. table:: Effect of configuration written while running

   ============================  ==============================================
   Field                         Taken by the core at
   ============================  ==============================================
   CTRL.run, CTRL lane enable    every slot restart
   SEED                          every slot restart
   PERIOD                        the first descriptor of every period, and
                                 again when a restart reissues it
   SCALE                         the first final group of every period
   SLOTLEN                       at once: each lane compares its count with L
                                 as it stands when the count reaches it, and a
                                 lane whose count is already past the new
                                 L - 1 ends the slot at the next sample that
                                 it pops
   ============================  ==============================================

A field changed between these points has no effect until the next one, so a
period and a frame are each computed with one setting throughout.

4 Where requests meet
=====================

The outcome wherever two requests meet on one resource is given below.

.. table:: Ordering rules

   ===========================================  ================================================
   Case                                          Outcome
   ===========================================  ================================================
   Update and update, same bank word (DR-1)     the later update takes the in-flight write
                                                word as its operand and held word, any slot
   Solver read and update on one bank (DR-13)   the update first; the solver reads only a bank
                                                with no update in flight and none taken that cycle
   Solver and stream, one coefficient word       the solver first; the beat carries what the
   (DR-2, DR-15)                                 store holds when read, STATUS.overtake set if new
   Solver read of a coefficient word and its     each word is read and written once per period
   write (DR-15)                                 by the solver, two bank words gathered first
   Slot strobe at a window end (DR-5)            one verdict per window index for all lanes.
                                                 The window is kept if the last participating
                                                 lane started the next window two or more
                                                 edges before the edge that samples the
                                                 strobe, and discarded otherwise
   Strobe in mid-window                          the window is discarded and its group repeated
   Strobe during a guard window                  the guard window restarts, nothing is discarded
   Two strobes in a row                          each is a restart; the second ends the first's
                                                 guard window
   AHB write and status set in one cycle         the status bit stays set
   Lane reset during its dump                    the rest of the dump is lost and the lane's
                                                 bank is left out of that period
   Configuration written while running           table 10
   Two frames due                                sent one after the other, never interleaved
   ===========================================  ================================================
