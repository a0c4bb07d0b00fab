// =============================================================================
// xprop_memory_fill.sv
// Every word of a memory model set to X
// =============================================================================

`timescale 1ns/1ps

module xprop_memory_fill;

  import xprop_pkg::*;

  // Upward reference into the memory model that this module is bound to
  initial begin
    foreach (fakeram7_256x256.memory[word]) begin
      fakeram7_256x256.memory[word] = 'x;
    end
    memories++;
  end

endmodule
