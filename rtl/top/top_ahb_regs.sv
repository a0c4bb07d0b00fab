// =============================================================================
// top_ahb_regs.sv
// AHB-Lite slave and configuration register file
// =============================================================================

module top_ahb_regs (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Control registers
  output logic        ctrl_run,
  output logic [7:0]  ctrl_lane_enable,
  output logic [2:0]  period_log2,
  output logic [14:0] seed,
  output logic [15:0] gain,
  output logic [4:0]  shift,
  output logic [2:0]  mu,
  output logic [19:0] slot_length,

  // STATUS sources, synchronized
  input  logic [7:0]  overflow_set,
  input  logic [7:0]  gap_set,
  input  logic        overtake_set,
  input  logic [7:0]  lag_set,

  // Core-side registers through the crossing
  output logic        status_read,
  output logic [4:0]  status_select,
  output logic        overwrite_write,
  input  logic        status_done,
  input  logic        status_valid,
  input  logic [31:0] status_data
);

  localparam logic [31:0] ID_VALUE = 32'h5349_4501;

  // Word indices
  localparam logic [4:0] WORD_ID        = 5'd0;
  localparam logic [4:0] WORD_CTRL      = 5'd1;
  localparam logic [4:0] WORD_PERIOD    = 5'd2;
  localparam logic [4:0] WORD_SEED      = 5'd3;
  localparam logic [4:0] WORD_SCALE     = 5'd4;
  localparam logic [4:0] WORD_SLOTLEN   = 5'd5;
  localparam logic [4:0] WORD_STATUS    = 5'd8;
  localparam logic [4:0] WORD_LIVE      = 5'd9;
  localparam logic [4:0] WORD_OVERWRITE = 5'd11;
  localparam logic [4:0] WORD_LAGS      = 5'd25;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       taken;
  logic [4:0] word;
  logic       word_local;
  logic       word_core;
  logic       legal;
  logic       access_error;
  logic       access;
  logic       read_local;

  // Nothing is taken while the port is in reset.
  assign taken        = hrst_n & hsel & hready & htrans[1];
  assign word         = haddr[6:2];
  assign word_local   = (word <= WORD_SLOTLEN) | (word == WORD_STATUS);
  assign word_core    = (word >= WORD_LIVE) & (word <= WORD_LAGS);
  assign legal        = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:7] == 5'd0) & (word_local | word_core);
  assign access_error = taken & ~legal;
  assign access       = taken & legal;
  assign read_local   = access & ~hwrite & word_local;

  // Core-side words 9 to 25
  assign status_read     = access & ~hwrite & word_core;
  assign status_select   = word;
  assign overwrite_write = access & hwrite & (word == WORD_OVERWRITE);

  // Write strobes for the data phase
  logic write_ctrl;
  logic write_period;
  logic write_seed;
  logic write_scale;
  logic write_slotlen;
  logic write_status;

  always_ff @(posedge hclk) begin
    write_ctrl   <= access & hwrite & (word == WORD_CTRL);
    write_period <= access & hwrite & (word == WORD_PERIOD);
    write_seed   <= access & hwrite & (word == WORD_SEED);
    write_scale  <= access & hwrite & (word == WORD_SCALE);
    write_slotlen <= access & hwrite & (word == WORD_SLOTLEN);
    write_status <= access & hwrite & (word == WORD_STATUS);
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        run_next;
  logic [7:0]  lane_enable_next;
  logic [2:0]  period_log2_next;
  logic [14:0] seed_next;
  logic [15:0] gain_next;
  logic [4:0]  shift_next;
  logic [2:0]  mu_next;
  logic [19:0] slot_length_next;
  logic [31:0] status;
  logic [31:0] status_clear;
  logic [31:0] status_next;

  assign run_next         = write_ctrl ? hwdata[0] : ctrl_run;
  assign lane_enable_next = write_ctrl ? hwdata[15:8] : ctrl_lane_enable;
  assign period_log2_next = write_period ? hwdata[2:0] : period_log2;
  assign seed_next        = write_seed ? hwdata[14:0] : seed;
  assign gain_next        = write_scale ? hwdata[15:0] : gain;
  assign shift_next       = write_scale ? hwdata[20:16] : shift;
  assign mu_next          = write_scale ? hwdata[26:24] : mu;
  assign slot_length_next = write_slotlen ? hwdata[19:0] : slot_length;

  // A bit set in the cycle that it is cleared stays set.
  assign status_clear = {32{write_status}} & hwdata;
  assign status_next  = (status & ~status_clear) | {lag_set, 7'd0, overtake_set, gap_set, overflow_set};

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_run         <= 1'b0;
      ctrl_lane_enable <= 8'hFF;
      period_log2      <= 3'd1;
      seed             <= 15'h7FFF;
      gain             <= 16'h0100;
      shift            <= 5'd8;
      mu               <= 3'd0;
      slot_length      <= 20'(sie_pkg::SLOT_SAMPLES);
      status           <= '0;
    end else begin
      ctrl_run         <= run_next;
      ctrl_lane_enable <= lane_enable_next;
      period_log2      <= period_log2_next;
      seed             <= seed_next;
      gain             <= gain_next;
      shift            <= shift_next;
      mu               <= mu_next;
      slot_length      <= slot_length_next;
      status           <= status_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // Read data is registered at the end of the address phase, so it is taken
  // from the registers' next state to see a write in the data phase before it.
  logic [31:0] local_data;

  always_comb begin
    case (word)
      WORD_ID:     local_data = ID_VALUE;
      WORD_CTRL:   local_data = {16'd0, lane_enable_next, 7'd0, run_next};
      WORD_PERIOD: local_data = {29'd0, period_log2_next};
      WORD_SEED:   local_data = {17'd0, seed_next};
      WORD_SCALE:  local_data = {5'd0, mu_next, 3'd0, shift_next, gain_next};
      WORD_SLOTLEN: local_data = {12'd0, slot_length_next};
      WORD_STATUS: local_data = status_next;
      default:     local_data = '0;
    endcase
  end

  // hrdata is 0 in every cycle that does not end a read.
  always_ff @(posedge hclk) begin
    if (read_local) begin
      hrdata <= local_data;
    end else if (status_valid) begin
      hrdata <= status_data;
    end else begin
      hrdata <= '0;
    end
  end

  // Wait states for core-side reads, two-cycle ERROR
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= ~access_error & ~status_read & (hreadyout | hresp | status_done);
      hresp     <= access_error | (hresp & ~hreadyout);
    end
  end

endmodule
