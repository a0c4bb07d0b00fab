// =============================================================================
// lane_rx_capture.sv
// Receive bus input register and clamp
// =============================================================================

module lane_rx_capture
  import sie_pkg::*;
(
  input  logic            rx_clock,
  input  logic            rx_hold,
  input  logic [RX_W-1:0] rx_data,
  input  logic            rx_valid,
  output logic [RX_W-1:0] sample,
  output logic            sample_valid,
  output logic            gap
);

  localparam int FIELDS = RX_W / SAMPLE_W;

  // Input registers
  logic [RX_W-1:0] data_q;
  logic            valid_q;

  always_ff @(posedge rx_clock) begin
    data_q <= rx_data;
  end

  always_ff @(posedge rx_clock) begin
    if (rx_hold) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  // Clamp -32,768 to -32,767 so that eight chips of one bin fit its width
  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      sample[field*SAMPLE_W +: SAMPLE_W] = data_q[field*SAMPLE_W +: SAMPLE_W];
      if (data_q[field*SAMPLE_W +: SAMPLE_W] == {1'b1, {(SAMPLE_W-1){1'b0}}}) begin
        sample[field*SAMPLE_W] = 1'b1;
      end
    end
  end

  assign sample_valid = valid_q;

  // Gap: rx_valid falls after a valid sample. The flag flips once per gap, so
  // that the core side can count each gap through a plain synchronizer.
  logic valid_seen;
  logic gap_flip;

  always_ff @(posedge rx_clock) begin
    if (rx_hold) begin
      valid_seen <= 1'b0;
      gap_flip   <= 1'b0;
    end else begin
      valid_seen <= valid_q;
      if (valid_seen && !valid_q) begin
        gap_flip <= ~gap_flip;
      end
    end
  end

  assign gap = gap_flip;

endmodule
