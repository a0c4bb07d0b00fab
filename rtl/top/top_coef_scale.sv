// =============================================================================
// top_coef_scale.sv
// Scale, round, saturate and smooth one accumulator value
// =============================================================================

module top_coef_scale
  import sie_pkg::*;
(
  input  logic                    clk,

  // Settings of the period, held while values are in flight
  input  logic [COEF_W-1:0]       gain,
  input  logic [4:0]              shift,
  input  logic [2:0]              mu,

  // Accumulator, entering stage 1
  input  logic signed [ACC_W-1:0] accumulator,

  // Old coefficient and load flag, aligned with stage 5
  input  logic signed [COEF_W-1:0] coefficient,
  input  logic                     direct,

  // New coefficient, one cycle after stage 5
  output logic signed [COEF_W-1:0] result
);

  localparam int DIGIT_W   = 4;
  localparam int DIGITS    = COEF_W / DIGIT_W;
  localparam int PARTIAL_W = ACC_W + DIGIT_W;
  localparam int PRODUCT_W = ACC_W + COEF_W;
  localparam int ROUND_W   = PRODUCT_W + 1;
  localparam int DIFF_W    = COEF_W + 2;

  // ---------------------------------------------------------------------------
  // Stage 1: four 32 x 4 partial products
  // ---------------------------------------------------------------------------

  logic signed [PARTIAL_W-1:0] wide_accumulator;
  logic signed [PARTIAL_W-1:0] partial [DIGITS];
  logic        [COEF_W-1:0]    local_gain;

  assign wide_accumulator = PARTIAL_W'(accumulator);

  // The gain holds for a whole period, so each value keeps its own copy to
  // take the fan-out off the multiplier path.
  always_ff @(posedge clk) begin
    local_gain <= gain;
  end

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      partial[digit] <= wide_accumulator * $signed(PARTIAL_W'(local_gain[digit*DIGIT_W +: DIGIT_W]));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: product
  // ---------------------------------------------------------------------------

  logic signed [PRODUCT_W-1:0] product;

  always_ff @(posedge clk) begin
    product <= PRODUCT_W'(partial[0])
             + (PRODUCT_W'(partial[1]) <<< DIGIT_W)
             + (PRODUCT_W'(partial[2]) <<< (2 * DIGIT_W))
             + (PRODUCT_W'(partial[3]) <<< (3 * DIGIT_W));
  end

  // ---------------------------------------------------------------------------
  // Stage 3: rounding constant and the coarse part of the shift
  // ---------------------------------------------------------------------------

  logic signed [ROUND_W-1:0] rounded;
  logic signed [ROUND_W-1:0] sum;
  logic        [ROUND_W-1:0] half_lsb;

  assign half_lsb = (shift == '0) ? '0 : (ROUND_W'(1) << (shift - 1'b1));
  assign sum      = ROUND_W'(product) + $signed(half_lsb);

  always_ff @(posedge clk) begin
    rounded <= sum >>> {shift[4:3], 3'b000};
  end

  // ---------------------------------------------------------------------------
  // Stage 4: fine shift and saturation
  // ---------------------------------------------------------------------------

  logic signed [ROUND_W-1:0] shifted;
  logic                      all_zero;
  logic                      all_one;
  logic signed [COEF_W-1:0]  scaled;

  assign shifted  = rounded >>> shift[2:0];
  assign all_zero = (shifted[ROUND_W-1:COEF_W-1] == '0);
  assign all_one  = (shifted[ROUND_W-1:COEF_W-1] == '1);

  always_ff @(posedge clk) begin
    if (all_zero || all_one) begin
      scaled <= shifted[COEF_W-1:0];
    end else if (shifted[ROUND_W-1]) begin
      scaled <= {1'b1, {(COEF_W-1){1'b0}}};
    end else begin
      scaled <= {1'b0, {(COEF_W-1){1'b1}}};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: rounded step towards x
  // ---------------------------------------------------------------------------

  logic signed [DIFF_W-1:0] difference;
  logic        [DIFF_W-1:0] half_step;
  logic signed [DIFF_W-1:0] full_step;
  logic signed [COEF_W-1:0] step;
  logic signed [COEF_W-1:0] scaled_q;
  logic signed [COEF_W-1:0] coefficient_q;
  logic                     direct_q;

  assign half_step  = (mu == '0) ? '0 : (DIFF_W'(1) << (mu - 1'b1));
  assign difference = DIFF_W'(scaled) - DIFF_W'(coefficient) + $signed(half_step);
  assign full_step  = difference >>> mu;

  always_ff @(posedge clk) begin
    step          <= full_step[COEF_W-1:0];
    scaled_q      <= scaled;
    coefficient_q <= coefficient;
    direct_q      <= direct | (mu == '0);
  end

  // ---------------------------------------------------------------------------
  // Stage 6: new coefficient, registered by the caller
  // ---------------------------------------------------------------------------

  logic signed [COEF_W-1:0] smoothed;

  // The sum stays between c and x, so 16 bits hold it.
  assign smoothed = coefficient_q + step;
  assign result   = direct_q ? scaled_q : smoothed;

endmodule
