// =============================================================================
// lane_chip_expander.sv
// PN register of the window and chip history
// =============================================================================

module lane_chip_expander
  import sie_pkg::*;
(
  input  logic            core_clk,
  input  logic            step,
  input  logic            load,
  input  logic [PN_W-1:0] load_state,
  output logic [TAPS-1:0] chips
);

  logic [PN_W-1:0] state_q;
  logic [PN_W-1:0] state;
  logic            chip;

  // A window's first sample takes its chip from the descriptor
  assign state = load ? load_state : state_q;
  assign chip  = state[PN_W-1];

  // x^15 + x^14 + 1
  always_ff @(posedge core_clk) begin
    if (step) begin
      state_q <= {state[PN_W-2:0], state[PN_W-1] ^ state[PN_W-2]};
      chips   <= {chips[TAPS-2:0], chip};
    end
  end

endmodule
