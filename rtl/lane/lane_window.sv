// =============================================================================
// lane_window.sv
// Descriptor, slot restart and window schedule of the lane
// =============================================================================

module lane_window
  import sie_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_hold,
  input  logic                      live,

  // Code broadcast and control ports
  input  logic                      code_toggle,
  input  logic [PN_W-1:0]           code_pn,
  input  logic [STREAM_W-1:0]       code_stream,
  input  logic [COUNT_W-1:0]        code_count,
  input  logic                      code_first,
  input  logic                      code_last,
  input  logic                      code_guard,
  input  logic                      code_verdict_valid,
  input  logic                      code_verdict_keep,
  input  logic                      ctl_enable,
  input  logic                      ctl_restart,
  input  logic [SLOT_W-1:0]         ctl_slot_length,
  input  logic                      ctl_leave,
  input  logic                      gap_event,

  // FIFO
  output logic                      read_enable,
  input  logic                      pop,

  // Chip expander
  output logic                      pn_load,
  output logic [PN_W-1:0]           pn_state,

  // Fold tags of the popped sample
  output logic [STREAM_W-1:0]       first_stream,
  output logic                      fold,
  output logic                      fold_set,
  output logic                      clear,
  output logic [STREAMS-1:0]        mask,

  // Dump
  input  logic [1:0]                set_busy,
  output logic                      restart,
  output logic                      verdict,
  output logic                      verdict_keep,
  output logic                      window_done,
  output logic                      done_set,
  output logic [STREAM_W-1:0]       done_stream,
  output logic [COUNT_W-1:0]        done_count,
  output logic                      done_first,
  output logic                      done_last,

  // Status
  output logic                      stat_window,
  output logic [SAMPLE_COUNT_W-1:0] stat_chip0,
  output logic                      stat_realign
);

  // Input registers
  logic                toggle_q;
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
  logic [SLOT_W-1:0]   slot_length_q;

  always_ff @(posedge core_clk) begin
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
    slot_length_q   <= ctl_slot_length;
  end

  // New descriptor
  logic toggle_seen;
  logic new_descriptor;

  always_ff @(posedge core_clk) begin
    toggle_seen <= toggle_q;
  end

  assign new_descriptor = (toggle_q ^ toggle_seen) & ~core_hold;
  assign restart        = restart_q & ~core_hold;
  assign verdict        = new_descriptor & verdict_valid_q;
  assign verdict_keep   = verdict_keep_q;

  // Next-window register
  logic                next_valid;
  logic [PN_W-1:0]     next_pn;
  logic [STREAM_W-1:0] next_stream;
  logic [COUNT_W-1:0]  next_count;
  logic                next_first;
  logic                next_last;
  logic                next_guard;

  always_ff @(posedge core_clk) begin
    if (new_descriptor) begin
      next_pn     <= pn_q;
      next_stream <= stream_q;
      next_count  <= count_q;
      next_first  <= first_q;
      next_last   <= last_q;
      next_guard  <= guard_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Chip 0 of the slot
  // ---------------------------------------------------------------------------

  // The slot position is the index, from chip 0, of the next sample to be
  // popped. A restart within one sample of the expected chip 0 keeps it, since
  // the restart crosses from the core clock and lands on either side of it.
  logic [SLOT_W-1:0] slot_last;
  logic [SLOT_W-1:0] slot_position;
  logic              aligned;
  logic              joining;
  logic              leaving;
  logic              chip0_next;
  logic              chip0_passed;
  logic              chip0_ahead;
  logic              keep_chip0;
  logic              realign;

  always_ff @(posedge core_clk) begin
    slot_last <= slot_length_q - 1'b1;
  end

  assign joining      = live & enable_q;
  assign leaving      = gap_event | leave_q;
  assign chip0_next   = slot_position == '0;
  assign chip0_passed = slot_position == SLOT_W'(1);
  assign chip0_ahead  = slot_position == slot_last;
  assign keep_chip0   = aligned & (chip0_next | chip0_passed | chip0_ahead);
  assign realign      = restart_q & joining & aligned & ~keep_chip0 & ~leaving;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      slot_position <= '0;
    end else if (restart_q && !keep_chip0) begin
      slot_position <= '0;
    end else if (pop) begin
      slot_position <= (slot_position >= slot_last) ? '0 : slot_position + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot participation
  // ---------------------------------------------------------------------------

  // A gap or a lag takes the lane out at once, and it joins again at the next
  // restart with a new chip 0. The guard window starts one edge after the
  // restart is registered, whatever the samples, and takes its descriptor
  // then; its PN register is loaded at chip 0. When chip 0 was popped just
  // before the restart, the count starts one sample in; when chip 0 is one
  // sample ahead, the next sample is skipped. No sample is popped in the two
  // cycles of the restart, so chip 0 never comes before the guard's PN.
  logic            taking_part;
  logic            skip;
  logic            late_start;
  logic            in_guard;
  logic            guard_start;
  logic [PN_W-1:0] guard_pn;
  logic [7:0]      position;
  logic            chip0_pop;
  logic            window_start;
  logic            window_end;

  assign read_enable  = ~restart_q & ~guard_start;
  assign chip0_pop    = pop & taking_part & ~skip & in_guard & (position == {7'd0, late_start});
  assign window_start = pop & taking_part & ~skip & ~in_guard & (position == 8'd0);
  assign window_end   = pop & taking_part & (position == 8'(WINDOW_SAMPLES - 1));

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      taking_part <= 1'b0;
      aligned     <= 1'b0;
      skip        <= 1'b0;
      late_start  <= 1'b0;
      in_guard    <= 1'b0;
      position    <= '0;
    end else if (leaving) begin
      taking_part <= 1'b0;
      aligned     <= 1'b0;
    end else if (restart_q) begin
      taking_part <= joining;
      aligned     <= joining;
      skip        <= keep_chip0 & chip0_ahead;
      late_start  <= keep_chip0 & chip0_passed;
      in_guard    <= 1'b1;
      position    <= (keep_chip0 & chip0_passed) ? 8'd1 : 8'd0;
    end else if (pop && taking_part) begin
      if (skip) begin
        skip <= 1'b0;
      end else begin
        position <= position + 1'b1;
      end
      if (chip0_pop) begin
        late_start <= 1'b0;
        in_guard   <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      guard_start <= 1'b0;
    end else begin
      guard_start <= restart_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (guard_start) begin
      guard_pn <= next_pn;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      next_valid <= 1'b0;
    end else if (new_descriptor) begin
      next_valid <= 1'b1;
    end else if (restart_q || guard_start || window_start) begin
      next_valid <= 1'b0;
    end
  end

  // Group of the next window, cut at the stream count, the slot count and stream 31
  logic [STREAM_W:0]  streams_left;
  logic [COUNT_W-1:0] group_count;
  logic               start_fold;
  logic               start_set;

  always_comb begin
    streams_left = (STREAM_W+1)'(LANE_STREAMS) - (STREAM_W+1)'(next_stream);
    group_count  = next_count;
    if (group_count > COUNT_W'(STREAMS)) begin
      group_count = COUNT_W'(STREAMS);
    end
    if ((STREAM_W+1)'(group_count) > streams_left) begin
      group_count = streams_left[COUNT_W-1:0];
    end
  end

  assign start_set  = set_busy[0];
  assign start_fold = next_valid & ~next_guard & (group_count != '0) & ~(set_busy[0] & set_busy[1]);

  // Current window
  logic                window_fold;
  logic                window_set;
  logic [COUNT_W-1:0]  window_count;
  logic                window_first;
  logic                window_last;
  logic [STREAMS-1:0]  window_mask;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      window_fold <= 1'b0;
      window_set  <= 1'b0;
      window_mask <= '0;
    end else if (restart_q) begin
      window_fold <= 1'b0;
    end else if (window_start) begin
      window_fold <= start_fold;
      window_set  <= start_set;
      for (int slot = 0; slot < STREAMS; slot++) begin
        window_mask[slot] <= COUNT_W'(slot) < group_count;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_start) begin
      first_stream <= next_stream;
      window_count <= group_count;
      window_first <= next_first;
      window_last  <= next_last;
    end
  end

  // Completed window, handed to the dump
  assign window_done = window_end & window_fold;
  assign done_set    = window_set;
  assign done_stream = first_stream;
  assign done_count  = window_count;
  assign done_first  = window_first;
  assign done_last   = window_last;

  // PN load at a window's first sample and at chip 0, one step on when the
  // count starts one sample in
  logic [PN_W-1:0] chip0_pn;

  assign chip0_pn = late_start ? {guard_pn[PN_W-2:0], guard_pn[PN_W-1] ^ guard_pn[PN_W-2]} : guard_pn;
  assign pn_load  = chip0_pop | (window_start & next_valid);
  assign pn_state = chip0_pop ? chip0_pn : next_pn;

  // Tags of the sample now in the FIFO output register
  logic popped_q;
  logic clear_q;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      popped_q <= 1'b0;
      clear_q  <= 1'b0;
    end else begin
      popped_q <= pop & taking_part;
      clear_q  <= position < 8'(CHIPS);
    end
  end

  assign fold     = popped_q & window_fold;
  assign fold_set = window_set;
  assign clear    = clear_q;
  assign mask     = window_mask;

  // Status
  logic [SAMPLE_COUNT_W-1:0] sample_count;
  logic [SAMPLE_COUNT_W-1:0] previous_count;

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      sample_count <= '0;
    end else if (pop) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      previous_count <= sample_count;
    end
  end

  // The guard window is flipped a fixed two edges after the restart, so that
  // the top sees every lane's guard window together
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      stat_window  <= 1'b0;
      stat_chip0   <= '0;
      stat_realign <= 1'b0;
    end else begin
      if ((guard_start && taking_part) || window_start) begin
        stat_window <= ~stat_window;
      end
      if (chip0_pop) begin
        stat_chip0 <= late_start ? previous_count : sample_count;
      end
      stat_realign <= realign;
    end
  end

endmodule
