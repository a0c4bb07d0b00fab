// =============================================================================
// sie_top.sv
// Top level of the self-interference estimator
// =============================================================================

module sie_top
  import sie_pkg::*;
(
  // Core
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Receive lanes
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic [127:0] rx_data0,
  input  logic         rx_valid0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic [127:0] rx_data1,
  input  logic         rx_valid1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic [127:0] rx_data2,
  input  logic         rx_valid2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic [127:0] rx_data3,
  input  logic         rx_valid3,
  input  logic         rx_clk4,
  input  logic         rx_rst_n4,
  input  logic [127:0] rx_data4,
  input  logic         rx_valid4,
  input  logic         rx_clk5,
  input  logic         rx_rst_n5,
  input  logic [127:0] rx_data5,
  input  logic         rx_valid5,
  input  logic         rx_clk6,
  input  logic         rx_rst_n6,
  input  logic [127:0] rx_data6,
  input  logic         rx_valid6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n7,
  input  logic [127:0] rx_data7,
  input  logic         rx_valid7,

  // Timing unit
  input  logic         slot_strobe,

  // Coefficient stream
  output logic         coef_valid,
  output logic         coef_last,
  output logic [127:0] coef_data,
  input  logic         coef_ready,

  // Configuration port
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         cfg_hsel,
  input  logic [11:0]  cfg_haddr,
  input  logic [1:0]   cfg_htrans,
  input  logic         cfg_hwrite,
  input  logic [2:0]   cfg_hsize,
  input  logic [2:0]   cfg_hburst,
  input  logic [3:0]   cfg_hprot,
  input  logic [31:0]  cfg_hwdata,
  input  logic         cfg_hready,
  output logic         cfg_hreadyout,
  output logic [31:0]  cfg_hrdata,
  output logic         cfg_hresp,

  // Test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk;
  logic hclk_tree;
  logic rst_n;
  logic hrst_n;

  top_clk_rst u_clk_rst (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .hclk            (hclk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .core_tree_clk   (clk),
    .hclk_tree_clk   (hclk_tree),
    .core_rst_sync_n (rst_n),
    .hclk_rst_sync_n (hrst_n)
  );

  // The synchronized core reset has one register for each region, placed
  // among its loads, so no reset net crosses the die in one cycle. Each is
  // cleared at once by the synchronizer and released one edge after it, so
  // every region leaves reset at the same edge.
  logic [LANES-1:0] lane_rst_n;
  logic             config_rst_n;
  logic             code_rst_n;
  logic             solver_rst_n;
  logic             stream_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rst_n   <= '0;
      config_rst_n <= 1'b0;
      code_rst_n   <= 1'b0;
      solver_rst_n <= 1'b0;
      stream_rst_n <= 1'b0;
    end else begin
      lane_rst_n   <= '1;
      config_rst_n <= 1'b1;
      code_rst_n   <= 1'b1;
      solver_rst_n <= 1'b1;
      stream_rst_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Receive buses by lane
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]      rx_clk;
  logic [LANES-1:0]      rx_rst_n;
  logic [LANES-1:0]      rx_valid;
  logic [RX_W-1:0]       rx_data [LANES];

  assign rx_clk   = {rx_clk7, rx_clk6, rx_clk5, rx_clk4, rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n7, rx_rst_n6, rx_rst_n5, rx_rst_n4, rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_valid = {rx_valid7, rx_valid6, rx_valid5, rx_valid4, rx_valid3, rx_valid2, rx_valid1, rx_valid0};

  assign rx_data[0] = rx_data0;
  assign rx_data[1] = rx_data1;
  assign rx_data[2] = rx_data2;
  assign rx_data[3] = rx_data3;
  assign rx_data[4] = rx_data4;
  assign rx_data[5] = rx_data5;
  assign rx_data[6] = rx_data6;
  assign rx_data[7] = rx_data7;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic                         cfg_run;
  logic [LANES-1:0]             cfg_lane_enable;
  logic [2:0]                   cfg_period_log2;
  logic [PN_W-1:0]              cfg_seed;
  logic [COEF_W-1:0]            cfg_gain;
  logic [4:0]                   cfg_shift;
  logic [2:0]                   cfg_mu;
  logic [SLOT_W-1:0]            cfg_slot_length;
  logic                         overwrite_clear;

  logic [LANES-1:0]             port_overflow;
  logic [LANES-1:0]             port_gap;
  logic [LANES-1:0]             port_realign;
  logic [LANES-1:0]             lane_leave;
  logic [LANES-1:0]             lane_lag;
  logic [LANES-1:0]             lane_overflow;
  logic [LANES-1:0]             lane_gap;
  logic [LANES-1:0]             lane_window;
  logic [LANES-1:0]             lane_live;
  logic [LANES*32-1:0]          chip0;
  logic                         overtake_toggle;
  logic [LANES-1:0]             taking_part;
  logic [LANES-1:0]             lanes_stale;
  logic [31:0]                  overwrite_count;
  logic [31:0]                  sweeps;
  logic [31:0]                  frames;
  logic [31:0]                  slots;
  logic [31:0]                  discards;
  logic [31:0]                  realigns;
  logic [31:0]                  lags;

  // Lane flags, registered twice on their way to the configuration port and
  // reset beside it. Gaps and lags flip a toggle each, which the port counts
  // through its synchronizer.
  logic [LANES-1:0] passing_overflow;
  logic [LANES-1:0] passing_gap;
  logic [LANES-1:0] passing_lag;

  always_ff @(posedge clk) begin
    passing_overflow <= port_overflow;
    passing_gap      <= port_gap;
    passing_lag      <= lane_leave;
  end

  always_ff @(posedge clk) begin
    if (!config_rst_n) begin
      lane_overflow <= '0;
      lane_gap      <= '0;
      lane_lag      <= '0;
    end else begin
      lane_overflow <= passing_overflow;
      lane_gap      <= lane_gap ^ passing_gap;
      lane_lag      <= lane_lag ^ passing_lag;
    end
  end

  top_config u_config (
    .hclk            (hclk_tree),
    .hrst_n          (hrst_n),
    .core_clk        (clk),
    .core_rst_n      (config_rst_n),
    .hsel            (cfg_hsel),
    .haddr           (cfg_haddr),
    .htrans          (cfg_htrans),
    .hwrite          (cfg_hwrite),
    .hsize           (cfg_hsize),
    .hwdata          (cfg_hwdata),
    .hready          (cfg_hready),
    .hreadyout       (cfg_hreadyout),
    .hrdata          (cfg_hrdata),
    .hresp           (cfg_hresp),
    .cfg_run         (cfg_run),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_period_log2 (cfg_period_log2),
    .cfg_seed        (cfg_seed),
    .cfg_gain        (cfg_gain),
    .cfg_shift       (cfg_shift),
    .cfg_mu          (cfg_mu),
    .cfg_slot_length (cfg_slot_length),
    .overwrite_clear (overwrite_clear),
    .lane_overflow   (lane_overflow),
    .lane_gap        (lane_gap),
    .overtake_toggle (overtake_toggle),
    .lane_lag        (lane_lag),
    .lanes_live      (lane_live),
    .lanes_part      (taking_part),
    .lanes_stale     (lanes_stale),
    .overwrite_count (overwrite_count),
    .sweeps          (sweeps),
    .frames          (frames),
    .slots           (slots),
    .discards        (discards),
    .realigns        (realigns),
    .lags            (lags),
    .chip0           (chip0)
  );

  // ---------------------------------------------------------------------------
  // Code generator
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       lane_enable;
  logic                   restart;
  logic                   desc_toggle;
  logic [PN_W-1:0]        desc_pn;
  logic [STREAM_W-1:0]    desc_stream;
  logic [COUNT_W-1:0]     desc_count;
  logic                   desc_first;
  logic                   desc_last;
  logic                   desc_guard;
  logic                   desc_verdict_valid;
  logic                   desc_verdict_keep;
  logic                   final_kept;
  logic [GROUP_W-1:0]     final_group;
  logic [LANES-1:0]       final_mask;

  top_code_gen u_code_gen (
    .clk                (clk),
    .rst_n              (code_rst_n),
    .slot_strobe        (slot_strobe),
    .cfg_run            (cfg_run),
    .cfg_lane_enable    (cfg_lane_enable),
    .cfg_period_log2    (cfg_period_log2),
    .cfg_seed           (cfg_seed),
    .live               (lane_live),
    .window             (lane_window),
    .gap                (port_gap),
    .realign            (port_realign),
    .enable             (lane_enable),
    .leave              (lane_leave),
    .restart            (restart),
    .desc_toggle        (desc_toggle),
    .desc_pn            (desc_pn),
    .desc_stream        (desc_stream),
    .desc_count         (desc_count),
    .desc_first         (desc_first),
    .desc_last          (desc_last),
    .desc_guard         (desc_guard),
    .desc_verdict_valid (desc_verdict_valid),
    .desc_verdict_keep  (desc_verdict_keep),
    .taking_part        (taking_part),
    .final_kept         (final_kept),
    .final_group        (final_group),
    .final_mask         (final_mask),
    .sweeps             (sweeps),
    .slots              (slots),
    .discards           (discards),
    .realigns           (realigns),
    .lags               (lags)
  );

  // ---------------------------------------------------------------------------
  // Lanes, their boundary registers and banks
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]                    bank_hit;
  logic [LANES-1:0]                    bank_miss;
  logic [LANES-1:0]                    bank_final_stream;
  logic [LANES-1:0][RAM_DATA_W-1:0]    bank_held;
  logic [LANES-1:0]                    bank_update_valid;
  logic [LANES-1:0]                    bank_update_first;
  logic [LANES-1:0][DUMP_ADDR_W-1:0]   bank_update_addr;
  logic [LANES-1:0]                    bank_read;
  logic [LANES-1:0][RAM_ADDR_W-1:0]    bank_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                      core_reset;
    logic                      code_toggle;
    logic [PN_W-1:0]           code_pn;
    logic [STREAM_W-1:0]       code_stream;
    logic [COUNT_W-1:0]        code_count;
    logic                      code_first;
    logic                      code_last;
    logic                      code_guard;
    logic                      code_verdict_valid;
    logic                      code_verdict_keep;
    logic                      ctl_enable;
    logic                      ctl_restart;
    logic [SLOT_W-1:0]         ctl_slot_length;
    logic                      ctl_leave;
    logic                      dump_valid;
    logic                      dump_ready;
    logic [DUMP_ADDR_W-1:0]    dump_addr;
    logic [DUMP_DATA_W-1:0]    dump_data;
    logic                      dump_first;
    logic                      dump_last;
    logic [SAMPLE_COUNT_W-1:0] stat_chip0;
    logic                      stat_overflow;
    logic                      stat_gap;
    logic                      stat_realign;
    logic                      stat_window;
    logic                      stat_live;

    sie_lane u_lane (
      .core_clk           (clk),
      .rx_clk             (rx_clk[lane]),
      .rx_rst_n           (rx_rst_n[lane]),
      .core_reset         (core_reset),
      .rx_data            (rx_data[lane]),
      .rx_valid           (rx_valid[lane]),
      .code_toggle        (code_toggle),
      .code_pn            (code_pn),
      .code_stream        (code_stream),
      .code_count         (code_count),
      .code_first         (code_first),
      .code_last          (code_last),
      .code_guard         (code_guard),
      .code_verdict_valid (code_verdict_valid),
      .code_verdict_keep  (code_verdict_keep),
      .ctl_enable         (ctl_enable),
      .ctl_restart        (ctl_restart),
      .ctl_slot_length    (ctl_slot_length),
      .ctl_leave          (ctl_leave),
      .dump_valid         (dump_valid),
      .dump_ready         (dump_ready),
      .dump_addr          (dump_addr),
      .dump_data          (dump_data),
      .dump_first         (dump_first),
      .dump_last          (dump_last),
      .stat_chip0         (stat_chip0),
      .stat_overflow      (stat_overflow),
      .stat_gap           (stat_gap),
      .stat_realign       (stat_realign),
      .stat_window        (stat_window),
      .stat_live          (stat_live),
      .scan_mode          (scan_mode),
      .scan_en            (scan_en),
      .scan_in            (scan_in[LANE_CHAINS*lane +: LANE_CHAINS]),
      .scan_out           (scan_out[LANE_CHAINS*lane +: LANE_CHAINS])
    );

    top_lane_port u_port (
      .clk                (clk),
      .rst_n              (lane_rst_n[lane]),
      .desc_toggle        (desc_toggle),
      .desc_pn            (desc_pn),
      .desc_stream        (desc_stream),
      .desc_count         (desc_count),
      .desc_first         (desc_first),
      .desc_last          (desc_last),
      .desc_guard         (desc_guard),
      .desc_verdict_valid (desc_verdict_valid),
      .desc_verdict_keep  (desc_verdict_keep),
      .restart            (restart),
      .enable             (lane_enable[lane]),
      .slot_length        (cfg_slot_length),
      .leave              (lane_leave[lane]),
      .core_reset         (core_reset),
      .code_toggle        (code_toggle),
      .code_pn            (code_pn),
      .code_stream        (code_stream),
      .code_count         (code_count),
      .code_first         (code_first),
      .code_last          (code_last),
      .code_guard         (code_guard),
      .code_verdict_valid (code_verdict_valid),
      .code_verdict_keep  (code_verdict_keep),
      .ctl_enable         (ctl_enable),
      .ctl_restart        (ctl_restart),
      .ctl_slot_length    (ctl_slot_length),
      .ctl_leave          (ctl_leave),
      .stat_chip0         (stat_chip0),
      .stat_overflow      (stat_overflow),
      .stat_gap           (stat_gap),
      .stat_realign       (stat_realign),
      .stat_window        (stat_window),
      .stat_live          (stat_live),
      .chip0              (chip0[32*lane +: 32]),
      .overflow           (port_overflow[lane]),
      .gap                (port_gap[lane]),
      .realign            (port_realign[lane]),
      .window             (lane_window[lane]),
      .live               (lane_live[lane])
    );

    top_bank_rmw u_bank (
      .clk          (clk),
      .rst_n        (lane_rst_n[lane]),
      .scan_en      (scan_en),
      .dump_valid   (dump_valid),
      .dump_addr    (dump_addr),
      .dump_data    (dump_data),
      .dump_first   (dump_first),
      .dump_last    (dump_last),
      .dump_ready   (dump_ready),
      .solver_read  (bank_read[lane]),
      .solver_word  (bank_word[lane]),
      .solver_hit   (bank_hit[lane]),
      .solver_miss  (bank_miss[lane]),
      .held_word    (bank_held[lane]),
      .final_stream (bank_final_stream[lane]),
      .update_valid (bank_update_valid[lane]),
      .update_first (bank_update_first[lane]),
      .update_addr  (bank_update_addr[lane])
    );
  end

  // The top's own chains are stitched after synthesis.
  assign scan_out[CHAINS-1:LANES*LANE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Solver, store and stream
  // ---------------------------------------------------------------------------

  logic                                store_ce;
  logic                                store_we;
  logic [1:0]                          store_macro;
  logic [RAM_ADDR_W-1:0]               store_addr;
  logic [RAM_DATA_W-1:0]               store_wdata;
  logic [LANES/2-1:0][RAM_DATA_W-1:0]  store_rdata;
  logic                                stream_read;
  logic [1:0]                          stream_macro;
  logic [RAM_ADDR_W-1:0]               stream_addr;
  logic                                stream_grant;
  logic                                frame_due;
  logic                                write_event;
  logic [9:0]                          write_index;
  logic                                period_written;

  top_solver u_solver (
    .clk               (clk),
    .rst_n             (solver_rst_n),
    .scan_en           (scan_en),
    .final_kept        (final_kept),
    .final_group       (final_group),
    .final_mask        (final_mask),
    .live              (lane_live),
    .cfg_gain          (cfg_gain),
    .cfg_shift         (cfg_shift),
    .cfg_mu            (cfg_mu),
    .bank_read         (bank_read),
    .bank_word         (bank_word),
    .bank_hit          (bank_hit),
    .bank_miss         (bank_miss),
    .bank_held         (bank_held),
    .bank_final_stream (bank_final_stream),
    .bank_update_valid (bank_update_valid),
    .bank_update_first (bank_update_first),
    .bank_update_addr  (bank_update_addr),
    .store_ce          (store_ce),
    .store_we          (store_we),
    .store_macro       (store_macro),
    .store_addr        (store_addr),
    .store_wdata       (store_wdata),
    .store_rdata       (store_rdata),
    .frame_due         (frame_due),
    .write_event       (write_event),
    .write_index       (write_index),
    .period_written    (period_written),
    .overwrite_clear   (overwrite_clear),
    .overwrite_count   (overwrite_count),
    .lanes_stale       (lanes_stale)
  );

  top_coef_store u_store (
    .clk          (clk),
    .solver_ce    (store_ce),
    .solver_we    (store_we),
    .solver_macro (store_macro),
    .solver_addr  (store_addr),
    .solver_wdata (store_wdata),
    .stream_read  (stream_read),
    .stream_macro (stream_macro),
    .stream_addr  (stream_addr),
    .stream_grant (stream_grant),
    .rdata        (store_rdata)
  );

  top_coef_stream u_stream (
    .clk             (clk),
    .rst_n           (stream_rst_n),
    .scan_en         (scan_en),
    .frame_due       (frame_due),
    .write_event     (write_event),
    .write_index     (write_index),
    .period_written  (period_written),
    .stream_read     (stream_read),
    .stream_macro    (stream_macro),
    .stream_addr     (stream_addr),
    .stream_grant    (stream_grant),
    .store_rdata     (store_rdata),
    .coef_valid      (coef_valid),
    .coef_last       (coef_last),
    .coef_data       (coef_data),
    .coef_ready      (coef_ready),
    .overtake_toggle (overtake_toggle),
    .frames          (frames)
  );

endmodule
