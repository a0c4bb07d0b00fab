// =============================================================================
// tb_lane.sv
// Self-checking lane testbench against the fold and transform formulas
// =============================================================================

module tb_lane;

  timeunit 1ps;
  timeprecision 1ps;

  import sie_pkg::*;

  localparam int S            = STREAMS;
  localparam int G            = GROUPS;
  localparam int CORE_HALF    = 444;
  localparam int RX_HALF      = 1017;
  localparam int PN_LENGTH    = WINDOW_SAMPLES * 64;
  localparam logic [PN_W-1:0] SEED = 15'h4A3D;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  int   core_half = CORE_HALF;

  initial begin
    #313;
    forever #(RX_HALF) rx_clk = ~rx_clk;
  end

  always #(core_half) core_clk = ~core_clk;

  logic                      rx_rst_n;
  logic                      core_reset;
  logic [RX_W-1:0]           rx_data;
  logic                      rx_valid;
  logic                      code_toggle;
  logic [PN_W-1:0]           code_pn;
  logic [STREAM_W-1:0]       code_stream;
  logic [COUNT_W-1:0]        code_count;
  logic                      code_first;
  logic                      code_last;
  logic                      code_guard;
  logic                      code_verdict_valid;
  logic                      code_verdict_keep;
  logic                      ctl_enable;
  logic                      ctl_restart;
  logic [SLOT_W-1:0]         ctl_slot_length;
  logic                      ctl_leave;
  logic                      dump_valid;
  logic                      dump_ready;
  logic [DUMP_ADDR_W-1:0]    dump_addr;
  logic [DUMP_DATA_W-1:0]    dump_data;
  logic                      dump_first;
  logic                      dump_last;
  logic [SAMPLE_COUNT_W-1:0] stat_chip0;
  logic                      stat_overflow;
  logic                      stat_gap;
  logic                      stat_realign;
  logic                      stat_window;
  logic                      stat_live;
  logic                      scan_mode;
  logic                      scan_en;
  logic [LANE_CHAINS-1:0]    scan_in;
  logic [LANE_CHAINS-1:0]    scan_out;

  sie_lane dut (.*);

  // ===========================================================================
  // Reference data
  // ===========================================================================

  bit              pn_chip  [PN_LENGTH];
  logic [PN_W-1:0] pn_state [PN_LENGTH];

  initial begin
    logic [PN_W-1:0] state;
    state = SEED;
    for (int n = 0; n < PN_LENGTH; n++) begin
      pn_state[n] = state;
      pn_chip[n]  = state[PN_W-1];
      state       = {state[PN_W-2:0], state[PN_W-1] ^ state[PN_W-2]};
    end
  end

  function automatic int walsh(int t, int k);
    return ($countones(t & k) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic int clamp(logic signed [SAMPLE_W-1:0] value);
    return (value == -32768) ? -32767 : int'(value);
  endfunction

  function automatic int group_count(int group, int sent);
    int count;
    count = (sent > S) ? S : sent;
    if (group * S + count > LANE_STREAMS) begin
      count = LANE_STREAMS - group * S;
    end
    return count;
  endfunction

  // ===========================================================================
  // Samples taken by the lane
  // ===========================================================================

  // Logged at the FIFO write, raw, so that the clamp is checked as well
  logic [RX_W-1:0] taken [$];

  always @(posedge dut.rx_clock) begin
    if (dut.rx_hold) begin
      taken.delete();
    end else if (dut.u_rx_fifo.write) begin
      taken.push_back(dut.u_rx_capture.data_q);
    end
  end

  // ===========================================================================
  // Receive driver
  // ===========================================================================

  typedef enum int {DATA_RANDOM, DATA_PILOT, DATA_FULL_SCALE} data_kind_t;

  bit         rx_on       = 1'b0;
  bit         gap_request = 1'b0;
  int         c0          = 0;
  bit         c0_known    = 1'b0;
  data_kind_t window_kind [int];
  int         window_tx   [int];
  int         pattern_stream = 9;
  int         pilot_amplitude = 1000;

  function automatic logic [RX_W-1:0] make_sample(int index);
    logic [RX_W-1:0] sample;
    int              n;
    int              window;
    int              antenna;
    int              tap;
    int              value;
    for (int field = 0; field < RX_W / SAMPLE_W; field++) begin
      sample[field*SAMPLE_W +: SAMPLE_W] = ($urandom_range(15) == 0) ? 16'h8000 : 16'($urandom);
    end
    if (!c0_known || index < c0) begin
      return sample;
    end
    n       = index - c0;
    window  = n / WINDOW_SAMPLES;
    antenna = pattern_stream / TAPS;
    tap     = pattern_stream % TAPS;
    if (!window_kind.exists(window) || n < tap) begin
      return sample;
    end
    case (window_kind[window])
      DATA_PILOT: begin
        sample = '0;
        value  = pilot_amplitude * walsh(window_tx[window], (n - tap) % CHIPS);
        if (pn_chip[n - tap]) begin
          value = -value;
        end
        sample[32*antenna+16 +: 16] = 16'(value);
        sample[32*antenna    +: 16] = 16'(-value / 2);
      end
      DATA_FULL_SCALE: begin
        value = pn_chip[n - tap] ? -32768 : 32767;
        sample[32*antenna+16 +: 16] = 16'(value);
        sample[32*antenna    +: 16] = 16'(value);
      end
      default: begin
      end
    endcase
    return sample;
  endfunction

  initial begin
    rx_valid = 1'b0;
    rx_data  = '0;
    forever begin
      @(posedge rx_clk);
      #1;
      rx_valid = rx_on & ~gap_request;
      gap_request = 1'b0;
      rx_data = make_sample(taken.size() + int'(dut.u_rx_capture.valid_q));
    end
  end

  // ===========================================================================
  // Code broadcast, as the top would drive it
  // ===========================================================================

  typedef struct {
    logic [DUMP_ADDR_W-1:0] addr;
    int                     value_i;
    int                     value_q;
    bit                     first;
    bit                     last;
    int                     window;
  } update_t;

  update_t expected [$];

  int  window_index    = -1;
  bit  slot_on         = 1'b0;
  int  group_plan [int];
  int  count_plan [int];
  bit  keep_plan  [int];
  bit  first_plan [int];
  bit  last_plan  [int];
  bit  restart_request = 1'b0;
  bit  restart_at_flip = 1'b0;
  bit  restart_flip_verdict = 1'b1;
  int  restart_cycle   = -100;
  int  cycle           = 0;
  bit  last_window     = 1'b0;
  int  errors          = 0;
  int  checked         = 0;
  int  kept_windows    = 0;

  int  pattern_checks  = 0;
  bit  resetting       = 1'b0;

  // Chip 0 grid of the slot, kept by the lane's own pop count
  int  slot_length       = 1100;
  int  popped            = 0;
  bit  grid_known        = 1'b0;
  int  grid_base         = 0;
  bit  joined            = 1'b0;
  bit  realign_expected  = 1'b0;
  int  realigns_expected = 0;
  int  kept_offsets [int];
  int  realigned_offsets [int];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Expected updates of a kept window, straight from the formulas
  task automatic push_expected(int window);
    int group;
    int count;
    int bins_i [CHIPS];
    int bins_q [CHIPS];
    // A reset under way loses the window with the rest of the dump
    if (resetting) begin
      return;
    end
    if (taken.size() < c0 + WINDOW_SAMPLES * (window + 1)) begin
      fail($sformatf("window %0d kept before its samples were taken (c0 %0d, %0d taken)", window, c0, taken.size()));
      return;
    end
    group = group_plan[window];
    count = group_count(group, count_plan[window]);
    kept_windows++;
    for (int slot = 0; slot < count; slot++) begin
      int stream;
      int antenna;
      int tap;
      stream  = group * S + slot;
      antenna = stream / TAPS;
      tap     = stream % TAPS;
      for (int k = 0; k < CHIPS; k++) begin
        bins_i[k] = 0;
        bins_q[k] = 0;
      end
      for (int i = 0; i < WINDOW_SAMPLES; i++) begin
        int              n;
        int              k;
        int              sign;
        logic [RX_W-1:0] sample;
        n      = WINDOW_SAMPLES * window + i;
        k      = (i - tap + CHIPS) % CHIPS;
        sign   = pn_chip[n - tap] ? -1 : 1;
        sample = taken[c0 + n];
        bins_i[k] += sign * clamp(sample[32*antenna+16 +: 16]);
        bins_q[k] += sign * clamp(sample[32*antenna    +: 16]);
      end
      for (int t = 0; t < CHIPS; t++) begin
        update_t update;
        update.addr    = {STREAM_W'(stream), TX_W'(t)};
        update.value_i = 0;
        update.value_q = 0;
        for (int k = 0; k < CHIPS; k++) begin
          update.value_i += walsh(t, k) * bins_i[k];
          update.value_q += walsh(t, k) * bins_q[k];
        end
        update.first  = first_plan[window];
        update.last   = last_plan[window];
        update.window = window;
        expected.push_back(update);
      end
    end
  endtask

  // Known results of the pattern windows, independent of the reference model
  task automatic check_pattern(int window, int tx, int value_i);
    int want;
    if (window_kind[window] == DATA_PILOT) begin
      want = (tx == window_tx[window]) ? pilot_amplitude * WINDOW_SAMPLES : 0;
    end else begin
      want = (tx == 0) ? 32767 * WINDOW_SAMPLES : 0;
    end
    pattern_checks++;
    if (value_i != want) begin
      fail($sformatf("pattern window %0d tx %0d I %0d, want %0d", window, tx, value_i, want));
    end
  endtask

  task automatic send_descriptor(int window, bit verdict_valid, bit verdict_keep);
    code_toggle        <= ~code_toggle;
    code_pn            <= pn_state[WINDOW_SAMPLES * window];
    code_stream        <= STREAM_W'(group_plan[window] * S);
    code_count         <= COUNT_W'(count_plan[window]);
    code_first         <= first_plan[window];
    code_last          <= last_plan[window];
    code_guard         <= 1'b0;
    code_verdict_valid <= verdict_valid;
    code_verdict_keep  <= verdict_keep;
  endtask

  // Chip 0 of a new slot. The first sample popped after the lane registers
  // the restart is chip 0, unless the lane already holds a grid and that
  // sample is within one of the grid's count; further off, the lane realigns.
  task automatic place_chip0(int first);
    int offset;
    joined           = slot_on && stat_live;
    realign_expected = 1'b0;
    if (!joined) begin
      slot_on    = 1'b0;
      grid_known = 1'b0;
      return;
    end
    c0 = first;
    if (grid_known) begin
      offset = (first - grid_base) % slot_length;
      if (offset == slot_length - 1) begin
        offset = -1;
      end
      if (offset >= -1 && offset <= 1) begin
        c0 = first - offset;
        kept_offsets[offset] = 1;
      end else begin
        realign_expected = 1'b1;
        realigns_expected++;
        realigned_offsets[(offset > slot_length / 2) ? offset - slot_length : offset] = 1;
      end
    end
    grid_base  = c0;
    grid_known = 1'b1;
    c0_known   = 1'b1;
  endtask

  task automatic send_guard(bit verdict_valid, bit verdict_keep);
    code_toggle        <= ~code_toggle;
    code_pn            <= SEED;
    code_stream        <= '0;
    code_count         <= COUNT_W'(S);
    code_first         <= 1'b0;
    code_last          <= 1'b0;
    code_guard         <= 1'b1;
    code_verdict_valid <= verdict_valid;
    code_verdict_keep  <= verdict_keep;
  endtask

  bit window_seen = 1'b0;

  always @(posedge core_clk) begin
    bit flip;
    cycle++;
    ctl_restart <= 1'b0;
    flip        = stat_window != window_seen;
    window_seen = stat_window;
    if (dut.core_hold) begin
      popped = 0;
    end else if (dut.pop) begin
      popped++;
    end

    // The lane registers the restart one edge after it is driven, flags a
    // realignment one edge later and flips for the guard window two edges
    // after the registration, which this block sees one edge later still
    if (cycle == restart_cycle + 1) begin
      place_chip0(popped);
    end
    if (cycle == restart_cycle + 3 && stat_realign != realign_expected) begin
      fail($sformatf("stat_realign %0b after a restart, want %0b (chip 0 at %0d)", stat_realign, realign_expected, c0));
    end
    if (cycle == restart_cycle + 4 && joined && slot_on && !flip) begin
      fail("no guard window flip two edges after the lane registered the restart");
    end

    // Slot restart, the guard descriptor carrying the verdict on the window
    // that the lane has just ended when the test asks for it
    if (restart_request || (flip && restart_at_flip && slot_on)) begin
      if (restart_at_flip && flip && window_index >= 1 && restart_flip_verdict) begin
        if (keep_plan[window_index]) begin
          push_expected(window_index);
        end
        send_guard(1'b1, keep_plan[window_index]);
      end else begin
        send_guard(1'b0, 1'b0);
      end
      restart_request = 1'b0;
      restart_at_flip = 1'b0;
      ctl_restart    <= 1'b1;
      restart_cycle   = cycle;
      window_index    = -1;
      slot_on         = ctl_enable;
      joined          = 1'b0;
      c0_known        = 1'b0;
    // Lane started a window: send the next descriptor and the verdict on
    // the window before the one just ended. Flips within three cycles of a
    // restart belong to the old slot.
    end else if (flip && slot_on && cycle > restart_cycle + 3) begin
      window_index++;
      if (window_index == 0 && cycle != restart_cycle + 4) begin
        fail($sformatf("guard window flipped %0d edges after the restart was driven, want 4", cycle - restart_cycle));
      end
      if (window_index == 1 && stat_chip0 != SAMPLE_COUNT_W'(c0)) begin
        fail($sformatf("stat_chip0 %0d, chip 0 at %0d", stat_chip0, c0));
      end
      if (!group_plan.exists(window_index + 1)) begin
        group_plan[window_index + 1] = window_index % G;
      end
      if (!count_plan.exists(window_index + 1)) begin
        count_plan[window_index + 1] = group_count(group_plan[window_index + 1], S);
      end
      if (!keep_plan.exists(window_index + 1)) begin
        keep_plan[window_index + 1] = 1'b1;
      end
      first_plan[window_index + 1] = 1'($urandom);
      last_plan[window_index + 1]  = 1'($urandom);
      if (window_index >= 2) begin
        if (keep_plan[window_index - 1]) begin
          push_expected(window_index - 1);
        end
        send_descriptor(window_index + 1, 1'b1, keep_plan[window_index - 1]);
      end else begin
        send_descriptor(window_index + 1, 1'b0, 1'b0);
      end
    end
  end

  // ===========================================================================
  // Update port
  // ===========================================================================

  int ready_percent = 60;
  bit live_previous = 1'b0;
  int previous_moved_cycle = 0;

  always @(posedge core_clk) begin
    dump_ready <= !dump_ready && ($urandom_range(99) < ready_percent);
  end

  always @(posedge core_clk) begin
    if (dump_valid && dump_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected update addr %h", dump_addr));
      end else begin
        update_t want;
        int      got_i;
        int      got_q;
        want  = expected.pop_front();
        got_i = int'(signed'(dump_data[2*WHT_W-1:WHT_W]));
        got_q = int'(signed'(dump_data[WHT_W-1:0]));
        checked++;
        if (window_kind.exists(want.window) && dump_addr[DUMP_ADDR_W-1:TX_W] == pattern_stream) begin
          check_pattern(want.window, int'(dump_addr[TX_W-1:0]), got_i);
        end
        if (dump_addr != want.addr || got_i != want.value_i || got_q != want.value_q
            || dump_first != want.first || dump_last != want.last) begin
          fail($sformatf("window %0d addr %h/%h I %0d/%0d Q %0d/%0d first %0b/%0b last %0b/%0b (got/want)",
                         want.window, dump_addr, want.addr, got_i, want.value_i, got_q, want.value_q,
                         dump_first, want.first, dump_last, want.last));
        end
      end
    end
    // The core side clears the port one cycle after the live flag can
    // fall, and the rest of the dump is lost
    if (!stat_live && !live_previous) begin
      if (dump_valid) begin
        fail("dump_valid high while the lane is not live");
      end
      expected.delete();
      slot_on    = 1'b0;
      grid_known = 1'b0;
    end
    live_previous = stat_live;
  end

  // Status pulses, one cycle each
  int gaps_seen     = 0;
  int gaps_expected = 0;
  int realigns_seen = 0;

  always @(posedge core_clk) begin
    if (stat_gap) begin
      gaps_seen++;
    end
    if (stat_realign) begin
      realigns_seen++;
    end
  end

  // ===========================================================================
  // Sequence tasks
  // ===========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_window(int window);
    int timeout;
    timeout = 0;
    while (window_index < window) begin
      @(posedge core_clk);
      timeout++;
      if (timeout > 700 * (window + 3)) begin
        fail($sformatf("window %0d never started (at %0d)", window, window_index));
        return;
      end
    end
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while (expected.size() != 0 && timeout < 2000) begin
      @(posedge core_clk);
      timeout++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d expected updates never arrived", expected.size()));
      expected.delete();
    end
  endtask

  task automatic restart_slot();
    group_plan.delete();
    count_plan.delete();
    keep_plan.delete();
    window_kind.delete();
    restart_request = 1'b1;
    @(posedge core_clk);
    while (restart_request) @(posedge core_clk);
  endtask

  task automatic wait_live();
    int timeout;
    timeout = 0;
    while (!stat_live && timeout < 200) begin
      @(posedge core_clk);
      timeout++;
    end
    if (!stat_live) begin
      fail("lane never became live");
    end
  endtask

  // Full sweep of the groups, every stream and tx exactly once
  task automatic sweep_check(bit overfull_count);
    int seen [LANE_STREAMS * CHIPS];
    int base;
    restart_slot();
    for (int window = 1; window <= G; window++) begin
      group_plan[window] = window - 1;
      count_plan[window] = overfull_count ? S : group_count(window - 1, S);
    end
    for (int window = G + 1; window <= G + 3; window++) begin
      keep_plan[window] = 1'b0;
    end
    foreach (seen[index]) seen[index] = 0;
    base = checked;
    fork
      begin
        while (window_index <= G + 1) begin
          @(posedge core_clk);
          if (dump_valid && dump_ready) begin
            seen[dump_addr]++;
          end
        end
      end
    join_none
    wait_window(G + 2);
    wait_drained();
    disable fork;
    foreach (seen[index]) begin
      if (seen[index] != 1) begin
        fail($sformatf("sweep: stream %0d tx %0d updated %0d times", index / CHIPS, index % CHIPS, seen[index]));
        break;
      end
    end
    if (checked - base != LANE_STREAMS * CHIPS) begin
      fail($sformatf("sweep: %0d updates, want %0d", checked - base, LANE_STREAMS * CHIPS));
    end
  endtask

  // Restart placed near the next expected chip 0, and its first window checked
  task automatic restart_near_chip0(int offset);
    int target;
    target = grid_base + slot_length + offset - 1;
    while (popped < target) @(posedge core_clk);
    restart_slot();
    wait_window(2);
    wait_drained();
  endtask

  // The lane compares its count with the slot length as it stands, so a new
  // length is only given well before the count reaches either length
  task automatic set_slot_length(int length);
    if (!grid_known || popped - grid_base > ((length < slot_length) ? length : slot_length) - 50) begin
      fail("slot length changed too late in the slot");
    end
    slot_length     = length;
    ctl_slot_length = SLOT_W'(length);
  endtask

  // A gap or a lag take-out in mid-window. The lane leaves at once, finishes
  // the dump of the window already kept, and takes part again from the next
  // restart with a new chip 0.
  task automatic leave_check(bit by_gap);
    int flips;
    int gaps_before;
    restart_slot();
    wait_window(3);
    wait_core(100 + $urandom_range(200));
    if (expected.size() == 0) fail("no dump in progress at the take-out");
    gaps_before = gaps_seen;
    if (by_gap) begin
      @(posedge rx_clk);
      gap_request = 1'b1;
      gaps_expected++;
    end else begin
      @(posedge core_clk);
      ctl_leave <= 1'b1;
      @(posedge core_clk);
      ctl_leave <= 1'b0;
    end
    slot_on    = 1'b0;
    grid_known = 1'b0;
    wait_core(20);
    if (gaps_seen - gaps_before != (by_gap ? 1 : 0)) begin
      fail($sformatf("%0d stat_gap cycles for %0d gaps", gaps_seen - gaps_before, by_gap));
    end
    flips = 0;
    for (int index = 0; index < 1400; index++) begin
      logic previous_window;
      previous_window = stat_window;
      @(posedge core_clk);
      if (stat_window != previous_window) flips++;
    end
    if (flips != 0) fail($sformatf("lane started %0d windows after it left the slot", flips));
    wait_drained();
    restart_slot();
    wait_window(3);
    wait_drained();
  endtask

  // ===========================================================================
  // Test sequence
  // ===========================================================================

  initial begin
    int base;
    int flips;

    rx_rst_n           = 1'b0;
    core_reset         = 1'b1;
    code_toggle        = 1'b0;
    code_pn            = '0;
    code_stream        = '0;
    code_count         = '0;
    code_first         = 1'b0;
    code_last          = 1'b0;
    code_guard         = 1'b0;
    code_verdict_valid = 1'b0;
    code_verdict_keep  = 1'b0;
    ctl_enable         = 1'b1;
    ctl_restart        = 1'b0;
    ctl_slot_length    = SLOT_W'(slot_length);
    ctl_leave          = 1'b0;
    dump_ready         = 1'b0;
    scan_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;

    // Power-on reset
    wait_core(20);
    rx_rst_n   = 1'b1;
    @(posedge core_clk);
    core_reset <= 1'b0;
    wait_live();
    if ($isunknown({dump_valid, dump_addr, dump_first, dump_last, stat_chip0,
                    stat_overflow, stat_gap, stat_realign, stat_window, stat_live, scan_out})) begin
      fail("control output unknown after reset");
    end
    rx_on = 1'b1;
    wait_core(50);

    // Random data, every group, one window discarded
    $display("%0t test: random windows", $time);
    restart_slot();
    keep_plan[4] = 1'b0;
    wait_window(G + 3);
    wait_drained();

    // DR-3, DR-8: pilot of tx 5, then tx 9, then full scale, one group
    $display("%0t test: two pilots and full scale", $time);
    restart_slot();
    pattern_stream      = 13;
    for (int window = 1; window <= 6; window++) begin
      group_plan[window] = pattern_stream / S;
    end
    window_kind[2] = DATA_PILOT;
    window_tx[2]   = 5;
    window_kind[3] = DATA_PILOT;
    window_tx[3]   = 9;
    window_kind[4] = DATA_FULL_SCALE;
    base = pattern_checks;
    wait_window(6);
    wait_drained();
    if (pattern_checks - base != 3 * CHIPS) begin
      fail($sformatf("pattern windows checked %0d updates of stream %0d", pattern_checks - base, pattern_stream));
    end
    window_kind.delete();

    // Restart in mid-window, at several points
    $display("%0t test: restart in mid-window", $time);
    for (int trial = 0; trial < 4; trial++) begin
      restart_slot();
      wait_window(3);
      wait_core($urandom_range(580));
      restart_slot();
      wait_window(3);
      wait_drained();
    end

    // Restart at a window end, the guard descriptor carrying the verdict
    $display("%0t test: restart at a window end", $time);
    restart_slot();
    wait_window(3);
    base = kept_windows;
    restart_at_flip = 1'b1;
    while (restart_at_flip) @(posedge core_clk);
    wait_window(3);
    wait_drained();
    if (kept_windows - base < 2) begin
      fail("verdict carried by the guard descriptor was not dumped");
    end

    // Restart at a window end before the top saw the lane end it, so the
    // pending window gets no verdict and must be dropped
    $display("%0t test: restart at a window end, no verdict", $time);
    restart_slot();
    wait_window(3);
    base = kept_windows;
    restart_flip_verdict = 1'b0;
    restart_at_flip = 1'b1;
    while (restart_at_flip) @(posedge core_clk);
    restart_flip_verdict = 1'b1;
    wait_window(4);
    wait_drained();

    // Two restarts in a row
    $display("%0t test: two restarts in a row", $time);
    restart_slot();
    wait_core(3);
    restart_slot();
    wait_window(4);
    wait_drained();

    // A lane not enabled at a restart does not take part
    $display("%0t test: disabled lane", $time);
    ctl_enable = 1'b0;
    restart_slot();
    flips = 0;
    for (int index = 0; index < 1400; index++) begin
      logic previous_window;
      previous_window = stat_window;
      @(posedge core_clk);
      if (stat_window != previous_window) flips++;
    end
    if (flips != 0) fail("lane not enabled started a window");
    ctl_enable = 1'b1;

    // One-sided and joint resets in mid-traffic
    $display("%0t test: resets", $time);
    for (int trial = 0; trial < 12; trial++) begin
      $display("%0t reset trial %0d", $time, trial);
      restart_slot();
      wait_window(2 + trial % 2);
      wait_core(30 + $urandom_range(300));
      #($urandom_range(2033));
      resetting = 1'b1;
      case (trial % 3)
        0: begin
          rx_rst_n = 1'b0;
          repeat (4) @(posedge rx_clk);
          #1 rx_rst_n = 1'b1;
        end
        1: begin
          @(posedge core_clk);
          core_reset <= 1'b1;
          wait_core(16);
          core_reset <= 1'b0;
        end
        default: begin
          rx_rst_n = 1'b0;
          @(posedge core_clk);
          core_reset <= 1'b1;
          wait_core(16);
          core_reset <= 1'b0;
          rx_rst_n = 1'b1;
        end
      endcase
      wait_core(3);
      if (stat_live) fail("lane live right after a reset");
      if (trial % 2 == 0) begin
        // Restarts in every cycle while the receive side is held are refused
        flips = 0;
        while (!stat_live) begin
          logic previous_window;
          previous_window = stat_window;
          if (dut.rx_hold) begin
            restart_request = 1'b1;
          end
          @(posedge core_clk);
          if (stat_window != previous_window) flips++;
        end
        for (int index = 0; index < 600; index++) begin
          logic previous_window;
          previous_window = stat_window;
          @(posedge core_clk);
          if (stat_window != previous_window) flips++;
        end
        if (flips != 0) fail("lane took part from a restart during its reset");
        resetting = 1'b0;
        restart_slot();
      end else begin
        // Restart in the first cycle after the release is seen
        while (!stat_live) @(posedge core_clk);
        resetting = 1'b0;
        restart_slot();
      end
      wait_window(3);
      wait_drained();
    end

    // Full sweeps, with exact and overfull counts in the last group
    $display("%0t test: sweeps", $time);
    sweep_check(1'b0);
    sweep_check(1'b1);

    // Restarts on either side of the expected chip 0, and a new slot length
    $display("%0t test: chip 0 alignment", $time);
    for (int trial = 0; trial < 2; trial++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        restart_near_chip0(offset);
      end
    end
    set_slot_length(1300);
    restart_near_chip0(0);
    set_slot_length(1100);
    restart_near_chip0(1);
    foreach (kept_offsets[offset]) $display("chip 0 kept with the restart %0d samples off", offset);
    foreach (realigned_offsets[offset]) begin
      if (offset >= -3 && offset <= 3) $display("chip 0 realigned with the restart %0d samples off", offset);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      if (!kept_offsets.exists(offset)) fail($sformatf("no restart landed %0d samples off chip 0", offset));
    end
    if (!realigned_offsets.exists(-2) && !realigned_offsets.exists(2)) fail("no restart landed two samples off chip 0");

    // Gap and lag take-outs
    $display("%0t test: gap and lag take-outs", $time);
    if (gaps_seen != 0 || stat_overflow) fail("status flag set in normal traffic");
    leave_check(1'b1);
    leave_check(1'b0);
    if (gaps_seen != gaps_expected) fail($sformatf("%0d stat_gap cycles for %0d gaps", gaps_seen, gaps_expected));
    if (realigns_seen != realigns_expected) fail($sformatf("%0d stat_realign cycles for %0d realignments", realigns_seen, realigns_expected));

    // Overflow, with the core clock slower than the receive clock
    $display("%0t test: overflow flag", $time);
    core_half = 1500;
    wait_core(100);
    core_half = CORE_HALF;
    wait_core(20);
    if (!stat_overflow) fail("overflow not flagged");
    rx_rst_n = 1'b0;
    repeat (4) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    wait_live();
    wait_core(10);
    if (stat_gap || stat_overflow) fail("flags not cleared by the receive reset");

    // Verdict
    if (checked < 3000) fail($sformatf("only %0d updates checked", checked));
    $display("updates checked %0d, windows kept %0d, S %0d", checked, kept_windows, S);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_lane: %0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end


endmodule
