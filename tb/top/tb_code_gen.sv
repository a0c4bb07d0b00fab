// =============================================================================
// tb_code_gen.sv
// Code generator pacing, verdicts and repeats with modelled lanes
// =============================================================================

`timescale 1ns / 1ps

module tb_code_gen;

  import sie_pkg::*;

  localparam int SAMPLES = WINDOW_SAMPLES;
  localparam int PERIOD_LOG2 = 1;
  localparam int SWEEPS = 1 << PERIOD_LOG2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_strobe = 1'b0;
  logic cfg_run = 1'b1;
  logic [LANES-1:0] cfg_lane_enable = '1;
  logic [PN_W-1:0] cfg_seed = 15'h1234;
  logic [LANES-1:0] live_in = '1;
  logic [LANES-1:0] gap_in = '0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Code generator and boundary registers
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]    enable;
  logic [LANES-1:0]    leave;
  logic                restart;
  logic                desc_toggle;
  logic [PN_W-1:0]     desc_pn;
  logic [STREAM_W-1:0] desc_stream;
  logic [COUNT_W-1:0]  desc_count;
  logic                desc_first;
  logic                desc_last;
  logic                desc_guard;
  logic                desc_verdict_valid;
  logic                desc_verdict_keep;
  logic [LANES-1:0]    taking_part;
  logic [LANES-1:0]    final_mask;
  logic                final_kept;
  logic [GROUP_W-1:0]  final_group;
  logic [31:0]         sweeps;
  logic [31:0]         slots;
  logic [31:0]         discards;
  logic [31:0]         realigns;
  logic [31:0]         lags;
  logic [LANES-1:0]    port_window;
  logic [LANES-1:0]    port_live;
  logic [LANES-1:0]    port_gap;
  logic [LANES-1:0]    port_realign;

  top_code_gen dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .slot_strobe        (slot_strobe),
    .cfg_run            (cfg_run),
    .cfg_lane_enable    (cfg_lane_enable),
    .cfg_period_log2    (3'(PERIOD_LOG2)),
    .cfg_seed           (cfg_seed),
    .live               (port_live),
    .window             (port_window),
    .gap                (port_gap),
    .realign            (port_realign),
    .enable             (enable),
    .leave              (leave),
    .restart            (restart),
    .desc_toggle        (desc_toggle),
    .desc_pn            (desc_pn),
    .desc_stream        (desc_stream),
    .desc_count         (desc_count),
    .desc_first         (desc_first),
    .desc_last          (desc_last),
    .desc_guard         (desc_guard),
    .desc_verdict_valid (desc_verdict_valid),
    .desc_verdict_keep  (desc_verdict_keep),
    .taking_part        (taking_part),
    .final_mask         (final_mask),
    .final_kept         (final_kept),
    .final_group        (final_group),
    .sweeps             (sweeps),
    .slots              (slots),
    .discards           (discards),
    .realigns           (realigns),
    .lags               (lags)
  );

  // Common sample timing at 491.52 / 1125 samples per cycle
  int  phase;
  logic arrival;

  always @(posedge clk) begin
    phase = phase + 4369;
    arrival <= (phase >= 10000);
    if (phase >= 10000) begin
      phase = phase - 10000;
    end
  end

  int errors;
  int leave_cycles;
  int verdict_discards_pending;
  logic pause_lane0 = 1'b0;
  logic pause_lane5 = 1'b0;

  // Keep record of every lane: stream, count, first and last of each kept window
  int kept_stream [LANES][$];
  int kept_count  [LANES][$];
  int kept_first  [LANES][$];
  int kept_last   [LANES][$];

  function automatic logic [PN_W-1:0] pn_after(input logic [PN_W-1:0] seed, input int windows);
    logic [PN_W-1:0] state = seed;
    for (int step = 0; step < windows * WINDOW_SAMPLES; step++) begin
      state = {state[PN_W-2:0], state[PN_W-1] ^ state[PN_W-2]};
    end
    return state;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                core_reset;
    logic                code_toggle;
    logic [PN_W-1:0]     code_pn;
    logic [STREAM_W-1:0] code_stream;
    logic [COUNT_W-1:0]  code_count;
    logic                code_first;
    logic                code_last;
    logic                code_guard;
    logic                code_verdict_valid;
    logic                code_verdict_keep;
    logic                ctl_enable;
    logic                ctl_restart;
    logic [SLOT_W-1:0]   ctl_slot_length;
    logic                ctl_leave;
    logic                stat_window;
    logic                stat_live;
    logic                stat_gap;
    logic [31:0]         chip0_unused;
    logic                overflow_unused;

    top_lane_port u_port (
      .clk                (clk),
      .rst_n              (rst_n),
      .desc_toggle        (desc_toggle),
      .desc_pn            (desc_pn),
      .desc_stream        (desc_stream),
      .desc_count         (desc_count),
      .desc_first         (desc_first),
      .desc_last          (desc_last),
      .desc_guard         (desc_guard),
      .desc_verdict_valid (desc_verdict_valid),
      .desc_verdict_keep  (desc_verdict_keep),
      .restart            (restart),
      .enable             (enable[lane]),
      .slot_length        (SLOT_W'(SLOT_SAMPLES)),
      .leave              (leave[lane]),
      .core_reset         (core_reset),
      .code_toggle        (code_toggle),
      .code_pn            (code_pn),
      .code_stream        (code_stream),
      .code_count         (code_count),
      .code_first         (code_first),
      .code_last          (code_last),
      .code_guard         (code_guard),
      .code_verdict_valid (code_verdict_valid),
      .code_verdict_keep  (code_verdict_keep),
      .ctl_enable         (ctl_enable),
      .ctl_restart        (ctl_restart),
      .ctl_slot_length    (ctl_slot_length),
      .ctl_leave          (ctl_leave),
      .stat_chip0         ('0),
      .stat_overflow      (1'b0),
      .stat_gap           (stat_gap),
      .stat_realign       (1'b0),
      .stat_window        (stat_window),
      .stat_live          (stat_live),
      .chip0              (chip0_unused),
      .overflow           (overflow_unused),
      .gap                (port_gap[lane]),
      .realign            (port_realign[lane]),
      .window             (port_window[lane]),
      .live               (port_live[lane])
    );

    // -------------------------------------------------------------------------
    // Lane window model, registered at its ports like the lane
    // -------------------------------------------------------------------------

    logic                toggle_q;
    logic                toggle_seen;
    logic [PN_W-1:0]     pn_q;
    logic [STREAM_W-1:0] stream_q;
    logic [COUNT_W-1:0]  count_q;
    logic                first_q;
    logic                last_q;
    logic                guard_q;
    logic                verdict_valid_q;
    logic                verdict_keep_q;
    logic                enable_q;
    logic                restart_q;
    logic                leave_q;
    logic                guard_start;
    logic [3:0]          delay_line;
    int                  backlog;

    logic                next_valid;
    logic [PN_W-1:0]     next_pn;
    int                  next_stream;
    int                  next_count;
    logic                next_first;
    logic                next_last;
    logic                next_guard;
    logic                part;
    logic                in_guard;
    int                  position;
    int                  window_index;
    logic                fold;
    int                  fold_stream;
    int                  fold_count;
    logic                fold_first;
    logic                fold_last;
    logic                pending;
    int                  pending_stream;
    int                  pending_count;
    logic                pending_first;
    logic                pending_last;
    logic [PN_W-1:0]     seed;

    assign stat_live = live_in[lane] & rst_n;

    // Descriptor of a window that the lane starts
    task automatic take_descriptor(input int index);
      if (!next_valid) begin
        $error("lane %0d starts window %0d without a descriptor", lane, index);
        errors++;
      end else if (next_pn !== pn_after(seed, index)) begin
        $error("lane %0d window %0d PN %h, expected %h", lane, index, next_pn, pn_after(seed, index));
        errors++;
      end
      if ((index == 0) != next_guard) begin
        $error("lane %0d window %0d guard flag %0b", lane, index, next_guard);
        errors++;
      end
    endtask

    // The guard window starts two edges after the restart is registered,
    // whatever the samples, and chip 0 is the first sample popped after that.
    // A gap or a lag take-out ends the lane's part in the slot at once.
    always @(posedge clk) begin
      automatic logic new_descriptor;
      automatic logic pop;
      toggle_q        <= code_toggle;
      pn_q            <= code_pn;
      stream_q        <= code_stream;
      count_q         <= code_count;
      first_q         <= code_first;
      last_q          <= code_last;
      guard_q         <= code_guard;
      verdict_valid_q <= code_verdict_valid;
      verdict_keep_q  <= code_verdict_keep;
      enable_q        <= ctl_enable;
      restart_q       <= ctl_restart;
      leave_q         <= ctl_leave;
      toggle_seen     <= toggle_q;
      delay_line      <= {delay_line[2:0], arrival};
      stat_gap        <= gap_in[lane] & stat_live;

      if (core_reset || !stat_live) begin
        next_valid  <= 1'b0;
        part        <= 1'b0;
        pending     <= 1'b0;
        fold        <= 1'b0;
        stat_window <= 1'b0;
        guard_start <= 1'b0;
        backlog     = 0;
        position    <= 0;
      end else begin
        new_descriptor = (toggle_q != toggle_seen);
        if (delay_line[lane % 4] && !(lane == 0 && pause_lane0) && !(lane == 5 && pause_lane5)) begin
          backlog = backlog + 1;
        end
        pop = (backlog > 0) && !restart_q && !guard_start;
        if (pop) begin
          backlog = backlog - 1;
        end
        guard_start <= restart_q;

        // Verdict on the pending window, before a restart drops it
        if (pending && new_descriptor && verdict_valid_q) begin
          pending <= 1'b0;
          if (verdict_keep_q) begin
            kept_stream[lane].push_back(pending_stream);
            kept_count[lane].push_back(pending_count);
            kept_first[lane].push_back(pending_first);
            kept_last[lane].push_back(pending_last);
          end
        end else if (pending && restart_q) begin
          pending <= 1'b0;
        end

        if (new_descriptor) begin
          next_valid  <= 1'b1;
          next_pn     <= pn_q;
          next_stream <= stream_q;
          next_count  <= count_q;
          next_first  <= first_q;
          next_last   <= last_q;
          next_guard  <= guard_q;
        end

        if (leave_q || gap_in[lane]) begin
          part <= 1'b0;
          fold <= 1'b0;
        end else if (restart_q) begin
          part         <= stat_live & enable_q;
          in_guard     <= 1'b1;
          position     <= 0;
          fold         <= 1'b0;
          window_index <= 0;
          seed         <= tb_code_gen.cfg_seed;
          if (!new_descriptor) begin
            next_valid <= 1'b0;
          end
        end else if (guard_start) begin
          if (part) begin
            stat_window <= ~stat_window;
            take_descriptor(0);
            window_index <= 1;
          end
          if (!new_descriptor) begin
            next_valid <= 1'b0;
          end
        end else if (pop && part) begin
          in_guard <= 1'b0;
          position <= (position + 1) % SAMPLES;
          if (position == 0 && !in_guard) begin
            stat_window <= ~stat_window;
            take_descriptor(window_index);
            fold         <= next_valid & ~next_guard;
            fold_stream  <= next_stream;
            fold_count   <= next_count;
            fold_first   <= next_first;
            fold_last    <= next_last;
            window_index <= window_index + 1;
            if (!new_descriptor) begin
              next_valid <= 1'b0;
            end
          end
          if (position == SAMPLES - 1 && fold) begin
            if (pending && !(new_descriptor && verdict_valid_q)) begin
              $error("lane %0d ends a window while the previous one has no verdict", lane);
              errors++;
            end
            pending        <= 1'b1;
            pending_stream <= fold_stream;
            pending_count  <= fold_count;
            pending_first  <= fold_first;
            pending_last   <= fold_last;
            fold           <= 1'b0;
          end
        end
      end
    end

    // A discard that reaches a lane with a pending window is a strobe that
    // fell between two lanes' window ends.
    always @(posedge clk) begin
      if (pending && (toggle_q != toggle_seen) && verdict_valid_q && !verdict_keep_q) begin
        verdict_discards_pending++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int finals;

  always @(posedge clk) begin
    if (final_kept) begin
      finals++;
    end
  end

  // Stimulus changes on falling edges, clear of the sampling edge.
  task automatic strobe_at(input int cycles);
    repeat (cycles) @(negedge clk);
    slot_strobe = 1'b1;
    repeat ($urandom_range(1, 3)) @(negedge clk);
    slot_strobe = 1'b0;
  endtask

  initial begin
    errors = 0;
    finals = 0;
    leave_cycles = 0;
    phase = 0;
    verdict_discards_pending = 0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    // Plain running
    strobe_at(1);
    repeat (40 * SAMPLES * 3) @(posedge clk);

    // Strobes swept across a window end, in guard windows and twice in a row
    for (int offset = 0; offset <= 16; offset++) begin
      wait (g_lane[0].position == SAMPLES - 4 && g_lane[0].window_index > 2);
      strobe_at(offset);
      repeat (SAMPLES * 7) @(posedge clk);
    end

    // The same with lane 0's samples held up for 40 cycles after the strobe,
    // a lag within the limit
    for (int offset = 0; offset <= 16; offset++) begin
      wait (g_lane[0].position == SAMPLES - 4 && g_lane[0].window_index > 2);
      repeat (offset) @(negedge clk);
      slot_strobe = 1'b1;
      repeat (4) @(negedge clk);
      pause_lane0 = 1'b1;
      slot_strobe = 1'b0;
      repeat (40) @(negedge clk);
      pause_lane0 = 1'b0;
      repeat (SAMPLES * 7) @(posedge clk);
    end
    for (int n = 0; n < 30; n++) begin
      strobe_at($urandom_range(0, SAMPLES * 6));
      if ($urandom_range(0, 3) == 0) begin
        strobe_at($urandom_range(3, 20));
      end
    end
    repeat (SAMPLES * 3 * 40) @(posedge clk);
    if (lags != 0) begin
      $error("%0d lanes taken out for a lag within the limit", lags);
      errors++;
    end

    // Lane 5 lags past the limit in mid-slot, then has a gap in a later
    // slot, and each time the others run on
    leave_check(1'b0);
    leave_check(1'b1);
    if (lags != 1 || leave_cycles != 1) begin
      $error("LAGS %0d and %0d ctl_leave cycles at lane 5, expected one of each", lags, leave_cycles);
      errors++;
    end

    // Lane 5 leaves and comes back at a later restart
    live_in[5] = 1'b0;
    repeat (SAMPLES * 30) @(posedge clk);
    live_in[5] = 1'b1;
    repeat (SAMPLES * 10) @(posedge clk);
    strobe_at(1);
    repeat (SAMPLES * 3 * 30) @(posedge clk);

    check_schedule();
    $display("tb_code_gen: %0d windows kept at lane 0, %0d slots, %0d discards, %0d sweeps, %0d pending windows discarded",
             kept_stream[0].size(), slots, discards, sweeps, verdict_discards_pending);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_code_gen: %0d errors", errors);
    end
    $finish;
  end

  // Take-out of lane 5 for a lag or a gap in mid-window, and its return at
  // the next restart
  always @(posedge clk) begin
    if (g_lane[5].ctl_leave) begin
      leave_cycles++;
    end
  end

  task automatic leave_check(input bit by_gap);
    automatic int lags_before = lags;
    wait (g_lane[5].position == SAMPLES / 2 && g_lane[5].window_index > 2);
    @(negedge clk);
    if (by_gap) begin
      gap_in[5] = 1'b1;
      @(negedge clk);
      gap_in[5] = 1'b0;
      repeat (10) @(negedge clk);
    end else begin
      pause_lane5 = 1'b1;
      repeat (LAG_CYCLES + 2 * SAMPLES) @(negedge clk);
      pause_lane5 = 1'b0;
    end
    if (taking_part != ~(LANES'(1) << 5)) begin
      $error("taking part %b after lane 5 %s", taking_part, by_gap ? "had a gap" : "lagged");
      errors++;
    end
    if (lags - lags_before != (by_gap ? 0 : 1)) begin
      $error("LAGS went from %0d to %0d", lags_before, lags);
      errors++;
    end
    repeat (SAMPLES * 3 * 4) @(posedge clk);
    strobe_at(1);
    repeat (SAMPLES * 3 * 4) @(posedge clk);
    if (taking_part != '1) begin
      $error("taking part %b after the restart", taking_part);
      errors++;
    end
  endtask

  // Every lane that took part throughout keeps the same windows, and they
  // follow the group schedule with no group lost or repeated.
  task automatic check_schedule();
    for (int n = 0; n < kept_stream[0].size(); n++) begin
      automatic int group = n % GROUPS;
      automatic int sweep = (n / GROUPS) % SWEEPS;
      automatic int count = (LANE_STREAMS - group * STREAMS < STREAMS) ? LANE_STREAMS - group * STREAMS : STREAMS;
      if (kept_stream[0][n] != group * STREAMS || kept_count[0][n] != count
          || kept_first[0][n] != (sweep == 0) || kept_last[0][n] != (sweep == SWEEPS - 1)) begin
        $error("kept window %0d: stream %0d count %0d first %0d last %0d, expected group %0d sweep %0d",
               n, kept_stream[0][n], kept_count[0][n], kept_first[0][n], kept_last[0][n], group, sweep);
        errors++;
        break;
      end
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane == 5) begin
        continue;
      end
      if (kept_stream[lane] != kept_stream[0] || kept_count[lane] != kept_count[0]
          || kept_first[lane] != kept_first[0] || kept_last[lane] != kept_last[0]) begin
        $error("lane %0d kept %0d windows, lane 0 kept %0d, or they differ", lane, kept_stream[lane].size(), kept_stream[0].size());
        errors++;
      end
    end
    if (sweeps != kept_stream[0].size() / GROUPS) begin
      $error("SWEEPS %0d, lanes completed %0d", sweeps, kept_stream[0].size() / GROUPS);
      errors++;
    end
    if (finals != kept_stream[0].size() / (GROUPS * SWEEPS) * GROUPS + ((kept_stream[0].size() % (GROUPS * SWEEPS)) > GROUPS * (SWEEPS - 1) ? (kept_stream[0].size() % (GROUPS * SWEEPS)) - GROUPS * (SWEEPS - 1) : 0)) begin
      $error("final groups %0d do not match the kept windows", finals);
      errors++;
    end
    if (verdict_discards_pending == 0) begin
      $error("no strobe fell between two lanes' window ends");
      errors++;
    end
    if (kept_stream[0].size() < 4 * GROUPS * SWEEPS) begin
      $error("only %0d windows kept", kept_stream[0].size());
      errors++;
    end
  endtask

endmodule
