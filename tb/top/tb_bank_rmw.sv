// =============================================================================
// tb_bank_rmw.sv
// Bank pipeline against a plain accumulator model
// =============================================================================

`timescale 1ns / 1ps

module tb_bank_rmw;

  import sie_pkg::*;

  localparam int WORDS = 256;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   dump_valid = 1'b0;
  logic [DUMP_ADDR_W-1:0] dump_addr = '0;
  logic [DUMP_DATA_W-1:0] dump_data = '0;
  logic                   dump_first = 1'b0;
  logic                   dump_last = 1'b0;
  logic                   dump_ready;
  logic                   solver_read = 1'b0;
  logic [RAM_ADDR_W-1:0]  solver_word = '0;
  logic                   solver_hit;
  logic                   solver_miss;
  logic [RAM_DATA_W-1:0]  held_word;
  logic                   final_stream;
  logic                   update_valid;
  logic                   update_first;
  logic [DUMP_ADDR_W-1:0] update_addr;

  always #0.5 clk = ~clk;

  top_bank_rmw dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .dump_valid   (dump_valid),
    .dump_addr    (dump_addr),
    .dump_data    (dump_data),
    .dump_first   (dump_first),
    .dump_last    (dump_last),
    .dump_ready   (dump_ready),
    .solver_read  (solver_read),
    .solver_word  (solver_word),
    .solver_hit   (solver_hit),
    .solver_miss  (solver_miss),
    .held_word    (held_word),
    .final_stream (final_stream),
    .update_valid (update_valid),
    .update_first (update_first),
    .update_addr  (update_addr)
  );

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  logic [RAM_DATA_W-1:0] model [WORDS];
  logic [WORDS-1:0]      written;
  int                    errors;
  int                    moves;
  int                    bypasses;
  int                    solver_reads;
  int                    solver_misses;
  int                    finals_expected;
  int                    finals_seen;

  function automatic logic [ACC_W-1:0] extend(input logic [WHT_W-1:0] value);
    return {{(ACC_W-WHT_W){value[WHT_W-1]}}, value};
  endfunction

  // Updates move at an edge where valid and ready are both high.
  always @(posedge clk) begin
    if (rst_n && dump_valid && dump_ready) begin
      automatic int word = dump_addr[DUMP_ADDR_W-1:2];
      automatic int slot = dump_addr[1:0];
      automatic logic [2*ACC_W-1:0] old = model[word][64*slot +: 64];
      automatic logic [ACC_W-1:0] i_part = dump_first ? '0 : old[63:32];
      automatic logic [ACC_W-1:0] q_part = dump_first ? '0 : old[31:0];
      model[word][64*slot +: 64] = {i_part + extend(dump_data[47:24]), q_part + extend(dump_data[23:0])};
      moves++;
      if (dump_last && dump_addr[TX_W-1:0] == 5'd31) begin
        finals_expected++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && dut.rd_valid && dut.rd_hit) begin
      bypasses++;
    end
    if (final_stream) begin
      finals_seen++;
    end
  end

  // The bank raises ready on alternate cycles only, and never in reset.
  logic ready_before;

  always @(posedge clk) begin
    if (!rst_n && dump_ready) begin
      $error("dump_ready high in reset");
      errors++;
    end
    if (ready_before && dump_ready) begin
      $error("dump_ready high in two consecutive cycles");
      errors++;
    end
    ready_before <= dump_ready;
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  // The driver works on falling edges, so an update offered while ready is
  // high moves at the next rising edge.
  task automatic offer(input int stream, input int tx, input logic first, input logic last,
                       input logic [WHT_W-1:0] value_i, input logic [WHT_W-1:0] value_q,
                       input int gap);
    repeat (gap) @(negedge clk);
    dump_valid = 1'b1;
    dump_addr  = {STREAM_W'(stream), TX_W'(tx)};
    dump_data  = {value_i, value_q};
    dump_first = first;
    dump_last  = last;
    while (!dump_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    dump_valid = 1'b0;
  endtask

  // A solver read is held for one cycle and answered two edges later, by a
  // hit with the word as the model stood at the read, or by a miss while an
  // update is in flight, after which it is asked for again. The request and
  // the checks are on falling edges, clear of the updates.
  task automatic solver_check(input int word);
    logic [RAM_DATA_W-1:0] expected;
    bit                    answered;
    answered = 0;
    while (!answered) begin
      @(negedge clk);
      solver_read = 1'b1;
      solver_word = RAM_ADDR_W'(word);
      expected = model[word];
      @(negedge clk);
      solver_read = 1'b0;
      if (solver_hit || solver_miss) begin
        $error("solver read answered after one edge");
        errors++;
      end
      @(negedge clk);
      if (solver_hit === solver_miss) begin
        $error("solver read of word %0d: hit %b, miss %b", word, solver_hit, solver_miss);
        errors++;
        answered = 1;
      end else if (solver_miss) begin
        solver_misses++;
      end else begin
        answered = 1;
        solver_reads++;
        if (held_word !== expected) begin
          $error("solver read of word %0d: %h, expected %h", word, held_word, expected);
          errors++;
        end
      end
    end
  endtask

  task automatic settle();
    repeat (8) @(negedge clk);
  endtask

  // tx 0 to 3 of one stream share a bank word, so each spacing runs them
  // once with first set and once adding.
  task automatic neighbours(input int stream, input int spacing);
    for (int pass = 0; pass < 2; pass++) begin
      for (int tx = 0; tx < 4; tx++) begin
        offer(stream, tx, pass == 0, 1'b0, WHT_W'($urandom), WHT_W'($urandom), (tx == 0) ? 0 : spacing - 2);
      end
      settle();
      solver_check(stream * 8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    errors = 0;
    moves = 0;
    bypasses = 0;
    solver_reads = 0;
    solver_misses = 0;
    finals_expected = 0;
    finals_seen = 0;
    ready_before = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      model[word] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Clear every word through the dump port
    for (int stream = 0; stream < 32; stream++) begin
      for (int tx = 0; tx < 32; tx++) begin
        offer(stream, tx, 1'b1, 1'b0, '0, '0, 0);
      end
    end
    settle();

    // Word neighbours at spacings 2, 4 and 6
    neighbours(3, 2);
    neighbours(4, 4);
    neighbours(5, 6);

    // Same slot again at spacing 2, and first after an add
    for (int rep = 0; rep < 6; rep++) begin
      offer(6, 9, rep == 3, 1'b0, WHT_W'($urandom), WHT_W'($urandom), 0);
    end
    settle();
    solver_check(6 * 8 + 2);

    // Random traffic on a few words with random gaps, and solver reads asked
    // for in the middle of it, which miss while an update is in flight
    fork
      begin
        for (int n = 0; n < 4000; n++) begin
          automatic int stream = $urandom_range(0, 3);
          automatic int tx = $urandom_range(0, 11);
          automatic int gap = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 7) : 0;
          offer(stream, tx, $urandom_range(0, 9) == 0, $urandom_range(0, 1), WHT_W'($urandom), WHT_W'($urandom), gap);
        end
      end
      begin
        for (int n = 0; n < 150; n++) begin
          repeat ($urandom_range(1, 60)) @(negedge clk);
          solver_check($urandom_range(0, 3) * 8 + $urandom_range(0, 2));
        end
      end
    join
    settle();
    if (solver_misses == 0) begin
      $error("no solver read missed an update in flight");
      errors++;
    end

    // Extremes of the input range
    for (int n = 0; n < 8; n++) begin
      offer(7, 31, n == 0, 1'b1, 24'h800001, 24'h7FFFFF, 0);
    end
    settle();

    // Final sweep: every word read back
    for (int word = 0; word < WORDS; word++) begin
      solver_check(word);
    end

    if (bypasses == 0) begin
      $error("the word bypass was never taken");
      errors++;
    end
    if (finals_seen != finals_expected) begin
      $error("final stream pulses %0d, expected %0d", finals_seen, finals_expected);
      errors++;
    end

    $display("tb_bank_rmw: %0d updates, %0d bypasses, %0d solver reads (%0d missed), %0d final streams",
             moves, bypasses, solver_reads, solver_misses, finals_seen);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_bank_rmw: %0d errors", errors);
    end
    $finish;
  end

endmodule
