// =============================================================================
// tb_xprop_lane.sv
// Lane control outputs known after reset, from X
// =============================================================================

`timescale 1ns/1ps

module tb_xprop_lane;

  import xprop_pkg::*;

  localparam realtime CORE_PERIOD       = 0.888;
  localparam realtime RX_PERIOD         = 2.034;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      RX_RESET_CYCLES   = 4;
  localparam int      IDLE_CYCLES       = 600;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clk;
  logic rx_clk;
  logic core_reset;
  logic rx_rst_n;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #0.37;
    forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  end

  // Both resets at their minimum length, from time zero
  initial begin
    core_reset = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_reset = 1'b0;
  end

  initial begin
    rx_rst_n = 1'b0;
    repeat (RX_RESET_CYCLES) @(posedge rx_clk);
    @(negedge rx_clk) rx_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Lane with idle inputs
  // ---------------------------------------------------------------------------
  // Fields that a qualifier makes idle are left unknown, so that none of them
  // can reach a control output unseen.
  sie_lane dut (
    .core_clk           (core_clk),
    .rx_clk             (rx_clk),
    .rx_rst_n           (rx_rst_n),
    .core_reset         (core_reset),
    .rx_data            ('x),
    .rx_valid           (1'b0),
    .code_toggle        (1'b0),
    .code_pn            ('x),
    .code_stream        ('x),
    .code_count         ('x),
    .code_first         (1'bx),
    .code_last          (1'bx),
    .code_guard         (1'bx),
    .code_verdict_valid (1'bx),
    .code_verdict_keep  (1'bx),
    .ctl_enable         (1'b1),
    .ctl_restart        (1'b0),
    .dump_valid         (),
    .dump_ready         (1'b0),
    .dump_addr          (),
    .dump_data          (),
    .dump_first         (),
    .dump_last          (),
    .stat_chip0         (),
    .stat_overflow      (),
    .stat_gap           (),
    .stat_window        (),
    .stat_live          (),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('x),
    .scan_out           ()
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

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    wait (!core_reset && rx_rst_n);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    finish(1, 0);
    $finish;
  end

endmodule
