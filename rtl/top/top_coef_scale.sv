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

  // Accumulator and three times it, entering stage 1
  input  logic signed [ACC_W-1:0]   accumulator,
  input  logic signed [ACC_W+1:0]   triple,

  // Old coefficient and load flag, registered beside stage 5
  input  logic signed [COEF_W-1:0] coefficient,
  input  logic                     direct,

  // New coefficient, registered at stage 9
  output logic signed [COEF_W-1:0] result
);

  localparam int DIGIT_W   = 4;
  localparam int DIGITS    = COEF_W / DIGIT_W;
  localparam int PARTIAL_W = ACC_W + DIGIT_W;
  localparam int PAIR_W    = PARTIAL_W + DIGIT_W;
  localparam int PRODUCT_W = ACC_W + COEF_W;
  localparam int ROUND_W   = PRODUCT_W + 1;
  localparam int DIFF_W    = COEF_W + 2;

  // ---------------------------------------------------------------------------
  // Stage 1: four 32 x 4 partial products
  // ---------------------------------------------------------------------------

  // Each 4-bit digit of the gain is two 2-bit halves, and each half picks
  // 0, A, 2A or 3A, so a partial product is a single addition. The caller
  // forms 3A beside its operand register.
  logic signed [PARTIAL_W-1:0] partial [DIGITS];
  logic signed [PARTIAL_W-1:0] multiple [4];
  logic        [COEF_W-1:0]    local_gain;
  logic        [4:0]           local_shift;

  assign multiple[0] = '0;
  assign multiple[1] = PARTIAL_W'(accumulator);
  assign multiple[2] = PARTIAL_W'(accumulator) <<< 1;
  assign multiple[3] = PARTIAL_W'(triple);

  // The gain and shift hold for a whole period, so each unit keeps its own
  // copy to take the fan-out off the arithmetic.
  always_ff @(posedge clk) begin
    local_gain  <= gain;
    local_shift <= shift;
  end

  always_ff @(posedge clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      partial[digit] <= multiple[local_gain[digit*DIGIT_W +: 2]]
                      + (multiple[local_gain[digit*DIGIT_W+2 +: 2]] <<< 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: pairs of partial products
  // ---------------------------------------------------------------------------

  logic signed [PAIR_W-1:0] pair_sum [DIGITS/2];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < DIGITS / 2; pair++) begin
      pair_sum[pair] <= PAIR_W'(partial[2*pair]) + (PAIR_W'(partial[2*pair+1]) <<< DIGIT_W);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: product
  // ---------------------------------------------------------------------------

  logic signed [PRODUCT_W-1:0] product;

  always_ff @(posedge clk) begin
    product <= PRODUCT_W'(pair_sum[0]) + (PRODUCT_W'(pair_sum[1]) <<< (2 * DIGIT_W));
  end

  // ---------------------------------------------------------------------------
  // Stage 4: rounding constant and the coarse part of the shift
  // ---------------------------------------------------------------------------

  logic signed [ROUND_W-1:0] rounded;
  logic signed [ROUND_W-1:0] sum;
  logic        [ROUND_W-1:0] half_lsb;

  assign half_lsb = (local_shift == '0) ? '0 : (ROUND_W'(1) << (local_shift - 1'b1));
  assign sum      = ROUND_W'(product) + $signed(half_lsb);

  always_ff @(posedge clk) begin
    rounded <= sum >>> {local_shift[4:3], 3'b000};
  end

  // ---------------------------------------------------------------------------
  // Stage 5: fine shift and saturation, and the old coefficient
  // ---------------------------------------------------------------------------

  logic signed [ROUND_W-1:0] shifted;
  logic                      all_zero;
  logic                      all_one;
  logic signed [COEF_W-1:0]  scaled;
  logic signed [COEF_W-1:0]  coefficient_r;
  logic                      direct_r;

  assign shifted  = rounded >>> local_shift[2:0];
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

  // The caller selects the old coefficient from one of two store words, so
  // it is registered here before it meets the arithmetic.
  always_ff @(posedge clk) begin
    coefficient_r <= coefficient;
    direct_r      <= direct;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: difference to x, with the rounding constant
  // ---------------------------------------------------------------------------

  logic signed [DIFF_W-1:0] difference;
  logic        [2:0]        local_mu;
  logic        [DIFF_W-1:0] half_step;
  logic signed [COEF_W-1:0] scaled_d;
  logic signed [COEF_W-1:0] coefficient_d;
  logic                     direct_d;

  // Like the gain, mu and its rounding constant are copied here, a cycle
  // ahead of any value that uses them.
  always_ff @(posedge clk) begin
    local_mu  <= mu;
    half_step <= (mu == '0) ? '0 : (DIFF_W'(1) << (mu - 1'b1));
  end

  always_ff @(posedge clk) begin
    difference    <= DIFF_W'(scaled) - DIFF_W'(coefficient_r) + $signed(half_step);
    scaled_d      <= scaled;
    coefficient_d <= coefficient_r;
    direct_d      <= direct_r | (local_mu == '0);
  end

  // ---------------------------------------------------------------------------
  // Stage 7: rounded step towards x
  // ---------------------------------------------------------------------------

  logic signed [DIFF_W-1:0] full_step;
  logic signed [COEF_W-1:0] step;
  logic signed [COEF_W-1:0] scaled_q;
  logic signed [COEF_W-1:0] coefficient_q;
  logic                     direct_q;

  assign full_step = difference >>> local_mu;

  always_ff @(posedge clk) begin
    step          <= full_step[COEF_W-1:0];
    scaled_q      <= scaled_d;
    coefficient_q <= coefficient_d;
    direct_q      <= direct_d;
  end

  // ---------------------------------------------------------------------------
  // Stage 8: low half of c + step
  // ---------------------------------------------------------------------------

  // The sum stays between c and x, so 16 bits hold it. It is split in two
  // bytes over two stages, so that neither carry chain is longer than 8 bits.
  localparam int BYTE_W = COEF_W / 2;

  logic [BYTE_W:0]          low_sum;
  logic [BYTE_W-1:0]        coefficient_high;
  logic [BYTE_W-1:0]        step_high;
  logic signed [COEF_W-1:0] scaled_h;
  logic                     direct_h;

  always_ff @(posedge clk) begin
    low_sum          <= {1'b0, coefficient_q[BYTE_W-1:0]} + {1'b0, step[BYTE_W-1:0]};
    coefficient_high <= coefficient_q[COEF_W-1:BYTE_W];
    step_high        <= step[COEF_W-1:BYTE_W];
    scaled_h         <= scaled_q;
    direct_h         <= direct_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 9: new coefficient
  // ---------------------------------------------------------------------------

  logic [BYTE_W-1:0] high_sum;

  assign high_sum = coefficient_high + step_high + BYTE_W'(low_sum[BYTE_W]);

  always_ff @(posedge clk) begin
    result <= direct_h ? scaled_h : {high_sum, low_sum[BYTE_W-1:0]};
  end

endmodule
