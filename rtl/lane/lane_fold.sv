// =============================================================================
// lane_fold.sv
// Two sets of circular bin registers per fold slot
// =============================================================================

module lane_fold
  import sie_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        scan_en,

  // Descrambled samples
  input  logic [2*SAMPLE_W-1:0]       value [STREAMS],
  input  logic [2*STREAMS-1:0]        add,
  input  logic [2*STREAMS-1:0]        clear,
  input  logic [2*STREAMS-1:0]        rotate,

  // Transform side
  input  logic                        read_set,
  input  logic [2:0]                  read_slot,
  input  logic [STREAMS-1:0]          read_rotate,
  output logic [2*BIN_W-1:0]          read_bin
);

  localparam int SETS = 2;

  logic [2*BIN_W-1:0] head [SETS][STREAMS];

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar slot = 0; slot < STREAMS; slot++) begin : g_slot
      localparam int INDEX = set * STREAMS + slot;

      logic                     bin_clock;
      logic signed [BIN_W-1:0]  bin_i [CHIPS];
      logic signed [BIN_W-1:0]  bin_q [CHIPS];
      logic signed [BIN_W-1:0]  base_i;
      logic signed [BIN_W-1:0]  base_q;
      logic signed [BIN_W-1:0]  add_i;
      logic signed [BIN_W-1:0]  add_q;
      logic signed [BIN_W-1:0]  sum_i;
      logic signed [BIN_W-1:0]  sum_q;

      // Gated per set and slot, so the bins hold without a feedback mux
      sie_clock_gate u_gate (
        .clk     (core_clk),
        .enable  (rotate[INDEX] | (read_set == set & read_rotate[slot])),
        .scan_en (scan_en),
        .gclk    (bin_clock)
      );

      // First pass of a window starts each bin from zero
      assign base_i = clear[INDEX] ? '0 : bin_i[0];
      assign base_q = clear[INDEX] ? '0 : bin_q[0];
      assign add_i  = add[INDEX] ? BIN_W'(signed'(value[slot][2*SAMPLE_W-1:SAMPLE_W])) : '0;
      assign add_q  = add[INDEX] ? BIN_W'(signed'(value[slot][SAMPLE_W-1:0])) : '0;
      assign sum_i  = base_i + add_i;
      assign sum_q  = base_q + add_q;

      // Odd positions hold the complement, so each link of the ring runs
      // from a flop's QN output straight into the next D, without an inverter
      always_ff @(posedge bin_clock) begin
        for (int position = 0; position < CHIPS - 1; position++) begin
          bin_i[position] <= ~bin_i[position+1];
          bin_q[position] <= ~bin_q[position+1];
        end
        bin_i[CHIPS-1] <= ~sum_i;
        bin_q[CHIPS-1] <= ~sum_q;
      end

      assign head[set][slot] = {bin_i[0], bin_q[0]};
    end
  end

  // Head of the slot being transformed
  always_comb begin
    read_bin = head[read_set][0];
    for (int slot = 1; slot < STREAMS; slot++) begin
      if (read_slot == 3'(slot)) begin
        read_bin = head[read_set][slot];
      end
    end
  end

endmodule
