// =============================================================================
// tb_solver.sv
// Solver and store against modelled banks and a plain reference
// =============================================================================

`timescale 1ns / 1ps

module tb_solver;

  import sie_pkg::*;

  localparam int WORDS  = 256;
  localparam int MACROS = LANES / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Solver and store
  // ---------------------------------------------------------------------------

  logic                                final_kept = 1'b0;
  logic [GROUP_W-1:0]                  final_group = '0;
  logic [LANES-1:0]                    final_mask = '0;
  logic [LANES-1:0]                    live = '1;
  logic [COEF_W-1:0]                   cfg_gain = '0;
  logic [4:0]                          cfg_shift = '0;
  logic [2:0]                          cfg_mu = '0;
  logic [LANES-1:0]                    bank_read;
  logic [LANES-1:0][RAM_ADDR_W-1:0]    bank_word;
  logic [LANES-1:0]                    bank_hit;
  logic [LANES-1:0]                    bank_miss;
  logic [LANES-1:0][RAM_DATA_W-1:0]    bank_held;
  logic [LANES-1:0]                    bank_final_stream = '0;
  logic [LANES-1:0]                    bank_update_valid = '0;
  logic [LANES-1:0]                    bank_update_first = '0;
  logic [LANES-1:0][DUMP_ADDR_W-1:0]   bank_update_addr = '0;
  logic                                store_ce;
  logic                                store_we;
  logic [1:0]                          store_macro;
  logic [RAM_ADDR_W-1:0]               store_addr;
  logic [RAM_DATA_W-1:0]               store_wdata;
  logic [MACROS-1:0][RAM_DATA_W-1:0]   store_rdata;
  logic                                frame_due;
  logic                                write_event;
  logic [9:0]                          write_index;
  logic                                period_written;
  logic                                overwrite_clear = 1'b0;
  logic [31:0]                         overwrite_count;
  logic [LANES-1:0]                    lanes_stale;

  top_solver dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .final_kept        (final_kept),
    .final_group       (final_group),
    .final_mask        (final_mask),
    .live              (live),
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
    .stream_read  (1'b0),
    .stream_macro (2'd0),
    .stream_addr  ('0),
    .stream_grant (),
    .rdata        (store_rdata)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // Each bank answers a read two edges after it, with the word on a hit, or
  // with a miss while it is busy. Busy spells stand for dump bursts.
  logic [RAM_DATA_W-1:0] bank_words [LANES][WORDS];
  logic [LANES-1:0]      busy = '0;
  logic [LANES-1:0]      taken;
  logic [LANES-1:0]      refused;
  logic [RAM_ADDR_W-1:0] taken_word [LANES];
  int                    reads;
  int                    misses;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane]      <= bank_read[lane] & ~busy[lane];
      refused[lane]    <= bank_read[lane] & busy[lane];
      taken_word[lane] <= bank_word[lane];
      bank_hit[lane]   <= taken[lane];
      bank_miss[lane]  <= refused[lane];
      if (taken[lane]) begin
        bank_held[lane] <= bank_words[lane][taken_word[lane]];
      end
    end
  end

  always @(posedge clk) begin
    reads  += $countones(bank_read & ~busy);
    misses += $countones(bank_read & busy);
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  function automatic longint scaled_value(input longint value, input int gain_value, input int shift_value);
    longint rounded;
    rounded = value * longint'(gain_value) + ((shift_value > 0) ? (longint'(1) <<< (shift_value - 1)) : 0);
    rounded = rounded >>> shift_value;
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32768) begin
      rounded = -32768;
    end
    return rounded;
  endfunction

  function automatic longint smoothed_value(input longint x, input longint c, input int mu_value, input bit load);
    if (load || mu_value == 0) begin
      return x;
    end
    return c + ((x - c + (longint'(1) <<< (mu_value - 1))) >>> mu_value);
  endfunction

  // Store words as written, by lane and address
  logic [RAM_DATA_W-1:0] written [LANES][WORDS];

  always @(posedge clk) begin
    if (store_ce && store_we) begin
      written[2 * int'(store_macro) + int'(store_addr[RAM_ADDR_W-1])][store_addr] <= store_wdata;
    end
  end

  // Coefficient words as the reference has them, by lane and address
  logic [RAM_DATA_W-1:0] expected [LANES][WORDS];
  bit   [LANES-1:0]      loaded;
  int                    errors;

  // Loop bounds held in variables, so that the simulator keeps these loops
  int lanes = LANES;
  int streams = LANE_STREAMS;
  int words = WORDS;

  // One period of the reference for the lanes in mask
  task automatic reference_period(input logic [LANES-1:0] mask, input int gain, input int shift, input int mu);
    for (int lane = 0; lane < lanes; lane++) begin
      if (!mask[lane]) begin
        continue;
      end
      for (int stream = 0; stream < streams; stream++) begin
        for (int octet = 0; octet < 4; octet++) begin
          automatic int address = (lane % 2) * 128 + stream * 4 + octet;
          for (int j = 0; j < COEF_PER_WORD; j++) begin
            automatic logic [RAM_DATA_W-1:0] bank = bank_words[lane][stream * 8 + octet * 2 + j / 4];
            automatic logic [2*ACC_W-1:0] slot = bank[64 * (j % 4) +: 64];
            automatic longint x_i = scaled_value(longint'($signed(slot[63:32])), gain, shift);
            automatic longint x_q = scaled_value(longint'($signed(slot[31:0])), gain, shift);
            automatic logic [31:0] old = expected[lane][address][32 * j +: 32];
            automatic longint c_i = smoothed_value(x_i, longint'($signed(old[31:16])), mu, !loaded[lane]);
            automatic longint c_q = smoothed_value(x_q, longint'($signed(old[15:0])), mu, !loaded[lane]);
            expected[lane][address][32 * j +: 32] = {16'(c_i), 16'(c_q)};
          end
        end
      end
    end
    loaded = mask;
  endtask

  task automatic check_store(input string what);
    int wrong;
    wrong = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int stream = 0; stream < streams; stream++) begin
        for (int octet = 0; octet < 4; octet++) begin
          automatic int address = (lane % 2) * 128 + stream * 4 + octet;
          if (written[lane][address] !== expected[lane][address]) begin
            if (wrong < 4) begin
              $error("%s: lane %0d stream %0d octet %0d holds %h, expected %h", what, lane, stream, octet,
                     written[lane][address], expected[lane][address]);
            end
            wrong++;
          end
        end
      end
    end
    if (wrong != 0) begin
      $error("%s: %0d store words wrong", what, wrong);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  int writes;
  int frames;

  always @(posedge clk) begin
    writes += write_event;
    frames += frame_due;
  end

  // Random accumulators, wide and narrow, so that scaling both saturates and not
  task automatic fill_banks();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int word = 0; word < words; word++) begin
        for (int part = 0; part < RAM_DATA_W / 32; part++) begin
          bank_words[lane][word][32 * part +: 32] = $urandom >>> $urandom_range(0, 31);
        end
      end
    end
  endtask

  // Final groups in order, each followed by the final stream flags of its
  // streams, as a bank raises them after its last write
  task automatic run_period(input logic [LANES-1:0] mask, input int spacing);
    for (int group = 0; group < GROUPS; group++) begin
      @(negedge clk);
      final_kept  = 1'b1;
      final_group = GROUP_W'(group);
      final_mask  = mask;
      @(negedge clk);
      final_kept = 1'b0;
      for (int stream = group * STREAMS; stream < (group + 1) * STREAMS && stream < LANE_STREAMS; stream++) begin
        repeat (3) @(negedge clk);
        bank_final_stream = mask;
        @(negedge clk);
        bank_final_stream = '0;
      end
      repeat (spacing) @(negedge clk);
    end
  endtask

  task automatic wait_frame(input int limit, output int cycles);
    int start;
    start = frames;
    cycles = 0;
    while (frames == start && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (frames == start) begin
      $error("no frame after %0d cycles", limit);
      errors++;
    end
  endtask

  // Busy spells on random banks, and now and then on all of them at once
  bit busy_on;

  initial begin
    forever begin
      @(negedge clk);
      if (!busy_on) begin
        busy = '0;
      end else if ($urandom_range(0, 199) == 0) begin
        busy = '1;
        repeat ($urandom_range(20, 320)) @(negedge clk);
        busy = '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if ($urandom_range(0, 39) == 0) begin
            busy[lane] = ~busy[lane];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int cycles;

  initial begin
    errors  = 0;
    reads   = 0;
    misses  = 0;
    writes  = 0;
    frames  = 0;
    busy_on = 0;
    loaded  = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int word = 0; word < words; word++) begin
        expected[lane][word] = 'x;
        written[lane][word]  = 'x;
      end
    end

    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Period 1 from reset with idle banks: c = x everywhere, and the rate
    // of one coefficient word every three cycles with little overhead
    fill_banks();
    cfg_gain  = 16'h0B35;
    cfg_shift = 5'd13;
    cfg_mu    = 3'd3;
    run_period('1, 0);
    wait_frame(20000, cycles);
    reference_period('1, 16'h0B35, 13, 3);
    check_store("period 1");
    if (writes != 1024) begin
      $error("period 1 wrote %0d words, expected 1024", writes);
      errors++;
    end
    $display("period 1: 1024 words in %0d cycles after the last final group", cycles);
    if (cycles > 3 * 1024 + 3 * 1024 / 10) begin
      $error("solver slower than one word in three cycles: %0d cycles", cycles);
      errors++;
    end
    if (lanes_stale !== '0) begin
      $error("stale lanes %b after a whole period", lanes_stale);
      errors++;
    end

    // Period 2 with busy banks and lane 5 left out: the others smooth, lane 5
    // keeps its words and is stale
    busy_on = 1;
    writes  = 0;
    fill_banks();
    cfg_gain  = 16'hFFFF;
    cfg_shift = 5'd20;
    cfg_mu    = 3'd2;
    run_period(8'hDF, 40);
    wait_frame(200000, cycles);
    reference_period(8'hDF, 16'hFFFF, 20, 2);
    check_store("period 2");
    if (writes != 896) begin
      $error("period 2 wrote %0d words, expected 896", writes);
      errors++;
    end
    if (lanes_stale !== 8'h20) begin
      $error("stale lanes %b, expected lane 5", lanes_stale);
      errors++;
    end

    // Period 3 with busy banks: lane 5 was not loaded, so it takes c = x.
    // An update with first to a word the solver has not read counts once,
    // one to a word already read and one without first do not.
    writes = 0;
    fill_banks();
    cfg_gain  = 16'h0100;
    cfg_shift = 5'd9;
    cfg_mu    = 3'd7;
    run_period('1, 40);
    while (dut.group == '0 || !dut.active) begin
      @(negedge clk);
    end
    if (dut.group == GROUP_W'(GROUPS - 1) || !dut.active) begin
      $error("solver already on its last group, group %0d", dut.group);
      errors++;
    end
    @(negedge clk);
    bank_update_valid[2] = 1'b1;
    bank_update_first[2] = 1'b1;
    bank_update_addr[2]  = {STREAM_W'(LANE_STREAMS - 1), TX_W'(9)};
    bank_update_valid[6] = 1'b1;
    bank_update_first[6] = 1'b1;
    bank_update_addr[6]  = {STREAM_W'(0), TX_W'(3)};
    @(negedge clk);
    bank_update_first[2] = 1'b0;
    bank_update_first[6] = 1'b0;
    bank_update_addr[2]  = {STREAM_W'(LANE_STREAMS - 2), TX_W'(0)};
    @(negedge clk);
    bank_update_valid = '0;
    wait_frame(200000, cycles);
    reference_period('1, 16'h0100, 9, 7);
    check_store("period 3");
    if (writes != 1024) begin
      $error("period 3 wrote %0d words, expected 1024", writes);
      errors++;
    end
    if (overwrite_count !== 32'd1) begin
      $error("OVERWRITE %0d, expected 1", overwrite_count);
      errors++;
    end
    @(negedge clk);
    overwrite_clear = 1'b1;
    @(negedge clk);
    overwrite_clear = 1'b0;
    repeat (4) @(negedge clk);
    if (overwrite_count !== 32'd0) begin
      $error("OVERWRITE %0d after a clear", overwrite_count);
      errors++;
    end

    if (misses == 0) begin
      $error("no bank read was refused");
      errors++;
    end

    $display("tb_solver: 3 periods, %0d bank reads taken, %0d refused", reads, misses);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_solver: %0d errors", errors);
    end
    $finish;
  end

endmodule
