// =============================================================================
// lane_status.sv
// Receive flags brought into the core domain
// =============================================================================

module lane_status (
  input  logic core_clk,
  input  logic live,
  input  logic overflow,
  input  logic gap,
  output logic stat_overflow,
  output logic stat_gap
);

  logic overflow_core;
  logic gap_core;

  sie_sync #(.WIDTH(2)) u_flag_sync (
    .clk (core_clk),
    .d   ({overflow, gap}),
    .q   ({overflow_core, gap_core})
  );

  // Flags read as clear while either side is in reset
  always_ff @(posedge core_clk) begin
    stat_overflow <= live & overflow_core;
    stat_gap      <= live & gap_core;
  end

endmodule
