// =============================================================================
// sie_tb_align.svh
// Chip-0 alignment, receive gap and lane lag runs
// =============================================================================

  // ===========================================================================
  // Settings
  // ===========================================================================

  // Slot lengths half a window past a window boundary, as in the model's cases
  localparam int SHORT_SLOT = 2944;
  localparam int LONG_SLOT  = 3200;

  // Receive clock stops, in samples, against the lag limit of 160 core cycles
  localparam int LAG_INSIDE = 60;
  localparam int LAG_PAST   = 80;
  localparam int LAG_STOP   = 300;

  // ===========================================================================
  // Case file
  // ===========================================================================

  // Frames and realignments from the case file
  int       case_stale [$];
  longint   case_realigns = -1;

  task automatic load_rule_case(input string name);
    logic [31:0] words [0:4095];
    int position;
    for (int index = 0; index < $size(words); index++) words[index] = 'x;
    $readmemh({"tests/cases/", name, ".params.hex"}, words);
    position = 13 + 3 * int'(words[9]) + 2 * int'(words[10]);
    case_stale.delete();
    for (int frame = 0; frame < int'(words[8]); frame++) begin
      if ($isunknown(words[position])) begin
        fail($sformatf("case %s has no stale lanes for frame %0d", name, frame));
        return;
      end
      case_stale.push_back(int'(words[position]));
      position++;
    end
    if ($isunknown(words[position])) fail($sformatf("case %s has no realignment count", name));
    else case_realigns = words[position];
  endtask

  // Stale lanes of each period as the reference completes it
  int model_stale [$];

  always @(negedge core_clk) begin
    if (model.periods > model_stale.size() && model.history.size() > 0
        && model.history[$].period == model_stale.size())
      model_stale.push_back(int'(model.history[$].stale));
  end

  // ===========================================================================
  // Restart
  // ===========================================================================

  // Restart every lane and follow chip 0 by the rule. A lane that goes on
  // taking part aims at its expected count plus restart_offset, exactly or
  // within one sample late; a lane that joins takes a new chip 0.
  task automatic rule_restart(input bit exact, input bit calibration = 0);
    restart_request_t request;
    for (int lane = 0; lane < 8; lane++)
      strobe_target[lane] = rule_chip0[lane] + slot_length + restart_offset[lane];
    request.near_boundary = calibration;
    request.high_cycles = 1;
    request.pulses = 1;
    request.at_time = 0.0;
    request.next_length = 0;
    request.low = 0;
    request.high = exact ? 0 : 1;
    request.bisect = calibration;
    carry_out_restart(request);
  endtask

  // ===========================================================================
  // Lane events
  // ===========================================================================

  // Mid-window w of the slot on lane 0
  task automatic wait_slot_window(input int window);
    wait_samples(0, model.chip0[0] + 256 * window + 128);
  endtask

  task automatic rx_gap(input int lane, input int samples);
    if (model.taking[lane]) model.lane_leaves(lane);
    rule_fresh[lane] = 1;
    pause_lanes(8'(1 << lane), samples);
  endtask

  // Receive clocks held low for whole periods. A lane that the top must take
  // out leaves the reference at once.
  task automatic stop_clocks(input bit [7:0] lanes, input int periods, input bit taken_out);
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane]) continue;
      if (taken_out) begin
        if (model.taking[lane]) model.lane_leaves(lane);
        rule_fresh[lane] = 1;
        lag_until_edge = core_edges
                         + longint'((periods + 512) * RX_PERIOD_NS / core_period_ns);
      end
      rx_stop[lane] = periods;
    end
    for (int lane = 0; lane < 8; lane++) begin
      while (rx_stop[lane] != 0) @(negedge core_clk);
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) wait_samples(lane, model.sent[lane] + 2);
    end
  endtask

  task automatic expect_status_bits(input bit [7:0] gaps, input bit [7:0] lags,
                                    input string what);
    logic [31:0] value;
    wait_status_due();
    ahb_read(REG_STATUS, value);
    if (value[7:0] !== 8'h00) fail($sformatf("%s: overflow flags %02h", what, value[7:0]));
    if (value[15:8] !== gaps)
      fail($sformatf("%s: gap flags %02h, expected %02h", what, value[15:8], gaps));
    if (value[31:24] !== lags)
      fail($sformatf("%s: lag flags %02h, expected %02h", what, value[31:24], lags));
  endtask

  // ===========================================================================
  // Start and finish
  // ===========================================================================

  // Traffic on every lane before any takes part, then restarts that each
  // enable the lanes, read where chip 0 fell and take them out again, until
  // the last, which starts the run.
  task automatic start_rule_case(input string name, input int length, input int joins);
    power_on(name);
    load_rule_case(name);
    error_limit = 60;
    expect_register(REG_ID, ID_VALUE, "identifier");
    expect_register(REG_SLOTLEN, SLOTLEN_RESET, "SLOTLEN after reset");
    ahb_write(REG_SLOTLEN, length);
    configure(REG_SEED, model.case_seed);
    configure(REG_PERIOD, model.case_period);
    configure(REG_SCALE, model.case_scale);
    configure(REG_CTRL, model.case_ctrl & ~32'h1);
    settle_configuration();
    slot_length = length;
    expect_register(REG_SLOTLEN, length, "SLOTLEN written");
    wait_live(8'hFF);
    foreach (rx_mode[lane]) rx_mode[lane] = RX_RUN;
    wait_samples(0, 64);
    for (int trial = 0; trial < joins; trial++) begin
      configure(REG_CTRL, model.case_ctrl);
      settle_configuration();
      rule_restart(0, 1);
      if (trial == joins - 1) break;
      configure(REG_CTRL, model.case_ctrl & ~32'h1);
      settle_configuration();
      if (slot_position(0) > 480) fail("a calibration slot ran into window 1");
      rule_restart(0, 1);
    end
    $display("%0t: landing threshold %0.3f to %0.3f ns after the strobe", $time, threshold_low,
             threshold_high);
    expect_realigns("REALIGNS after the first restarts");
    expect_status_bits(8'h00, 8'h00, "STATUS at the start");
  endtask

  task automatic finish_rule_case(input string name);
    wait_frames(case_stale.size());
    foreach (case_stale[frame]) begin
      if (frame >= model_stale.size()) begin
        fail($sformatf("reference completed no period %0d", frame));
      end else if (model_stale[frame] != case_stale[frame]) begin
        fail($sformatf("frame %0d: reference leaves out lanes %02h, the model %02h", frame,
                       model_stale[frame], case_stale[frame]));
      end
    end
    if (realigns_expected != case_realigns)
      fail($sformatf("bench counts %0d realignments, the model %0d", realigns_expected,
                     case_realigns));
    expect_realigns({"REALIGNS at the end of ", name});
    expect_register(REG_SLOTS, slots_issued, "slot count");
    expect_no_overwrite(name);
  endtask

  // ===========================================================================
  // align: chip 0 by the count across slots (SR-1, RV-1, RV-4). Every lane
  // has one receive phase, so that a strobe lands on a known sample.
  // ===========================================================================

  task automatic run_align();
    watchdog_us = 120.0;
    start_rule_case("align", SHORT_SLOT, 5);
    for (int lane = 1; lane < 8; lane++) begin
      if (capture_time[lane] != capture_time[0])
        fail("the align run needs every receive clock at one phase (+rx_phase_ns=0)");
    end

    // On time, then one sample late: a path at delay 3 stays at tap 3 in
    // the period that spans both slots
    rule_restart(1);
    foreach (restart_offset[lane]) restart_offset[lane] = 1;
    rule_restart(1);

    // Lane 5 two samples behind the others, which restart on time: it alone
    // realigns and its bank is left out of the period in progress
    wait_slot_window(3);
    stop_clocks(8'h20, 2, 0);
    restart_offset[5] = -2;
    rule_restart(1);
    expect_realigns("REALIGNS after lane 5 two samples early");

    // Lane 2 reset in mid-slot, rejoining at the next restart. SLOTLEN
    // written in mid-slot takes effect for the restart that ends the slot,
    // which comes one sample early.
    wait_slot_window(3);
    rx_reset_pulse(2);
    rule_fresh[2] = 1;
    wait_live(8'h04);
    rx_mode[2] = RX_RUN;
    rule_restart(1);
    wait_slot_window(2);
    ahb_write(REG_SLOTLEN, LONG_SLOT);
    settle_configuration();
    slot_length = LONG_SLOT;
    expect_register(REG_SLOTLEN, LONG_SLOT, "SLOTLEN written while running");
    foreach (restart_offset[lane]) restart_offset[lane] = -1;
    rule_restart(1);

    // Every lane two samples late: all realign and every bank is left out
    foreach (restart_offset[lane]) restart_offset[lane] = 2;
    rule_restart(1);
    expect_realigns("REALIGNS after every lane two samples late");
    rule_restart(1);

    finish_rule_case("align");
    expect_status_bits(8'h00, 8'h00, "align");
    expect_register(REG_LAGS, 32'd0, "LAGS in the align run");
  endtask

  // ===========================================================================
  // gaps: rx_valid gaps of one and five samples in mid-slot (RV-2)
  // ===========================================================================

  task automatic run_gaps();
    watchdog_us = 80.0;
    start_rule_case("gaps", SHORT_SLOT, 1);

    // One sample on lane 4: the lane leaves at once, its flag clears on a write
    wait_slot_window(3);
    rx_gap(4, 1);
    wait_samples(0, model.sent[0] + 16);
    expect_status_bits(8'h10, 8'h00, "after a gap of one sample on lane 4");
    expect_taking();
    ahb_write(REG_STATUS, 32'h0000_1000);
    expect_status_bits(8'h00, 8'h00, "gap flag of lane 4 written");
    wait_samples(0, model.sent[0] + 100);
    expect_status_bits(8'h00, 8'h00, "gap flag of lane 4 after a written clear");
    rule_restart(0);

    // Five samples on lane 6, then one more while it is out
    wait_slot_window(7);
    rx_gap(6, 5);
    wait_samples(0, model.sent[0] + 16);
    expect_status_bits(8'h40, 8'h00, "after a gap of five samples on lane 6");
    expect_taking();
    ahb_write(REG_STATUS, 32'h0000_4000);
    expect_status_bits(8'h00, 8'h00, "gap flag of lane 6 written");
    wait_slot_window(9);
    rx_gap(6, 1);
    wait_samples(0, model.sent[0] + 16);
    expect_status_bits(8'h40, 8'h00, "after a second gap on lane 6");
    ahb_write(REG_STATUS, 32'h0000_4000);
    rule_restart(0);
    rule_restart(0);
    rule_restart(0);

    finish_rule_case("gaps");
    expect_status_bits(8'h00, 8'h00, "gaps");
    expect_register(REG_LAGS, 32'd0, "LAGS in the gaps run");
  endtask

  // ===========================================================================
  // lag: receive clocks stopped against the lag limit (RV-3, LAG)
  // ===========================================================================

  task automatic run_lag();
    logic [31:0] value;
    watchdog_us = 80.0;
    start_rule_case("lag", SHORT_SLOT, 1);

    // Lane 1 falls 60 samples behind and stays in, then the others wait for it
    wait_slot_window(3);
    stop_clocks(8'h02, LAG_INSIDE, 0);
    wait_samples(0, model.sent[0] + 300);
    expect_taking();
    expect_status_bits(8'h00, 8'h00, "lane 1 inside the lag limit");
    wait_slot_window(6);
    stop_clocks(8'hFD, LAG_INSIDE, 0);
    wait_samples(0, model.sent[0] + 300);
    expect_taking();
    expect_register(REG_LAGS, 32'd0, "LAGS inside the lag limit");
    rule_restart(0);

    // Lane 3 stopped 80 samples and lane 7 300: both taken out
    wait_slot_window(7);
    fork
      stop_clocks(8'h08, LAG_PAST, 1);
      stop_clocks(8'h80, LAG_STOP, 1);
    join
    wait_samples(0, model.sent[0] + 300);
    expect_taking();
    expect_status_bits(8'h00, 8'h88, "lanes 3 and 7 past the lag limit");
    expect_register(REG_LAGS, 32'd2, "LAGS past the lag limit");
    ahb_write(REG_STATUS, 32'h8800_0000);
    expect_status_bits(8'h00, 8'h00, "lag flags written");
    rule_restart(0);
    rule_restart(0);
    rule_restart(0);

    finish_rule_case("lag");
    expect_status_bits(8'h00, 8'h00, "lag");
    ahb_read(REG_LIVE, value);
    if (value[15:0] !== 16'hFFFF) fail($sformatf("LIVE reads %04h at the end", value[15:0]));
  endtask
