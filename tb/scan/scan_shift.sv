// =============================================================================
// scan_shift.sv
// Pattern shift and check through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift #(
  parameter int PORTS = 4
) (
  output logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;   // scan_clk, 100 MHz
  localparam int      EXTRA  = 256;    // bits compared after the first one emerges

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Each chain gets its own sequence, so chains that are swapped or shorted
  // together show up as mismatches.
  function automatic bit pattern_bit(int chain, int shift);
    int unsigned state;
    state = 32'h9E37_79B9 * (chain + 1) ^ 32'(shift) * 32'h85EB_CA6B;
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    foreach (SCAN_LENGTH[chain]) begin
      if (SCAN_LENGTH[chain] > longest) begin
        longest = SCAN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  int first_known [SCAN_CHAINS];
  int compared    [SCAN_CHAINS];
  int mismatches  [SCAN_CHAINS];
  int failures;

  initial begin
    int shifts;
    int length;
    int index;
    logic expected;
    logic observed;

    if (SCAN_PORTS != PORTS) begin
      $fatal(1, "chain table has %0d ports, the design %0d", SCAN_PORTS, PORTS);
    end

    shifts  = longest_chain() + EXTRA;
    clk     = 1'b0;
    scan_in = 'x;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      compared[chain]    = 0;
      mismatches[chain]  = 0;
    end
    #(PERIOD);

    // The output after edge m carries the bit shifted in at edge m - L + 1.
    // Every flop starts unknown, so the first known output also measures L.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[SCAN_INDEX[chain]] = pattern_bit(chain, shift);
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 4);

      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        index    = SCAN_INDEX[chain];
        length   = SCAN_LENGTH[chain];
        observed = scan_out[index];
        if (first_known[chain] < 0 && !$isunknown(observed)) begin
          first_known[chain] = shift + 1;
        end
        if (shift >= length - 1) begin
          expected = pattern_bit(chain, shift - length + 1) ^ SCAN_INVERTED[chain];
          compared[chain]++;
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: shift %0d gave %b, expected %b", index, shift, observed, expected);
            end
          end
        end
      end

      #(PERIOD / 4) clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------
    failures = 0;
    $display("%6s %8s %8s %9s %9s %11s  %s", "chain", "netlist", "measured", "polarity", "compared", "mismatches", "result");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      bit passed;
      passed = first_known[chain] == SCAN_LENGTH[chain] && mismatches[chain] == 0 && compared[chain] >= EXTRA;
      failures += passed ? 0 : 1;
      $display("%6d %8d %8d %9s %9d %11d  %s", SCAN_INDEX[chain], SCAN_LENGTH[chain], first_known[chain],
               SCAN_INVERTED[chain] ? "inverted" : "true", compared[chain], mismatches[chain],
               passed ? "pass" : "FAIL");
    end

    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains FAIL", failures, SCAN_CHAINS);
    end else begin
      $display("scan shift: all %0d chains PASS, %0d shifts", SCAN_CHAINS, shifts);
    end
    $finish;
  end

endmodule
