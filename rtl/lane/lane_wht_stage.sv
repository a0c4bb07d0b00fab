// =============================================================================
// lane_wht_stage.sv
// One butterfly stage of the serial Walsh-Hadamard transform
// =============================================================================

module lane_wht_stage #(
  parameter int DELAY = 16,
  parameter int IN_W  = 19
) (
  input  logic                   clk,
  input  logic                   pair,
  input  logic signed [IN_W-1:0] in_i,
  input  logic signed [IN_W-1:0] in_q,
  output logic signed [IN_W:0]   out_i,
  output logic signed [IN_W:0]   out_q
);

  logic signed [IN_W:0] delay_i [DELAY];
  logic signed [IN_W:0] delay_q [DELAY];
  logic signed [IN_W:0] tail_i;
  logic signed [IN_W:0] tail_q;
  logic signed [IN_W:0] next_i;
  logic signed [IN_W:0] next_q;

  // First half of a block fills the delay line and empties the previous
  // block's differences; second half emits sums and stores differences
  always_comb begin
    if (pair) begin
      next_i = delay_i[0] + in_i;
      next_q = delay_q[0] + in_q;
      tail_i = delay_i[0] - in_i;
      tail_q = delay_q[0] - in_q;
    end else begin
      next_i = delay_i[0];
      next_q = delay_q[0];
      tail_i = (IN_W+1)'(in_i);
      tail_q = (IN_W+1)'(in_q);
    end
  end

  // Odd positions hold the complement, so each link of the delay line runs
  // from a flop's QN output straight into the next D, without an inverter
  localparam bit TAIL_INVERTED = (DELAY - 1) % 2 == 1;

  always_ff @(posedge clk) begin
    for (int position = 0; position < DELAY - 1; position++) begin
      delay_i[position] <= ~delay_i[position+1];
      delay_q[position] <= ~delay_q[position+1];
    end
    delay_i[DELAY-1] <= TAIL_INVERTED ? ~tail_i : tail_i;
    delay_q[DELAY-1] <= TAIL_INVERTED ? ~tail_q : tail_q;
    out_i            <= next_i;
    out_q            <= next_q;
  end

endmodule
