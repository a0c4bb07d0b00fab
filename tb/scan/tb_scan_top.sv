// =============================================================================
// tb_scan_top.sv
// Scan shift through the chains of the top netlist and its lanes
// =============================================================================

`timescale 1ns/1ps

module tb_scan_top;

  logic        shift_clk;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  scan_shift #(
    .PORTS (34)
  ) u_shift (
    .clk      (shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: scan_clk alone toggles, and reaches every register through
  // the core clock root, the lanes' core_clk pins included
  sie_top dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .rx_clk0        (1'b0),
    .rx_rst_n0      (1'b1),
    .rx_data0       ('x),
    .rx_valid0      (1'bx),
    .rx_clk1        (1'b0),
    .rx_rst_n1      (1'b1),
    .rx_data1       ('x),
    .rx_valid1      (1'bx),
    .rx_clk2        (1'b0),
    .rx_rst_n2      (1'b1),
    .rx_data2       ('x),
    .rx_valid2      (1'bx),
    .rx_clk3        (1'b0),
    .rx_rst_n3      (1'b1),
    .rx_data3       ('x),
    .rx_valid3      (1'bx),
    .rx_clk4        (1'b0),
    .rx_rst_n4      (1'b1),
    .rx_data4       ('x),
    .rx_valid4      (1'bx),
    .rx_clk5        (1'b0),
    .rx_rst_n5      (1'b1),
    .rx_data5       ('x),
    .rx_valid5      (1'bx),
    .rx_clk6        (1'b0),
    .rx_rst_n6      (1'b1),
    .rx_data6       ('x),
    .rx_valid6      (1'bx),
    .rx_clk7        (1'b0),
    .rx_rst_n7      (1'b1),
    .rx_data7       ('x),
    .rx_valid7      (1'bx),
    .slot_strobe    (1'bx),
    .coef_valid     (),
    .coef_last      (),
    .coef_data      (),
    .coef_ready     (1'bx),
    .hclk           (1'b0),
    .hresetn        (1'b1),
    .cfg_hsel       (1'bx),
    .cfg_haddr      ('x),
    .cfg_htrans     ('x),
    .cfg_hwrite     (1'bx),
    .cfg_hsize      ('x),
    .cfg_hburst     ('x),
    .cfg_hprot      ('x),
    .cfg_hwdata     ('x),
    .cfg_hready     (1'bx),
    .cfg_hreadyout  (),
    .cfg_hrdata     (),
    .cfg_hresp      (),
    .scan_clk       (shift_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
