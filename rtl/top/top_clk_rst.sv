// =============================================================================
// top_clk_rst.sv
// Clock roots and reset synchronizers of the top
// =============================================================================

module top_clk_rst (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic hclk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic hresetn,
  output logic core_tree_clk,
  output logic hclk_tree_clk,
  output logic core_rst_sync_n,
  output logic hclk_rst_sync_n
);

  // Clock roots
  sie_clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (core_tree_clk)
  );

  // The hclk domain takes the core tree in shift mode, so every register
  // shares one balanced tree while the chains shift.
  sie_clock_mux u_hclk_clock_mux (
    .clk0   (hclk),
    .clk1   (core_tree_clk),
    .select (scan_mode),
    .clk    (hclk_tree_clk)
  );

  // Reset synchronizers
  sie_reset_sync u_core_reset_sync (
    .clk       (core_tree_clk),
    .arst_n    (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  sie_reset_sync u_hclk_reset_sync (
    .clk       (hclk_tree_clk),
    .arst_n    (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (hclk_rst_sync_n)
  );

endmodule
