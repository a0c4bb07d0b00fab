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
  output logic [SAMPLE_COUNT_W-1:0] stat_chip0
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

  // Slot participation
  logic       taking_part;
  logic       chip0_pending;
  logic [7:0] position;
  logic       window_start;
  logic       window_end;

  assign read_enable  = ~restart_q;
  assign window_start = pop & taking_part & (position == 8'd0);
  assign window_end   = pop & taking_part & (position == 8'(WINDOW_SAMPLES - 1));

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      taking_part   <= 1'b0;
      chip0_pending <= 1'b0;
      position      <= '0;
    end else if (restart_q) begin
      taking_part   <= live & enable_q;
      chip0_pending <= live & enable_q;
      position      <= '0;
    end else if (pop && taking_part) begin
      chip0_pending <= 1'b0;
      position      <= position + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      next_valid <= 1'b0;
    end else if (new_descriptor) begin
      next_valid <= 1'b1;
    end else if (restart_q || window_start) begin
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

  // PN load at a window's first sample
  assign pn_load  = window_start & next_valid;
  assign pn_state = next_pn;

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

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      sample_count <= '0;
    end else if (pop) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      stat_window <= 1'b0;
      stat_chip0  <= '0;
    end else begin
      if (window_start) begin
        stat_window <= ~stat_window;
      end
      if (pop && taking_part && chip0_pending) begin
        stat_chip0 <= sample_count;
      end
    end
  end

endmodule
