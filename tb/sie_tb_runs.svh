// =============================================================================
// sie_tb_runs.svh
// Test sequences of the top-level testbench
// =============================================================================

  // ===========================================================================
  // Shared steps
  // ===========================================================================

  function automatic real sweep_cycles_nominal();
    return GROUPS * 256.0 * RX_PERIOD_NS / core_period_ns;
  endfunction

  task automatic set_duty(input real duty);
    ready_mode = READY_DUTY;
    duty_denominator = 100000;
    duty_numerator = $rtoi(duty * 100000.0 + 0.5);
    duty_phase = 0;
    $display("%0t: coef_ready duty %0.2f%%", $time, 100.0 * duty);
  endtask

  task automatic expect_quiet_status(input bit [7:0] gaps, input string what);
    logic [31:0] value;
    wait_status_due();
    ahb_read(REG_STATUS, value);
    if (value[7:0] !== 8'h00) fail($sformatf("%s: overflow flags %02h", what, value[7:0]));
    if (value[15:8] !== gaps)
      fail($sformatf("%s: gap flags %02h, expected %02h", what, value[15:8], gaps));
    if (value[16] !== 1'b0) fail($sformatf("%s: overtake set", what));
  endtask

  // Lanes stop for a number of samples, each at its own clock
  task automatic pause_lanes(input bit [7:0] lanes, input int samples);
    note_status_event();
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) pause_left[lane] = samples;
    end
    while (pause_left.sum() != 0) @(negedge rx_clk[0]);
  endtask

  task automatic expect_no_overwrite(input string what);
    expect_register(REG_OVERWRITE, 32'd0, what);
  endtask

  // Cycle at which SWEEPS next changes, to about one read
  task automatic sweep_edge(output longint edge_cycle, output longint count);
    logic [31:0] first, value;
    ahb_read(REG_SWEEPS, first);
    forever begin
      ahb_read(REG_SWEEPS, value);
      if (value != first) break;
    end
    edge_cycle = cycle();
    count = value;
  endtask

  // Stepped slot strobe: a restart whose window 1 may or may not be kept.
  // The strobe comes step + 1 core cycles after lane 0 presents slot sample
  // 509, and SLOTLEN is set so that it lands on the slot grid.
  task automatic strobe_near_window_end(input int step,
                                        input longint next_length = SLOTLEN_RESET);
    real at_time;
    at_time = core_fall_after(present_time(0, model.chip0[0] + 509), step + 1);
    plan_slot(at_time);
    restart(1, 1, 1, at_time, next_length);
  endtask

  // Restart from the middle of window 2, so that window 1 is kept
  task automatic strobe_in_window_two(input int pulses = 1, input int high_cycles = 1);
    set_slot_length(640);
    restart(0, high_cycles, pulses);
  endtask

  task automatic expect_no_realignment(input string what);
    expect_register(REG_REALIGNS, 32'd0, what);
  endtask

  // ===========================================================================
  // workload: sustained traffic at M = 2 over 1,000 windows (DR-14), every
  // frame checked, sweep time measured
  // ===========================================================================

  task automatic run_workload();
    longint first_edge, last_edge, first_count, last_count;
    real frame_sweeps, register_sweeps;
    int period_windows, frames, sweeps;
    watchdog_us = 700.0;
    power_on("traffic");
    sweeps = period_sweeps(model.case_period);
    period_windows = GROUPS * sweeps;
    frames = (1000 + period_windows) / period_windows;
    start_case();
    wait_frames(2);
    sweep_edge(first_edge, first_count);
    if (first_count < model.sweeps_done - 1 || first_count > model.sweeps_done + 1)
      fail($sformatf("SWEEPS reads %0d, reference has %0d", first_count, model.sweeps_done));
    wait_frames(frames);
    sweep_edge(last_edge, last_count);
    frame_sweeps = real'(frame_start_cycle[frames - 1] - frame_start_cycle[1])
                   / real'((frames - 2) * sweeps);
    register_sweeps = real'(last_edge - first_edge) / real'(last_count - first_count);
    $display("%0d windows kept, sweep time %0.2f cycles from frame starts, %0.2f from SWEEPS",
             model.kept, frame_sweeps, register_sweeps);
    if (model.kept <= 1000) fail($sformatf("only %0d windows kept", model.kept));
    if (register_sweeps < 0.995 * frame_sweeps || register_sweeps > 1.005 * frame_sweeps)
      fail("SWEEPS does not advance once a sweep");
    $display("FIGURE sweep_cycles %0d", $rtoi(frame_sweeps + 0.5));
    expect_no_overwrite("workload");
    expect_quiet_status(8'h00, "workload");
    expect_register(REG_SLOTS, 32'd1, "slot count");
    expect_register(REG_DISCARDS, 32'd0, "discards without a strobe");
    expect_register(REG_FRAMES, frames, "frame count");
  endtask

  // ===========================================================================
  // directed: model cases from reset (DR-1, DR-3, DR-8, DR-9, DR-15, DR-16)
  // ===========================================================================

  task automatic run_directed();
    string names [3];
    names = '{"full_scale", "pilot_mu7", "tx5_tx9"};
    watchdog_us = 80.0;
    require_alignment = 1;
    foreach (names[index]) begin
      power_on(names[index]);
      start_case();
      wait_frames(model.case_frames);
      expect_no_overwrite(names[index]);
      expect_quiet_status(8'h00, names[index]);
    end
  endtask

  // ===========================================================================
  // strobes: strobe stepped around a window end and the other strobe cases
  // (DR-5). Every kept window is window 1 of its slot, so the outcome of a
  // strobe at the edge decides only when a period ends, not its values.
  // SLOTLEN puts every strobe on the slot grid, so no lane realigns.
  // ===========================================================================

  // Slot length of the guard-window strobe, written at the restart before it
  localparam int GUARD_SLOT = 160;

  task automatic run_strobes();
    longint discards_before, discards_after;
    watchdog_us = 60.0;
    require_alignment = 1;
    power_on("strobes");
    start_case_warm();

    // Stepped around the end of window 1
    for (int step = 0; step < 17; step++)
      strobe_near_window_end(step, step == 16 ? GUARD_SLOT : SLOTLEN_RESET);

    // During a guard window nothing is discarded
    read_counter(REG_DISCARDS, discards_before);
    restart(0);
    read_counter(REG_DISCARDS, discards_after);
    if (discards_after != discards_before)
      fail($sformatf("a guard-window strobe discarded %0d", discards_after - discards_before));

    // Mid-window: the window is discarded
    read_counter(REG_DISCARDS, discards_before);
    strobe_in_window_two();
    read_counter(REG_DISCARDS, discards_after);
    if (discards_after - discards_before < 1 || discards_after - discards_before > 2)
      fail($sformatf("a mid-window strobe discarded %0d windows",
                     discards_after - discards_before));

    // Two strobes in a row, then a level held high
    strobe_in_window_two(2, 1);
    strobe_in_window_two(1, 6);

    // Fill the period. The design may have kept one window fewer at the
    // stepped strobes, so restarts go on until its frame arrives.
    while (received_frames < 1) begin
      strobe_in_window_two();
      if (model.periods > 1) begin
        fail("no frame after two periods of kept windows");
        break;
      end
    end
    wait_frames(1);
    expect_register(REG_SLOTS, slots_issued, "slot count");
    expect_no_realignment("strobes on the slot grid");
    expect_no_overwrite("strobes");
    expect_quiet_status(8'h00, "strobes");
  endtask

  // ===========================================================================
  // rx_resets: every lane's reset in each cycle of a pointer update (DR-4),
  // gaps in rx_valid, a reset during a dump, and each lane's reset against
  // LIVE and an early restart
  // ===========================================================================

  // A restart this long after rx_rst_n rises meets the receive side still
  // in reset, which releases about five rx_clk cycles after the pin.
  localparam real EARLY_RESTART_NS = 7.0;

  // A receive reset asserted this long before a strobe edge reaches the
  // lane's live state in the cycles in which it registers the restart, and
  // is held this many receive cycles
  localparam real RACE_LEAD_NS  = 0.3;
  localparam int  LONG_RX_RESET = 600;

  task automatic rx_reset_and_resume(input int lane);
    rx_reset_pulse(lane);
    wait_live(8'(1 << lane));
    rx_mode[lane] = RX_RUN;
  endtask

  task automatic rx_reset_at(input int lane, input int phase);
    while (model.sent[lane] % 8 != phase) @(negedge rx_clk[lane]);
    rx_reset_pulse(lane);
  endtask

  task automatic wait_next_position(input int position);
    wait_period_position(model.periods + (model.position_in_period() >= position), position);
  endtask

  task automatic run_rx_resets();
    logic [31:0] value;
    real reset_time, at_time;
    int window;
    watchdog_us = 150.0;
    power_on("traffic");
    start_case();
    wait_frames(1);

    // Every lane reset at each write pointer value, then a restart
    wait_next_position(2);
    for (int phase = 0; phase < 8; phase++) begin
      fork
        rx_reset_at(0, phase);
        rx_reset_at(1, phase);
        rx_reset_at(2, phase);
        rx_reset_at(3, phase);
        rx_reset_at(4, phase);
        rx_reset_at(5, phase);
        rx_reset_at(6, phase);
        rx_reset_at(7, phase);
      join
      wait_live(8'hFF);
      foreach (rx_mode[lane]) rx_mode[lane] = RX_RUN;
      for (int lane = 0; lane < 8; lane++) wait_samples(lane, 8);
    end
    restart(0);

    // Even lanes pause for 37 samples, then odd lanes. Each gap takes its
    // lane out at once and sets its flag once, so a written flag stays clear.
    // The lanes take part again from the next restart.
    wait_next_position(9);
    for (int lane = 0; lane < 8; lane += 2) model.lane_leaves(lane);
    pause_lanes(8'h55, 37);
    repeat (64) @(negedge rx_clk[0]);
    for (int lane = 1; lane < 8; lane += 2) model.lane_leaves(lane);
    pause_lanes(8'hAA, 37);
    wait_samples(0, model.sent[0] + 20);
    expect_quiet_status(8'hFF, "after a gap on every lane");
    expect_taking();
    ahb_write(REG_STATUS, 32'h0000_FF00);
    expect_quiet_status(8'h00, "gap flags written after the gaps");
    restart(0);

    // Lane 2 reset while it dumps sets no gap flag
    wait_next_position(3);
    wait_samples(2, model.sent[2] + 256 - slot_position(2) % 256 + 30);
    rx_reset_and_resume(2);
    expect_quiet_status(8'h00, "gap flags after the lane's reset");
    grid_strobe_point();
    restart(0);
    wait_frames(received_frames + 2);

    // Each lane's receive reset, held while LIVE is read, and a restart
    // right after its release, which finds its receive side still in reset.
    // The reset comes early in a window, before the lane has finished
    // dumping any stream of the window before, and the restarts keep the
    // schedule in one period. The times of the reset and the strobe are
    // known ahead, so SLOTLEN puts the strobe on the other lanes' grid.
    for (int lane = 0; lane < 8; lane++) begin
      window = strobe_window(24);
      reset_time = present_time(lane, model.chip0[lane] + 256 * window + 24);
      at_time = core_fall_after(reset_time + 48 * RX_PERIOD_NS + EARLY_RESTART_NS);
      plan_slot(at_time, 1, ~8'(1 << lane));
      if (reset_time - RX_PERIOD_NS / 2.0 < $realtime)
        fail($sformatf("bench planned the reset of lane %0d too late", lane));
      else
        #(reset_time - RX_PERIOD_NS / 2.0 - $realtime);
      fork
        rx_reset_pulse(lane, 48);
        begin
          #20;
          ahb_read(REG_LIVE, value);
          if (value[lane] !== 1'b0 || value[8 + lane] !== 1'b0)
            fail($sformatf("LIVE reads %04h while the receive reset of lane %0d is held",
                           value[15:0], lane));
        end
      join
      restart(0, 1, 1, at_time);
      wait_live(8'(1 << lane));
      rx_mode[lane] = RX_RUN;
    end

    // Every lane goes on at the next restart, and every gap flag is clear
    grid_strobe_point();
    restart(0);
    ahb_write(REG_STATUS, 32'h0000_FF00);
    expect_quiet_status(8'h00, "gap flags after every lane's reset");
    wait_frames(received_frames + 2);

    // Lane 0's receive reset asserted just before the strobe edge of a
    // restart, so that the lane sees live fall while the enable from the top
    // is still high when it registers the restart, and held about 600 samples
    // into the slot that the restart opens. The lane stays out of that slot,
    // whatever its first sample after the release, and joins at the next
    // restart with a new chip 0: no realignment is counted. The strobe comes
    // late in a window, once the lane has dumped every stream of the window
    // before: the reference solves a group for a lane when the group is
    // kept, the design each stream once the lane has dumped it.
    window = strobe_window(232);
    at_time = core_fall_after(present_time(0, model.chip0[0] + 256 * window + 232));
    plan_slot(at_time, 1, 8'hFE);
    if (at_time - RACE_LEAD_NS < $realtime)
      fail("bench planned the reset of lane 0 before a restart too late");
    else
      #(at_time - RACE_LEAD_NS - $realtime);
    fork
      rx_reset_pulse(0, LONG_RX_RESET, 1);
      restart(0, 1, 1, at_time);
    join
    wait_live(8'h01);
    rx_mode[0] = RX_RUN;
    expect_taking();
    grid_strobe_point();
    restart(0);
    wait_frames(received_frames + 2);
    expect_no_realignment("rx_resets");
    expect_no_overwrite("rx_resets");
  endtask

  // ===========================================================================
  // resets: each reset alone in mid-traffic and all together, AHB responses
  // ===========================================================================

  task automatic expect_counters_cleared();
    expect_register(REG_SWEEPS, 32'd0, "SWEEPS after a core reset");
    expect_register(REG_FRAMES, 32'd0, "FRAMES after a core reset");
    expect_register(REG_SLOTS, 32'd0, "SLOTS after a core reset");
    expect_register(REG_DISCARDS, 32'd0, "DISCARDS after a core reset");
    expect_register(REG_OVERWRITE, 32'd0, "OVERWRITE after a core reset");
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int period;
    int unsigned other_scale;
    watchdog_us = 110.0;
    power_on("traffic");
    start_case();

    // Refused transfers change nothing
    expect_error(12'h018, 1'b0, 3'b010);
    expect_error(12'h006, 1'b0, 3'b010);
    expect_error(REG_SEED, 1'b1, 3'b001);
    expect_error(12'h01C, 1'b1, 3'b010);
    expect_error(12'h068, 1'b1, 3'b010);
    expect_error(12'hFFC, 1'b0, 3'b010);
    expect_register(REG_SEED, model.case_seed, "SEED after refused writes");
    ahb_write(REG_CTRL, 32'hFFFF_FF01);
    expect_register(REG_CTRL, 32'h0000_FF01, "CTRL unlisted bits");
    ahb_write(REG_OVERWRITE, 32'h1);
    expect_no_overwrite("OVERWRITE cleared by a write");
    wait_frames(1);

    // hresetn alone, with a write attempted during it and one at hclk edge 1
    // after it, both refused, and a read in the first cycle after it ends
    wait_next_position(3);
    period = model.periods;
    hreset_pulse(1, REG_CTRL, model.case_ctrl);
    expect_register(REG_CTRL, CTRL_RESET, "CTRL written at hclk edge 1 after hresetn");
    configure(REG_CTRL, model.case_ctrl);
    expect_register(REG_SEED, SEED_RESET, "SEED after hresetn");
    expect_register(REG_PERIOD, PERIOD_RESET, "PERIOD after hresetn");
    expect_register(REG_SCALE, SCALE_RESET, "SCALE after hresetn");
    expect_register(REG_STATUS, 32'd0, "STATUS after hresetn");
    configure(REG_SEED, model.case_seed);
    configure(REG_PERIOD, model.case_period);
    configure(REG_SCALE, model.case_scale);
    wait_frames(period + 1);
    expect_register(REG_FRAMES, 32'(period + 1), "FRAMES kept through hresetn");

    // core_rst_n alone, just after a SCALE write; the registers are sent again
    wait_next_position(4);
    other_scale = (2 << 24) | (8 << 16) | 5;
    configure(REG_SCALE, other_scale);
    repeat (2) @(negedge hclk);
    core_reset_pulse(16);
    expect_register(REG_SLOTS, 32'd0, "SLOTS read in the first cycle after a core reset");
    expect_register(REG_ID, ID_VALUE, "identifier after a core reset");
    wait_live(8'hFF);
    expect_counters_cleared();
    expect_register(REG_SCALE, other_scale, "SCALE kept through a core reset");
    settle_configuration();
    cold_restart();
    wait_frames(1);

    // Every reset together, with SEED and PERIOD of 0
    wait_next_position(5);
    fork
      core_reset_pulse(16);
      hreset_pulse(2, REG_SCALE, model.case_scale);
      rx_reset_pulse(0);
      rx_reset_pulse(1);
      rx_reset_pulse(2);
      rx_reset_pulse(3);
      rx_reset_pulse(4);
      rx_reset_pulse(5);
      rx_reset_pulse(6);
      rx_reset_pulse(7);
    join
    expect_register(REG_SCALE, SCALE_RESET, "SCALE written at hclk edge 2 after hresetn");
    configure(REG_SEED, 32'd0);
    configure(REG_PERIOD, 32'd0);
    configure(REG_SCALE, model.case_scale);
    configure(REG_CTRL, model.case_ctrl);
    settle_configuration();
    wait_live(8'hFF);
    expect_counters_cleared();
    cold_restart();
    wait_frames(1);
    expect_no_overwrite("resets");
    expect_quiet_status(8'h00, "resets");
  endtask

  // ===========================================================================
  // config: configuration written while running
  // ===========================================================================

  task automatic run_config();
    longint value;
    int period;
    watchdog_us = 100.0;
    power_on("traffic");
    expect_register(REG_ID, ID_VALUE, "identifier");

    // A restart without CTRL.run takes no lane
    configure(REG_SEED, model.case_seed);
    configure(REG_PERIOD, model.case_period);
    configure(REG_SCALE, model.case_scale);
    configure(REG_CTRL, model.case_ctrl & ~32'h1);
    settle_configuration();
    wait_live(8'hFF);
    cold_restart();

    // Long enough for the guard window and a sweep, had the lanes taken part
    wait_samples(0, model.sent[0] + 256 * (GROUPS + 2));
    read_counter(REG_SWEEPS, value);
    if (value != 0) fail("sweeps counted without CTRL.run");
    configure(REG_CTRL, model.case_ctrl);
    settle_configuration();
    restart(0);
    wait_frames(1);

    // SEED and SCALE written early in a period, lane 6 out and back in
    wait_next_position(2);
    period = model.periods;
    configure(REG_SEED, 32'h2C61);
    configure(REG_SCALE, (3 << 24) | (9 << 16) | 5);
    settle_configuration();
    configure(REG_CTRL, model.case_ctrl & ~32'h4000);
    settle_configuration();
    grid_strobe_point();
    restart(0);
    configure(REG_CTRL, model.case_ctrl);
    settle_configuration();
    grid_strobe_point();
    restart(0);

    // Written after the first final group: both wait for period 2
    wait_period_position(period, 12);
    configure(REG_SCALE, (1 << 24) | (8 << 16) | 2);
    configure(REG_PERIOD, 32'd2);
    wait_frames(period + 1);
    wait_frames(period + 2);
    expect_no_realignment("config");
    expect_no_overwrite("config");
    expect_quiet_status(8'h00, "config");
  endtask

  // ===========================================================================
  // stream: coef_ready at the duty bound plus and minus 2% and far below it
  // (DR-2), shift mode with a frame on the port, and the solver overrun
  // ===========================================================================

  // With scan_clk still, shift mode must pass none of the other clocks to a
  // register. Every output is held while a frame streams at full ready and
  // core_clk, the receive clocks and hclk run on, for SHIFT_STILL_HCLK cycles
  // of the slowest of them.
  localparam real SHIFT_STILL_HCLK = 10.0;

  task automatic shift_mode_still();
    logic [197:0] outputs;
    real entered;
    while (!coef_valid) @(negedge core_clk);
    ready_mode = READY_ALWAYS;
    foreach (rx_mode[lane]) rx_mode[lane] = RX_OFF;
    note_status_event();

    // The stopped buses are a gap, which takes every lane out at once
    for (int lane = 0; lane < 8; lane++) begin
      if (model.taking[lane]) model.lane_leaves(lane);
      rule_fresh[lane] = 1;
    end
    ahb_hold = 1;
    repeat (4) @(negedge hclk);
    while (ahb_done != ahb_asked) @(negedge hclk);
    repeat (2) @(negedge core_clk);

    // Entered in the high phase of core_clk, so that no mux makes a rising edge
    @(posedge core_clk);
    #0.1;
    entered = $realtime;
    shift_still = 1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    coef_ready = 1'b1;
    outputs = {coef_valid, coef_last, coef_data, cfg_hreadyout, cfg_hresp, cfg_hrdata, scan_out};
    repeat ($rtoi($ceil(SHIFT_STILL_HCLK * HCLK_PERIOD_NS / core_period_ns))) begin
      @(negedge core_clk);
      if ({coef_valid, coef_last, coef_data, cfg_hreadyout, cfg_hresp, cfg_hrdata, scan_out}
          !== outputs) begin
        fail("an output changed in shift mode with scan_clk still");
        break;
      end
    end

    // Left in the low phase of core_clk, after a cycle without ready. A
    // receive clock or hclk that is high then gives its domain one early
    // edge, with no sample or transfer on offer.
    @(negedge core_clk);
    coef_ready = 1'b0;
    @(negedge core_clk);
    #0.1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    shift_still = 0;
    note_shift_mode(entered);
    ahb_hold = 0;
    foreach (rx_mode[lane]) rx_mode[lane] = RX_RUN;
  endtask

  // The solver falls behind once a window is shorter than about 547 core
  // cycles, a core period above about 0.952 ns, at either grade. The overrun
  // step runs a period's final sweep and the first sweep of the next at a
  // fixed period inside that point, where nothing may be overwritten, and
  // then at one past it, where every accumulator of groups 4 to 6 is
  // overwritten. OVERWRITE must never fall, and a write clears it, also one
  // in the first cycle after an hclk reset, while the crossing is not yet up.
  // Frames are taken without a value check.
  localparam real    OVERRUN_INSIDE_NS = 0.92;
  localparam real    OVERRUN_PAST_NS   = 1.1;
  localparam longint OVERRUN_MINIMUM   = 3072;

  task automatic set_core_period(input real period);
    core_period_ns = period;
    $display("%0t: core clock period %0.3f ns", $time, core_period_ns);
  endtask

  // OVERWRITE read until the schedule reaches a position within a period
  task automatic follow_overwrite(input int period, input int position, inout longint previous);
    longint value;
    waiting_for = $sformatf("period %0d position %0d", period, position);
    while (model.periods < period
           || (model.periods == period && model.position_in_period() < position)) begin
      read_counter(REG_OVERWRITE, value);
      if (value < previous)
        fail($sformatf("OVERWRITE fell from %0d to %0d", previous, value));
      previous = value;
    end
    waiting_for = "";
  endtask

  task automatic overrun();
    longint previous, value;
    int period;
    unchecked_frames = 1;
    ready_mode = READY_ALWAYS;
    restart(0);

    // The banks of the lanes that rejoin at the restart are left out of the
    // period in progress, so the first final sweep that the solver meets
    // whole is that of the next period
    set_core_period(OVERRUN_INSIDE_NS);
    period = model.periods + 2;
    previous = 0;
    follow_overwrite(period, GROUPS, previous);
    $display("%0t: OVERWRITE %0d", $time, previous);
    if (previous != 0)
      fail($sformatf("%0d accumulators overwritten at %0.3f ns, inside the overrun point",
                     previous, core_period_ns));

    // Counted once the first sweep after the final sweep has been dumped
    set_core_period(OVERRUN_PAST_NS);
    follow_overwrite(period + 1, GROUPS + 1, previous);
    $display("%0t: OVERWRITE %0d", $time, previous);
    if (previous < OVERRUN_MINIMUM)
      fail($sformatf("OVERWRITE reads %0d at %0.3f ns, expected at least %0d", previous,
                     core_period_ns, OVERRUN_MINIMUM));

    // Traffic stops at a restart without CTRL.run
    configure(REG_CTRL, model.case_ctrl & ~32'h1);
    settle_configuration();
    wait_strobe_point();
    restart(0);
    repeat (1200) @(negedge core_clk);
    read_counter(REG_OVERWRITE, previous);
    read_counter(REG_OVERWRITE, value);
    if (value != previous || value == 0)
      fail($sformatf("OVERWRITE reads %0d, then %0d with no lane taking part", previous, value));

    // A write at hclk edge 1 after hresetn is refused, one at edge 3 clears
    hreset_pulse(1, REG_OVERWRITE, 32'h0);
    expect_register(REG_OVERWRITE, 32'(value), "OVERWRITE written at hclk edge 1 after hresetn");
    hreset_pulse();
    ahb_write(REG_OVERWRITE, 32'h0);
    expect_no_overwrite("OVERWRITE written in the first cycle after hresetn");
  endtask

  task automatic run_stream();
    logic [31:0] value;
    real bound;
    watchdog_us = 150.0;
    power_on("traffic");
    bound = 2048.0 / ((period_sweeps(model.case_period) - 1) * sweep_cycles_nominal());
    set_duty(1.02 * bound);
    start_case();
    wait_frames(1);
    ahb_read(REG_STATUS, value);
    if (value[16]) fail("overtake set with ready above the duty bound");

    loose_frames = 1;
    overtake_seen = 0;
    set_duty(0.98 * bound);
    wait_frames(2);
    ahb_read(REG_STATUS, value);
    $display("at 98%% of the bound: new values seen %0b, overtake %0b", overtake_seen,
             value[16]);
    if (overtake_seen && !value[16]) fail("a beat carried a new value without overtake");
    ahb_write(REG_STATUS, 32'h0001_0000);

    overtake_seen = 0;
    set_duty(0.20);
    wait_frames(3);
    ahb_read(REG_STATUS, value);
    if (!overtake_seen) fail("no beat was overtaken at 20% ready");
    if (!value[16]) fail("overtake not set after an overtaken frame");
    expect_no_overwrite("stream");

    // Every lane left at the gap of shift mode and takes part again from
    // the restart that starts the overrun
    shift_mode_still();
    wait_status_due();
    ahb_read(REG_STATUS, value);
    if (value[15:8] !== 8'hFF)
      fail($sformatf("gap flags %02h after the buses stopped for shift mode, expected ff",
                     value[15:8]));
    expect_taking();
    ahb_write(REG_STATUS, 32'h0000_FF00);
    overrun();
    expect_no_realignment("stream");
  endtask
