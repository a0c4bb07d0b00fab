// =============================================================================
// sie_clock_mux.sv
// Two-input clock multiplexer
// =============================================================================

module sie_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // Built from kit cells so that synthesis adds no consensus term. Case
  // analysis on select then blocks the idle clock at its AND input.
  logic select_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
