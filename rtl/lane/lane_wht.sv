// =============================================================================
// lane_wht.sv
// Serial 32-point Walsh-Hadamard transform, natural order
// =============================================================================

module lane_wht
  import sie_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic [7:0]             step,
  input  logic [2*BIN_W-1:0]     in_bin,
  output logic [2*WHT_W-1:0]     result
);

  localparam int STAGES = 5;

  // Advance count at which each stage takes element 0 of a block. The
  // input register adds one, and each stage its delay plus its output register.
  localparam int OFFSET_0 = 1;
  localparam int OFFSET_1 = OFFSET_0 + 16 + 1;
  localparam int OFFSET_2 = OFFSET_1 + 8 + 1;
  localparam int OFFSET_3 = OFFSET_2 + 4 + 1;
  localparam int OFFSET_4 = OFFSET_3 + 2 + 1;

  logic transform_clock;

  sie_clock_gate u_gate (
    .clk     (core_clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (transform_clock)
  );

  // Input register
  logic signed [BIN_W-1:0] in_i;
  logic signed [BIN_W-1:0] in_q;

  always_ff @(posedge transform_clock) begin
    in_i <= in_bin[2*BIN_W-1:BIN_W];
    in_q <= in_bin[BIN_W-1:0];
  end

  // Butterfly selects
  logic [7:0]        index [STAGES];
  logic [STAGES-1:0] pair;

  assign index[0] = step - 8'(OFFSET_0);
  assign index[1] = step - 8'(OFFSET_1);
  assign index[2] = step - 8'(OFFSET_2);
  assign index[3] = step - 8'(OFFSET_3);
  assign index[4] = step - 8'(OFFSET_4);

  assign pair[0] = index[0][4];
  assign pair[1] = index[1][3];
  assign pair[2] = index[2][2];
  assign pair[3] = index[3][1];
  assign pair[4] = index[4][0];

  // Stages
  logic signed [BIN_W:0]   stage0_i;
  logic signed [BIN_W:0]   stage0_q;
  logic signed [BIN_W+1:0] stage1_i;
  logic signed [BIN_W+1:0] stage1_q;
  logic signed [BIN_W+2:0] stage2_i;
  logic signed [BIN_W+2:0] stage2_q;
  logic signed [BIN_W+3:0] stage3_i;
  logic signed [BIN_W+3:0] stage3_q;
  logic signed [BIN_W+4:0] stage4_i;
  logic signed [BIN_W+4:0] stage4_q;

  lane_wht_stage #(.DELAY(16), .IN_W(BIN_W)) u_stage0 (
    .clk   (transform_clock),
    .pair  (pair[0]),
    .in_i  (in_i),
    .in_q  (in_q),
    .out_i (stage0_i),
    .out_q (stage0_q)
  );

  lane_wht_stage #(.DELAY(8), .IN_W(BIN_W+1)) u_stage1 (
    .clk   (transform_clock),
    .pair  (pair[1]),
    .in_i  (stage0_i),
    .in_q  (stage0_q),
    .out_i (stage1_i),
    .out_q (stage1_q)
  );

  lane_wht_stage #(.DELAY(4), .IN_W(BIN_W+2)) u_stage2 (
    .clk   (transform_clock),
    .pair  (pair[2]),
    .in_i  (stage1_i),
    .in_q  (stage1_q),
    .out_i (stage2_i),
    .out_q (stage2_q)
  );

  lane_wht_stage #(.DELAY(2), .IN_W(BIN_W+3)) u_stage3 (
    .clk   (transform_clock),
    .pair  (pair[3]),
    .in_i  (stage2_i),
    .in_q  (stage2_q),
    .out_i (stage3_i),
    .out_q (stage3_q)
  );

  lane_wht_stage #(.DELAY(1), .IN_W(BIN_W+4)) u_stage4 (
    .clk   (transform_clock),
    .pair  (pair[4]),
    .in_i  (stage3_i),
    .in_q  (stage3_q),
    .out_i (stage4_i),
    .out_q (stage4_q)
  );

  // The last stage's output register drives the dump port
  assign result = {stage4_i, stage4_q};

endmodule
