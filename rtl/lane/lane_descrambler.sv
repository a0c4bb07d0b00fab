// =============================================================================
// lane_descrambler.sv
// Antenna select and PN sign of each fold slot
// =============================================================================

module lane_descrambler
  import sie_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_hold,

  // Popped sample and its chips
  input  logic [RX_W-1:0]            sample,
  input  logic [TAPS-1:0]            chips,
  input  logic [STREAM_W-1:0]        first_stream,

  // Fold tags of the sample
  input  logic                       fold_in,
  input  logic                       set_in,
  input  logic                       clear_in,
  input  logic [STREAMS-1:0]         mask_in,

  // Descrambled values, I in the upper half, and controls per set and slot
  output logic [2*SAMPLE_W-1:0]      value [STREAMS],
  output logic [2*STREAMS-1:0]       add,
  output logic [2*STREAMS-1:0]       clear,
  output logic [2*STREAMS-1:0]       rotate
);

  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_slot
    logic [STREAM_W-1:0]        stream;
    logic [1:0]                 antenna;
    logic [2:0]                 tap;
    logic [2*SAMPLE_W-1:0]      selected;
    logic signed [SAMPLE_W-1:0] in_i;
    logic signed [SAMPLE_W-1:0] in_q;
    logic                       negate;

    assign stream   = first_stream + STREAM_W'(slot);
    assign antenna  = stream[4:3];
    assign tap      = stream[2:0];
    assign selected = sample[antenna*2*SAMPLE_W +: 2*SAMPLE_W];
    assign in_i     = selected[2*SAMPLE_W-1:SAMPLE_W];
    assign in_q     = selected[SAMPLE_W-1:0];
    assign negate   = chips[tap];

    // Chip 1 stands for -1; the clamped input never overflows on negation
    always_ff @(posedge core_clk) begin
      value[slot] <= negate ? {-in_i, -in_q} : {in_i, in_q};
    end

    // One copy per set and slot keeps the fanout into the bin adders low
    for (genvar set = 0; set < 2; set++) begin : g_set
      always_ff @(posedge core_clk) begin
        if (core_hold) begin
          add[set*STREAMS+slot]    <= 1'b0;
          clear[set*STREAMS+slot]  <= 1'b0;
          rotate[set*STREAMS+slot] <= 1'b0;
        end else begin
          add[set*STREAMS+slot]    <= fold_in & (set_in == set);
          clear[set*STREAMS+slot]  <= fold_in & (set_in == set) & clear_in;
          rotate[set*STREAMS+slot] <= fold_in & (set_in == set) & mask_in[slot];
        end
      end
    end
  end

endmodule
