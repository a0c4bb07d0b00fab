// =============================================================================
// top_cfg_cdc.sv
// Configuration and status crossing between hclk and core_clk
// =============================================================================

module top_cfg_cdc (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // hclk side, control registers
  input  logic         ctrl_run,
  input  logic [7:0]   ctrl_lane_enable,
  input  logic [2:0]   period_log2,
  input  logic [14:0]  seed,
  input  logic [15:0]  gain,
  input  logic [4:0]   shift,
  input  logic [2:0]   mu,
  input  logic [19:0]  slot_length,

  // hclk side, core-side register access
  input  logic         status_read,
  input  logic [4:0]   status_select,
  input  logic         overwrite_write,
  output logic         status_done,
  output logic         status_valid,
  output logic [31:0]  status_data,

  // hclk side, STATUS sources
  output logic [7:0]   overflow_set,
  output logic [7:0]   gap_set,
  output logic         overtake_set,
  output logic [7:0]   lag_set,

  // core side, configuration
  output logic         cfg_run,
  output logic [7:0]   cfg_lane_enable,
  output logic [2:0]   cfg_period_log2,
  output logic [14:0]  cfg_seed,
  output logic [15:0]  cfg_gain,
  output logic [4:0]   cfg_shift,
  output logic [2:0]   cfg_mu,
  output logic [19:0]  cfg_slot_length,
  output logic         overwrite_clear,

  // core side, status
  input  logic [7:0]   lane_overflow,
  input  logic [7:0]   lane_gap,
  input  logic         overtake_toggle,
  input  logic [7:0]   lane_lag,
  input  logic [7:0]   lanes_live,
  input  logic [7:0]   lanes_part,
  input  logic [7:0]   lanes_stale,
  input  logic [31:0]  overwrite_count,
  input  logic [31:0]  sweeps,
  input  logic [31:0]  frames,
  input  logic [31:0]  slots,
  input  logic [31:0]  discards,
  input  logic [31:0]  realigns,
  input  logic [31:0]  lags,
  input  logic [255:0] chip0
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic core_live;
  logic core_live_hclk;
  logic core_rst_hclk_n;
  logic hclk_live;
  logic hclk_live_core;
  logic hrst_core_n;
  logic control_request;
  logic control_request_core;
  logic control_ack;
  logic control_ack_hclk;
  logic status_request;
  logic status_request_core;
  logic status_ack;
  logic status_ack_hclk;
  logic overtake_hclk;
  logic [7:0] gap_hclk;
  logic [7:0] lag_hclk;

  sie_sync #(.WIDTH(2)) u_sync_live (
    .clk (hclk),
    .d   ({core_rst_n, core_live}),
    .q   ({core_rst_hclk_n, core_live_hclk})
  );

  sie_sync #(.WIDTH(2)) u_sync_ack (
    .clk (hclk),
    .d   ({status_ack, control_ack}),
    .q   ({status_ack_hclk, control_ack_hclk})
  );

  sie_sync #(.WIDTH(25)) u_sync_flags (
    .clk (hclk),
    .d   ({lane_lag, overtake_toggle, lane_gap, lane_overflow}),
    .q   ({lag_hclk, overtake_hclk, gap_hclk, overflow_set})
  );

  sie_sync #(.WIDTH(2)) u_sync_reset (
    .clk (core_clk),
    .d   ({hclk_live, hrst_n}),
    .q   ({hclk_live_core, hrst_core_n})
  );

  sie_sync #(.WIDTH(2)) u_sync_request (
    .clk (core_clk),
    .d   ({status_request, control_request}),
    .q   ({status_request_core, control_request_core})
  );

  // ---------------------------------------------------------------------------
  // Reset hold
  // ---------------------------------------------------------------------------

  // The hclk side stops at once when hrst_n falls or the core side leaves the
  // live state, clears its requests one cycle later, and runs again only once
  // the core side is live. The core side leaves reset only after it has seen
  // the hclk side stopped with both requests at 0, because the core reset is
  // shorter than the round trip through both synchronizers. It clears its
  // acknowledges only while both sides are stopped, so that no cleared toggle
  // is ever taken as an answer.
  logic cross_rst_n;
  logic hclk_run;
  logic core_release;
  logic core_run;
  logic core_stopped;

  assign cross_rst_n = hrst_n & core_live_hclk;

  always_ff @(posedge hclk) begin
    hclk_live <= cross_rst_n;
  end

  assign hclk_run     = cross_rst_n & hclk_live;
  assign core_release = ~hclk_live_core & ~control_request_core & ~status_request_core;
  assign core_run     = core_live & hclk_live_core;
  assign core_stopped = ~core_live & ~hclk_live_core;

  always_ff @(posedge core_clk) begin
    core_live <= core_rst_n & hrst_core_n & (core_live | core_release);
  end

  // ---------------------------------------------------------------------------
  // Control set, hclk side
  // ---------------------------------------------------------------------------

  logic        control_launch;
  logic        held_run;
  logic [7:0]  held_lane_enable;
  logic [2:0]  held_period_log2;
  logic [14:0] held_seed;
  logic [15:0] held_gain;
  logic [4:0]  held_shift;
  logic [2:0]  held_mu;
  logic [19:0] held_slot_length;

  // The set is sent again as soon as the previous one is acknowledged. No
  // launch is made while the requests are held at 0.
  assign control_launch = hclk_run & (control_request == control_ack_hclk);

  always_ff @(posedge hclk) begin
    if (!hclk_live) begin
      control_request <= 1'b0;
    end else if (control_launch) begin
      control_request <= ~control_request;
    end
  end

  // PERIOD and SEED values of 0 are sent as 1
  always_ff @(posedge hclk) begin
    if (control_launch) begin
      held_run         <= ctrl_run;
      held_lane_enable <= ctrl_lane_enable;
      held_period_log2 <= {period_log2[2:1], period_log2[0] | (period_log2 == 3'd0)};
      held_seed        <= {seed[14:1], seed[0] | (seed == 15'd0)};
      held_gain        <= gain;
      held_shift       <= shift;
      held_mu          <= mu;
      held_slot_length <= slot_length;
    end
  end

  // ---------------------------------------------------------------------------
  // Control set, core side
  // ---------------------------------------------------------------------------

  logic control_take;

  assign control_take = core_run & (control_request_core ^ control_ack);

  always_ff @(posedge core_clk) begin
    if (core_stopped) begin
      control_ack <= 1'b0;
    end else if (core_run) begin
      control_ack <= control_request_core;
    end
  end

  // A core reset restores the register reset values until the next set
  // arrives. The scaling fields are read only by the solver, long after the
  // first set, so they have no reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_run         <= 1'b0;
      cfg_lane_enable <= 8'hFF;
      cfg_period_log2 <= 3'd1;
      cfg_seed        <= 15'h7FFF;
      cfg_slot_length <= 20'(sie_pkg::SLOT_SAMPLES);
    end else if (control_take) begin
      cfg_run         <= held_run;
      cfg_lane_enable <= held_lane_enable;
      cfg_period_log2 <= held_period_log2;
      cfg_seed        <= held_seed;
      cfg_slot_length <= held_slot_length;
    end
  end

  always_ff @(posedge core_clk) begin
    if (control_take) begin
      cfg_gain  <= held_gain;
      cfg_shift <= held_shift;
      cfg_mu    <= held_mu;
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side registers, hclk side
  // ---------------------------------------------------------------------------

  // One request at a time carries either a read or an OVERWRITE clear. A
  // queued clear goes first, so a read that follows a clear sees its effect.
  logic       status_idle;
  logic       clear_launch;
  logic       read_launch;
  logic       read_wait;
  logic       read_pending;
  logic       clear_pending;
  logic       held_clear;
  logic [4:0] held_select;

  assign status_idle  = status_request == status_ack_hclk;
  assign clear_launch = hclk_run & status_idle & clear_pending;
  assign read_launch  = hclk_run & status_idle & ~clear_pending & read_pending;

  always_ff @(posedge hclk) begin
    if (!hclk_live) begin
      status_request <= 1'b0;
    end else if (clear_launch | read_launch) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge hclk) begin
    if (clear_launch | read_launch) begin
      held_clear <= clear_pending;
    end
  end

  always_ff @(posedge hclk) begin
    if (status_read) begin
      held_select <= status_select;
    end
  end

  // A clear is dropped while the core is in reset, which clears the count.
  always_ff @(posedge hclk) begin
    clear_pending <= hrst_n & core_rst_hclk_n & (overwrite_write | (clear_pending & ~clear_launch));
  end

  // A core in reset is read as 0 at once. Otherwise a read waits for the
  // crossing, which is also down for a few cycles after hrst_n alone while
  // the core values stay valid.
  assign status_valid = read_wait & cross_rst_n & ~read_pending & status_idle;
  assign status_done  = status_valid | (read_wait & ~core_rst_hclk_n);

  always_ff @(posedge hclk) begin
    read_wait    <= hrst_n & (status_read | (read_wait & ~status_done));
    read_pending <= hrst_n & ~status_done & (status_read | (read_pending & ~read_launch));
  end

  // ---------------------------------------------------------------------------
  // Core-side registers, core side
  // ---------------------------------------------------------------------------

  logic        status_take;
  logic [31:0] status_value;

  assign status_take = core_run & (status_request_core ^ status_ack);

  always_ff @(posedge core_clk) begin
    if (core_stopped) begin
      status_ack <= 1'b0;
    end else if (core_run) begin
      status_ack <= status_request_core;
    end
  end

  always_comb begin
    if (held_select == 5'd24) begin
      status_value = realigns;
    end else if (held_select == 5'd25) begin
      status_value = lags;
    end else if (held_select[4]) begin
      status_value = chip0[32 * held_select[2:0] +: 32];
    end else begin
      case (held_select[2:0])
        3'd1:    status_value = {16'd0, lanes_part, lanes_live};
        3'd2:    status_value = {24'd0, lanes_stale};
        3'd3:    status_value = overwrite_count;
        3'd4:    status_value = sweeps;
        3'd5:    status_value = frames;
        3'd6:    status_value = slots;
        3'd7:    status_value = discards;
        default: status_value = '0;
      endcase
    end
  end

  // The whole word is taken in one core cycle.
  always_ff @(posedge core_clk) begin
    if (status_take) begin
      status_data <= status_value;
    end
  end

  always_ff @(posedge core_clk) begin
    overwrite_clear <= status_take & held_clear;
  end

  // ---------------------------------------------------------------------------
  // Overtake, gap and lag events
  // ---------------------------------------------------------------------------

  // The edge is taken one cycle after the synchronizer, so a toggle's return
  // to 0 at a core reset is always masked by the hold above.
  logic [16:0] event_delay [2];

  always_ff @(posedge hclk) begin
    event_delay[0] <= {lag_hclk, gap_hclk, overtake_hclk};
    event_delay[1] <= event_delay[0];
  end

  assign {lag_set, gap_set, overtake_set} = {17{cross_rst_n}} & (event_delay[0] ^ event_delay[1]);

endmodule
