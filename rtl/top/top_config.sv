// =============================================================================
// top_config.sv
// Configuration port: AHB-Lite registers and their crossing
// =============================================================================

module top_config (
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // Core side, configuration
  output logic         cfg_run,
  output logic [7:0]   cfg_lane_enable,
  output logic [2:0]   cfg_period_log2,
  output logic [14:0]  cfg_seed,
  output logic [15:0]  cfg_gain,
  output logic [4:0]   cfg_shift,
  output logic [2:0]   cfg_mu,
  output logic [19:0]  cfg_slot_length,
  output logic         overwrite_clear,

  // Core side, status
  input  logic [7:0]   lane_overflow,
  input  logic [7:0]   lane_gap,
  input  logic         overtake_toggle,
  input  logic [7:0]   lane_lag,
  input  logic [7:0]   lanes_live,
  input  logic [7:0]   lanes_part,
  input  logic [7:0]   lanes_stale,
  input  logic [31:0]  overwrite_count,
  input  logic [31:0]  sweeps,
  input  logic [31:0]  frames,
  input  logic [31:0]  slots,
  input  logic [31:0]  discards,
  input  logic [31:0]  realigns,
  input  logic [31:0]  lags,
  input  logic [255:0] chip0
);

  logic        ctrl_run;
  logic [7:0]  ctrl_lane_enable;
  logic [2:0]  period_log2;
  logic [14:0] seed;
  logic [15:0] gain;
  logic [4:0]  shift;
  logic [2:0]  mu;
  logic [19:0] slot_length;
  logic [7:0]  overflow_set;
  logic [7:0]  gap_set;
  logic        overtake_set;
  logic [7:0]  lag_set;
  logic        status_read;
  logic [4:0]  status_select;
  logic        overwrite_write;
  logic        status_done;
  logic        status_valid;
  logic [31:0] status_data;

  top_ahb_regs u_regs (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .ctrl_run         (ctrl_run),
    .ctrl_lane_enable (ctrl_lane_enable),
    .period_log2      (period_log2),
    .seed             (seed),
    .gain             (gain),
    .shift            (shift),
    .mu               (mu),
    .slot_length      (slot_length),
    .overflow_set     (overflow_set),
    .gap_set          (gap_set),
    .overtake_set     (overtake_set),
    .lag_set          (lag_set),
    .status_read      (status_read),
    .status_select    (status_select),
    .overwrite_write  (overwrite_write),
    .status_done      (status_done),
    .status_valid     (status_valid),
    .status_data      (status_data)
  );

  top_cfg_cdc u_cdc (
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctrl_run         (ctrl_run),
    .ctrl_lane_enable (ctrl_lane_enable),
    .period_log2      (period_log2),
    .seed             (seed),
    .gain             (gain),
    .shift            (shift),
    .mu               (mu),
    .slot_length      (slot_length),
    .status_read      (status_read),
    .status_select    (status_select),
    .overwrite_write  (overwrite_write),
    .status_done      (status_done),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .overflow_set     (overflow_set),
    .gap_set          (gap_set),
    .overtake_set     (overtake_set),
    .lag_set          (lag_set),
    .cfg_run          (cfg_run),
    .cfg_lane_enable  (cfg_lane_enable),
    .cfg_period_log2  (cfg_period_log2),
    .cfg_seed         (cfg_seed),
    .cfg_gain         (cfg_gain),
    .cfg_shift        (cfg_shift),
    .cfg_mu           (cfg_mu),
    .cfg_slot_length  (cfg_slot_length),
    .overwrite_clear  (overwrite_clear),
    .lane_overflow    (lane_overflow),
    .lane_gap         (lane_gap),
    .overtake_toggle  (overtake_toggle),
    .lane_lag         (lane_lag),
    .lanes_live       (lanes_live),
    .lanes_part       (lanes_part),
    .lanes_stale      (lanes_stale),
    .overwrite_count  (overwrite_count),
    .sweeps           (sweeps),
    .frames           (frames),
    .slots            (slots),
    .discards         (discards),
    .realigns         (realigns),
    .lags             (lags),
    .chip0            (chip0)
  );

endmodule
