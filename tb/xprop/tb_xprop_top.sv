// =============================================================================
// tb_xprop_top.sv
// Top and lane control outputs known after reset, from X
// =============================================================================

`timescale 1ns/1ps

module tb_xprop_top;

  import xprop_pkg::*;

  localparam realtime CORE_PERIOD       = 0.888;
  localparam realtime RX_PERIOD         = 2.034;
  localparam realtime HCLK_PERIOD       = 4.0;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      RX_RESET_CYCLES   = 4;
  localparam int      HCLK_RESET_CYCLES = 4;
  localparam int      IDLE_CYCLES       = 600;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       core_clk;
  logic       hclk;
  logic [7:0] rx_clk;
  logic       core_rst_n;
  logic       hresetn;
  logic [7:0] rx_rst_n;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #1.13;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // The receive clocks are asynchronous to the core and to each other
  for (genvar lane = 0; lane < 8; lane++) begin : g_rx
    initial begin
      rx_clk[lane] = 1'b0;
      #(0.13 + 0.23 * lane);
      forever #(RX_PERIOD / 2) rx_clk[lane] = ~rx_clk[lane];
    end

    initial begin
      rx_rst_n[lane] = 1'b0;
      repeat (RX_RESET_CYCLES) @(posedge rx_clk[lane]);
      @(negedge rx_clk[lane]) rx_rst_n[lane] = 1'b1;
    end
  end

  // Every reset at its minimum length, all from time zero
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
  end

  initial begin
    hresetn = 1'b0;
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Top with idle inputs
  // ---------------------------------------------------------------------------
  // Fields that a qualifier makes idle are left unknown, so that none of them
  // can reach a control output unseen. The canceller holds coef_ready low for
  // the first half of the run and high for the second.
  logic         coef_ready;
  logic         coef_valid;
  logic         coef_last;
  logic         cfg_hreadyout;
  logic [31:0]  cfg_hrdata;
  logic         cfg_hresp;

  sie_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       ('x),
    .rx_valid0      (1'b0),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       ('x),
    .rx_valid1      (1'b0),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       ('x),
    .rx_valid2      (1'b0),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       ('x),
    .rx_valid3      (1'b0),
    .rx_clk4        (rx_clk[4]),
    .rx_rst_n4      (rx_rst_n[4]),
    .rx_data4       ('x),
    .rx_valid4      (1'b0),
    .rx_clk5        (rx_clk[5]),
    .rx_rst_n5      (rx_rst_n[5]),
    .rx_data5       ('x),
    .rx_valid5      (1'b0),
    .rx_clk6        (rx_clk[6]),
    .rx_rst_n6      (rx_rst_n[6]),
    .rx_data6       ('x),
    .rx_valid6      (1'b0),
    .rx_clk7        (rx_clk[7]),
    .rx_rst_n7      (rx_rst_n[7]),
    .rx_data7       ('x),
    .rx_valid7      (1'b0),
    .slot_strobe    (1'b0),
    .coef_valid     (coef_valid),
    .coef_last      (coef_last),
    .coef_data      (),
    .coef_ready     (coef_ready),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .cfg_hsel       (1'b0),
    .cfg_haddr      ('x),
    .cfg_htrans     (2'b00),
    .cfg_hwrite     (1'bx),
    .cfg_hsize      ('x),
    .cfg_hburst     ('x),
    .cfg_hprot      ('x),
    .cfg_hwdata     ('x),
    .cfg_hready     (1'b1),
    .cfg_hreadyout  (cfg_hreadyout),
    .cfg_hrdata     (cfg_hrdata),
    .cfg_hresp      (cfg_hresp),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('x),
    .scan_out       ()
  );

  bind sie_lane xprop_lane_outputs u_xprop_outputs (
    .core_clk      (core_clk),
    .dump_valid    (dump_valid),
    .dump_addr     (dump_addr),
    .dump_first    (dump_first),
    .dump_last     (dump_last),
    .stat_chip0    (stat_chip0),
    .stat_overflow (stat_overflow),
    .stat_gap      (stat_gap),
    .stat_window   (stat_window),
    .stat_live     (stat_live)
  );

  bind fakeram7_256x256 xprop_memory_fill u_xprop_fill ();

  // ---------------------------------------------------------------------------
  // Top ports
  // ---------------------------------------------------------------------------
  initial begin
    #(START_TIME);
    start("coef_valid",    $isunknown(coef_valid));
    start("coef_last",     $isunknown(coef_last));
    start("cfg_hreadyout", $isunknown(cfg_hreadyout));
    start("cfg_hresp",     $isunknown(cfg_hresp));
    start("cfg_hrdata",    $isunknown(cfg_hrdata));
  end

  always @(negedge core_clk) begin
    if (checking) begin
      check("coef_valid", $isunknown(coef_valid));
      check("coef_last",  $isunknown(coef_last));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check("cfg_hreadyout", $isunknown(cfg_hreadyout));
      check("cfg_hresp",     $isunknown(cfg_hresp));
      check("cfg_hrdata",    $isunknown(cfg_hrdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    coef_ready = 1'b0;
    wait (core_rst_n && hresetn && &rx_rst_n);
    checking = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    @(negedge core_clk) coef_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge core_clk);
    finish(8, 12);
    $finish;
  end

endmodule
