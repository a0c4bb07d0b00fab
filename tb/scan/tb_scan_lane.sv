// =============================================================================
// tb_scan_lane.sv
// Scan shift through the chains of the lane netlist
// =============================================================================

`timescale 1ns/1ps

module tb_scan_lane;

  logic       shift_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift #(
    .PORTS (4)
  ) u_shift (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: the tester clocks core_clk, holds the other clock and the
  // resets still, and leaves every functional input unknown
  sie_lane dut (
    .core_clk           (shift_clk),
    .rx_clk             (1'b0),
    .rx_rst_n           (1'b1),
    .core_reset         (1'b0),
    .rx_data            ('x),
    .rx_valid           (1'bx),
    .code_toggle        (1'bx),
    .code_pn            ('x),
    .code_stream        ('x),
    .code_count         ('x),
    .code_first         (1'bx),
    .code_last          (1'bx),
    .code_guard         (1'bx),
    .code_verdict_valid (1'bx),
    .code_verdict_keep  (1'bx),
    .ctl_enable         (1'bx),
    .ctl_restart        (1'bx),
    .dump_valid         (),
    .dump_ready         (1'bx),
    .dump_addr          (),
    .dump_data          (),
    .dump_first         (),
    .dump_last          (),
    .stat_chip0         (),
    .stat_overflow      (),
    .stat_gap           (),
    .stat_window        (),
    .stat_live          (),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
