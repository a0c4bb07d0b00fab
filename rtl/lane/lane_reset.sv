// =============================================================================
// lane_reset.sv
// Reset synchronizers and the two-sided hold of the lane
// =============================================================================

module lane_reset (
  input  logic core_clk,
  input  logic rx_clock,
  input  logic rx_rst_n,
  input  logic core_reset,
  input  logic scan_mode,
  output logic core_hold,
  output logic rx_hold,
  output logic live
);

  // Receive reset
  logic rx_rst_sync_n;

  sie_reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .arst_n    (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_rst_sync_n)
  );

  // Core side, held while the receive reset is active
  logic core_reset_q;
  logic rx_running_core;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_reset;
  end

  sie_sync u_rx_to_core (
    .clk (core_clk),
    .d   (rx_rst_sync_n),
    .q   (rx_running_core)
  );

  always_ff @(posedge core_clk) begin
    core_hold <= core_reset_q | ~rx_running_core;
  end

  // Receive side, released only after the core side
  logic core_hold_rx;

  sie_sync u_core_to_rx (
    .clk (rx_clock),
    .d   (core_hold),
    .q   (core_hold_rx)
  );

  always_ff @(posedge rx_clock) begin
    rx_hold <= ~rx_rst_sync_n | core_hold_rx;
  end

  // Both sides out of reset
  logic rx_released_core;

  sie_sync u_rx_live (
    .clk (core_clk),
    .d   (~rx_hold),
    .q   (rx_released_core)
  );

  always_ff @(posedge core_clk) begin
    live <= ~core_hold & rx_released_core;
  end

endmodule
