// =============================================================================
// lane_status.sv
// Receive flags brought into the core domain
// =============================================================================

module lane_status (
  input  logic core_clk,
  input  logic live,
  input  logic overflow,
  input  logic gap,
  output logic gap_event,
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

  // Overflow reads as clear while either side is in reset
  always_ff @(posedge core_clk) begin
    stat_overflow <= live & overflow_core;
  end

  // Each flip of the receive side's gap flag is one gap. Flips seen while
  // either side is in reset come from the reset itself and are ignored.
  logic gap_seen;

  always_ff @(posedge core_clk) begin
    gap_seen <= gap_core;
  end

  assign gap_event = live & (gap_core ^ gap_seen);

  always_ff @(posedge core_clk) begin
    stat_gap <= gap_event;
  end

endmodule
