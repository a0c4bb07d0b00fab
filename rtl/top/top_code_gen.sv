// =============================================================================
// top_code_gen.sv
// Window descriptors, group schedule, pacing and verdicts
// =============================================================================

module top_code_gen
  import sie_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Timing unit
  input  logic                    slot_strobe,

  // Configuration
  input  logic                    cfg_run,
  input  logic [LANES-1:0]        cfg_lane_enable,
  input  logic [2:0]              cfg_period_log2,
  input  logic [PN_W-1:0]         cfg_seed,

  // Captured lane status
  input  logic [LANES-1:0]        live,
  input  logic [LANES-1:0]        window,
  input  logic [LANES-1:0]        gap,
  input  logic [LANES-1:0]        realign,

  // Lane control
  output logic [LANES-1:0]        enable,
  output logic [LANES-1:0]        leave,
  output logic                    restart,
  output logic                    desc_toggle,
  output logic [PN_W-1:0]         desc_pn,
  output logic [STREAM_W-1:0]     desc_stream,
  output logic [COUNT_W-1:0]      desc_count,
  output logic                    desc_first,
  output logic                    desc_last,
  output logic                    desc_guard,
  output logic                    desc_verdict_valid,
  output logic                    desc_verdict_keep,

  // Participation and final groups
  output logic [LANES-1:0]        taking_part,
  output logic                    final_kept,
  output logic [GROUP_W-1:0]      final_group,
  output logic [LANES-1:0]        final_mask,

  // Counters
  output logic [31:0]             sweeps,
  output logic [31:0]             slots,
  output logic [31:0]             discards,
  output logic [31:0]             realigns,
  output logic [31:0]             lags
);

  // Flips that arrive in the first cycles after a restart belong to the cut
  // window. A lane registers the restart two edges after the restart
  // register here and flips for its guard window two edges after that at the
  // earliest, so the blank ignores lane flips up to one edge before that.
  localparam int RESTART_BLANK = 5;
  localparam int BLANK_W       = $clog2(RESTART_BLANK + 1);
  localparam int SWEEP_W       = 7;
  localparam int LAG_W         = $clog2(LAG_CYCLES + 1);

  // ---------------------------------------------------------------------------
  // PN state of the next window
  // ---------------------------------------------------------------------------

  typedef logic [PN_W-1:0][PN_W-1:0] pn_matrix_t;

  function automatic logic [PN_W-1:0] pn_step(input logic [PN_W-1:0] state);
    return {state[PN_W-2:0], state[PN_W-1] ^ state[PN_W-2]};
  endfunction

  // Column i is the state reached from the unit vector i after one window.
  function automatic pn_matrix_t window_columns();
    pn_matrix_t       columns;
    logic [PN_W-1:0]  state;
    for (int column = 0; column < PN_W; column++) begin
      state = '0;
      state[column] = 1'b1;
      for (int step = 0; step < WINDOW_SAMPLES; step++) begin
        state = pn_step(state);
      end
      columns[column] = state;
    end
    return columns;
  endfunction

  localparam pn_matrix_t WINDOW_STEP = window_columns();

  function automatic logic [PN_W-1:0] pn_window(input logic [PN_W-1:0] state);
    logic [PN_W-1:0] result;
    result = '0;
    for (int column = 0; column < PN_W; column++) begin
      if (state[column]) begin
        result = result ^ WINDOW_STEP[column];
      end
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot strobe
  // ---------------------------------------------------------------------------

  logic strobe_pin;
  logic strobe_seen;
  logic strobe_event;

  always_ff @(posedge clk) begin
    strobe_pin <= slot_strobe;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
    end else begin
      strobe_seen <= strobe_pin;
    end
  end

  assign strobe_event = strobe_pin & ~strobe_seen;

  // ---------------------------------------------------------------------------
  // Participation and pacing
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]   window_seen;
  logic [LANES-1:0]   flip;
  logic [LANES-1:0]   started;
  logic [BLANK_W-1:0] blank;
  logic               advance;
  logic [LAG_W-1:0]   lag_count;
  logic [LANES-1:0]   lagging;

  assign enable  = live & cfg_lane_enable & {LANES{cfg_run}};
  assign flip    = window ^ window_seen;
  assign advance = (taking_part != '0) && ((started | ~taking_part) == '1);

  // A lane that has not started a window within LAG_CYCLES of the first lane
  // to start it is taken out, because a leading lane holds only two windows.
  assign lagging = (lag_count == LAG_W'(LAG_CYCLES)) ? (taking_part & ~started) : '0;

  // The participation mask is taken from the same value that each lane port
  // registers beside the restart, so the top and every lane agree on it. A
  // gap or a lag takes a lane out until the next restart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_seen <= '0;
      taking_part <= '0;
      started     <= '0;
      blank       <= '0;
      lag_count   <= '0;
      leave       <= '0;
    end else begin
      window_seen <= window;
      leave       <= lagging;
      if (restart) begin
        taking_part <= enable;
      end else begin
        taking_part <= taking_part & live & ~gap & ~lagging;
      end
      if (strobe_event) begin
        started <= '0;
        blank   <= BLANK_W'(RESTART_BLANK);
      end else if (advance) begin
        started <= '0;
      end else if (blank != '0) begin
        blank   <= blank - 1'b1;
      end else begin
        started <= started | flip;
      end
      if (strobe_event || advance) begin
        lag_count <= '0;
      end else if (((started & taking_part) != '0) && (lag_count != LAG_W'(LAG_CYCLES))) begin
        lag_count <= lag_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group schedule
  // ---------------------------------------------------------------------------

  // A window entry: whether it folds a group, and where in the schedule.
  typedef struct packed {
    logic               real_window;
    logic               period_tag;
    logic [GROUP_W-1:0] group;
    logic [SWEEP_W-1:0] sweep;
    logic [2:0]         period_log2;
    logic               last;
  } window_t;

  window_t            folding;
  window_t            issued;
  window_t            issue_entry;
  window_t            rewind_entry;
  logic [GROUP_W-1:0] rewind_group;
  logic [SWEEP_W-1:0] rewind_sweep;
  logic [2:0]         rewind_log2;
  logic               rewind_tag;
  logic [GROUP_W-1:0] issue_group;
  logic [SWEEP_W-1:0] issue_sweep;
  logic [2:0]         issue_log2;
  logic [2:0]         entry_log2;
  logic               period_start;
  logic [SWEEP_W-1:0] sweep_limit;
  logic               keep;
  logic               rewind;
  logic [PN_W-1:0]    pn_state;
  logic               period_tag;
  logic [LANES-1:0]   period_mask;
  logic [LANES-1:0]   previous_mask;
  logic [LANES-1:0]   aligned_part;

  // A lane that realigns at a restart is left out of the period in progress,
  // as is one that leaves
  assign aligned_part = taking_part & ~realign;

  assign period_start = (issue_group == '0) && (issue_sweep == '0);
  assign entry_log2   = period_start ? cfg_period_log2 : issue_log2;
  assign sweep_limit  = SWEEP_W'((1 << entry_log2) - 1);

  always_comb begin
    issue_entry.real_window = 1'b1;
    issue_entry.period_tag  = period_start ? ~period_tag : period_tag;
    issue_entry.group       = issue_group;
    issue_entry.sweep       = issue_sweep;
    issue_entry.period_log2 = entry_log2;
    issue_entry.last        = (issue_sweep == sweep_limit);
  end

  // A restart keeps the window that every lane has just ended, and discards
  // every later one, so the schedule rewinds to the oldest discarded entry.
  assign keep   = advance & folding.real_window;
  assign rewind = strobe_event & (issued.real_window | (folding.real_window & ~advance));

  assign rewind_entry = (folding.real_window && !advance) ? folding : issued;
  assign rewind_group = rewind_entry.group;
  assign rewind_sweep = rewind_entry.sweep;
  assign rewind_log2  = rewind_entry.period_log2;
  assign rewind_tag   = rewind_entry.period_tag;

  logic [STREAM_W:0] first_stream;
  logic [STREAM_W:0] stream_room;

  assign first_stream = (STREAM_W+1)'(issue_group * STREAMS);
  assign stream_room  = (STREAM_W+1)'(LANE_STREAMS) - first_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_group        <= '0;
      issue_sweep        <= '0;
      issue_log2         <= 3'd1;
      folding            <= '0;
      issued             <= '0;
      restart            <= 1'b0;
      desc_toggle        <= 1'b0;
      desc_verdict_valid <= 1'b0;
      period_tag         <= 1'b0;
      period_mask        <= '0;
      previous_mask      <= '0;
    end else begin
      restart       <= strobe_event;
      period_mask   <= period_mask & aligned_part;
      previous_mask <= previous_mask & aligned_part;
      if (strobe_event) begin
        desc_toggle        <= ~desc_toggle;
        desc_verdict_valid <= 1'b1;
        folding            <= '0;
        issued             <= '0;
        if (rewind) begin
          issue_group <= rewind_group;
          issue_sweep <= rewind_sweep;
          issue_log2  <= rewind_log2;
          if (rewind_tag != period_tag) begin
            period_tag  <= rewind_tag;
            period_mask <= previous_mask & aligned_part;
          end
        end
      end else if (advance) begin
        desc_toggle        <= ~desc_toggle;
        desc_verdict_valid <= folding.real_window;
        folding            <= issued;
        issued             <= issue_entry;
        issue_log2         <= entry_log2;
        if (period_start) begin
          period_tag    <= ~period_tag;
          period_mask   <= aligned_part;
          previous_mask <= period_mask & aligned_part;
        end
        if (issue_group == GROUP_W'(GROUPS - 1)) begin
          issue_group <= '0;
          if (issue_entry.last) begin
            issue_sweep <= '0;
          end else begin
            issue_sweep <= issue_sweep + 1'b1;
          end
        end else begin
          issue_group <= issue_group + 1'b1;
        end
      end
    end
  end

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (strobe_event) begin
      pn_state          <= cfg_seed;
      desc_pn           <= cfg_seed;
      desc_stream       <= '0;
      desc_count        <= '0;
      desc_first        <= 1'b0;
      desc_last         <= 1'b0;
      desc_guard        <= 1'b1;
      desc_verdict_keep <= keep;
    end else if (advance) begin
      pn_state          <= pn_window(pn_state);
      desc_pn           <= pn_window(pn_state);
      desc_stream       <= first_stream[STREAM_W-1:0];
      desc_count        <= (stream_room > (STREAM_W+1)'(STREAMS)) ? COUNT_W'(STREAMS) : stream_room[COUNT_W-1:0];
      desc_first        <= (issue_sweep == '0);
      desc_last         <= issue_entry.last;
      desc_guard        <= 1'b0;
      desc_verdict_keep <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Kept windows and counters
  // ---------------------------------------------------------------------------

  logic discard;

  function automatic logic [31:0] lane_count(input logic [LANES-1:0] lanes);
    logic [31:0] count;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + 32'(lanes[lane]);
    end
    return count;
  endfunction

  assign discard = strobe_event & (advance ? issued.real_window : folding.real_window);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_kept <= 1'b0;
      sweeps     <= '0;
      slots      <= '0;
      discards   <= '0;
      realigns   <= '0;
      lags       <= '0;
    end else begin
      realigns <= realigns + lane_count(realign);
      lags     <= lags + lane_count(lagging);
      final_kept <= keep & folding.last;
      if (keep && folding.group == GROUP_W'(GROUPS - 1)) begin
        sweeps <= sweeps + 1'b1;
      end
      if (strobe_event) begin
        slots <= slots + 1'b1;
      end
      if (discard) begin
        discards <= discards + 1'b1;
      end
    end
  end

  // The last windows of a period are kept after the next period's first
  // descriptor went out, so each window carries the parity of its period.
  always_ff @(posedge clk) begin
    final_group <= folding.group;
    final_mask  <= ((folding.period_tag == period_tag) ? period_mask : previous_mask) & taking_part;
  end

endmodule
