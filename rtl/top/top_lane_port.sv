// =============================================================================
// top_lane_port.sv
// Top-side boundary registers of one lane
// =============================================================================

module top_lane_port
  import sie_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // From the code generator
  input  logic                      desc_toggle,
  input  logic [PN_W-1:0]           desc_pn,
  input  logic [STREAM_W-1:0]       desc_stream,
  input  logic [COUNT_W-1:0]        desc_count,
  input  logic                      desc_first,
  input  logic                      desc_last,
  input  logic                      desc_guard,
  input  logic                      desc_verdict_valid,
  input  logic                      desc_verdict_keep,
  input  logic                      restart,
  input  logic                      enable,
  input  logic [SLOT_W-1:0]         slot_length,
  input  logic                      leave,

  // To the lane
  output logic                      core_reset,
  output logic                      code_toggle,
  output logic [PN_W-1:0]           code_pn,
  output logic [STREAM_W-1:0]       code_stream,
  output logic [COUNT_W-1:0]        code_count,
  output logic                      code_first,
  output logic                      code_last,
  output logic                      code_guard,
  output logic                      code_verdict_valid,
  output logic                      code_verdict_keep,
  output logic                      ctl_enable,
  output logic                      ctl_restart,
  output logic [SLOT_W-1:0]         ctl_slot_length,
  output logic                      ctl_leave,

  // From the lane
  input  logic [SAMPLE_COUNT_W-1:0] stat_chip0,
  input  logic                      stat_overflow,
  input  logic                      stat_gap,
  input  logic                      stat_realign,
  input  logic                      stat_window,
  input  logic                      stat_live,

  // Captured status
  output logic [SAMPLE_COUNT_W-1:0] chip0,
  output logic                      overflow,
  output logic                      gap,
  output logic                      realign,
  output logic                      window,
  output logic                      live
);

  // Registered core reset
  always_ff @(posedge clk) begin
    core_reset <= ~rst_n;
  end

  // Descriptor and control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_toggle        <= 1'b0;
      code_verdict_valid <= 1'b0;
      ctl_enable         <= 1'b0;
      ctl_restart        <= 1'b0;
      ctl_leave          <= 1'b0;
    end else begin
      code_toggle        <= desc_toggle;
      code_verdict_valid <= desc_verdict_valid;
      ctl_enable         <= enable;
      ctl_restart        <= restart;
      ctl_leave          <= leave;
    end
  end

  always_ff @(posedge clk) begin
    ctl_slot_length <= slot_length;
  end

  always_ff @(posedge clk) begin
    code_pn           <= desc_pn;
    code_stream       <= desc_stream;
    code_count        <= desc_count;
    code_first        <= desc_first;
    code_last         <= desc_last;
    code_guard        <= desc_guard;
    code_verdict_keep <= desc_verdict_keep;
  end

  // Status capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window  <= 1'b0;
      live    <= 1'b0;
      gap     <= 1'b0;
      realign <= 1'b0;
    end else begin
      window  <= stat_window;
      live    <= stat_live;
      gap     <= stat_gap;
      realign <= stat_realign;
    end
  end

  // Status bound for the configuration port has no reset here, because its
  // loads are far from this lane's reset register. The lane clears these
  // outputs well within the minimum core reset, and the flags are registered
  // again under reset beside the port.
  always_ff @(posedge clk) begin
    overflow <= stat_overflow;
    chip0    <= stat_chip0;
  end

endmodule
