// =============================================================================
// xprop_lane_outputs.sv
// Unknown-value check of the lane's control outputs
// =============================================================================

`timescale 1ns/1ps

module xprop_lane_outputs (
  input logic        core_clk,
  input logic        dump_valid,
  input logic [9:0]  dump_addr,
  input logic        dump_first,
  input logic        dump_last,
  input logic [31:0] stat_chip0,
  input logic        stat_overflow,
  input logic        stat_gap,
  input logic        stat_window,
  input logic        stat_live
);

  import xprop_pkg::*;

  string scope;

  // Outputs are named by the lane instance, without this monitor's own name
  initial begin
    scope = $sformatf("%m");
    for (int position = scope.len() - 1; position > 0; position--) begin
      if (scope[position] == ".") begin
        scope = scope.substr(0, position - 1);
        break;
      end
    end
    monitors++;
    #(START_TIME);
    start({scope, ".dump_valid"},    $isunknown(dump_valid));
    start({scope, ".dump_addr"},     $isunknown(dump_addr));
    start({scope, ".dump_first"},    $isunknown(dump_first));
    start({scope, ".dump_last"},     $isunknown(dump_last));
    start({scope, ".stat_chip0"},    $isunknown(stat_chip0));
    start({scope, ".stat_overflow"}, $isunknown(stat_overflow));
    start({scope, ".stat_gap"},      $isunknown(stat_gap));
    start({scope, ".stat_window"},   $isunknown(stat_window));
    start({scope, ".stat_live"},     $isunknown(stat_live));
  end

  // Outputs change at the rising edge, so they are sampled at the falling one
  always @(negedge core_clk) begin
    if (checking) begin
      check({scope, ".dump_valid"},    $isunknown(dump_valid));
      check({scope, ".dump_addr"},     $isunknown(dump_addr));
      check({scope, ".dump_first"},    $isunknown(dump_first));
      check({scope, ".dump_last"},     $isunknown(dump_last));
      check({scope, ".stat_chip0"},    $isunknown(stat_chip0));
      check({scope, ".stat_overflow"}, $isunknown(stat_overflow));
      check({scope, ".stat_gap"},      $isunknown(stat_gap));
      check({scope, ".stat_window"},   $isunknown(stat_window));
      check({scope, ".stat_live"},     $isunknown(stat_live));
    end
  end

endmodule
