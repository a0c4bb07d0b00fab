// =============================================================================
// sie_reset_sync.sv
// Asynchronous assert, synchronous release reset
// =============================================================================

module sie_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode bypass, built from kit cells so that synthesis adds no
  // consensus term and case analysis on scan_mode blocks the raw reset
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (arst_n),
    .A2 (scan_mode),
    .B1 (stage2),
    .B2 (scan_mode_n),
    .Y  (rst_n)
  );

endmodule
