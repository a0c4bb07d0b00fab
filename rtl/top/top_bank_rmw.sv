// =============================================================================
// top_bank_rmw.sv
// Read-modify-write pipeline of one accumulator bank
// =============================================================================

module top_bank_rmw
  import sie_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane dump port
  input  logic                   dump_valid,
  input  logic [DUMP_ADDR_W-1:0] dump_addr,
  input  logic [DUMP_DATA_W-1:0] dump_data,
  input  logic                   dump_first,
  input  logic                   dump_last,
  output logic                   dump_ready,

  // Solver read port
  input  logic                   solver_read,
  input  logic [RAM_ADDR_W-1:0]  solver_word,
  output logic                   solver_hit,
  output logic                   solver_miss,
  output logic [RAM_DATA_W-1:0]  held_word,

  // Progress seen by the solver
  output logic                   final_stream,
  output logic                   update_valid,
  output logic                   update_first,
  output logic [DUMP_ADDR_W-1:0] update_addr
);

  localparam int SLOT_W  = 2 * ACC_W;

  // Each operand select has a copy for every 16 bits of the operand, so that
  // the adder loop does not wait for one select to fan out to 64 bits.
  localparam int SLICES  = 4;
  localparam int SLICE_W = SLOT_W / SLICES;

  // ---------------------------------------------------------------------------
  // E0: update capture
  // ---------------------------------------------------------------------------

  logic                   cap_valid;
  logic [DUMP_ADDR_W-1:0] cap_addr;
  logic [DUMP_DATA_W-1:0] cap_data;
  logic                   cap_first;
  logic                   cap_last;

  // The ready phase alternates every cycle, so an update always reads on an
  // odd edge of its pair and writes on an even one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_ready <= 1'b0;
      cap_valid  <= 1'b0;
    end else begin
      dump_ready <= ~dump_ready;
      cap_valid  <= dump_valid & dump_ready;
    end
  end

  // The update is held from its move until the next one, at least two
  // cycles, so the sum at E2 reads these registers directly.
  logic capture_clk;

  sie_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (dump_valid & dump_ready),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_addr  <= dump_addr;
    cap_data  <= dump_data;
    cap_first <= dump_first;
    cap_last  <= dump_last;
  end

  logic [RAM_ADDR_W-1:0] cap_word;
  logic [1:0]            cap_slot;

  assign cap_word = cap_addr[DUMP_ADDR_W-1:2];
  assign cap_slot = cap_addr[1:0];

  assign update_valid = cap_valid;
  assign update_first = cap_first;
  assign update_addr  = cap_addr;

  // ---------------------------------------------------------------------------
  // E1: read, and the bypass decision
  // ---------------------------------------------------------------------------

  logic                  rd_valid;
  logic                  rd_hit;
  logic [SLOTS-1:0]      use_held [SLICES];
  logic [SLOTS-1:0]      use_read [SLICES];
  logic                  idle;
  logic                  solver_done;
  logic                  solver_refused;
  logic                  wr_valid;
  logic                  wr_phase;
  logic [RAM_ADDR_W-1:0] wr_word;
  logic [1:0]            wr_slot;
  logic                  wr_last;
  logic                  solver_grant;
  logic                  hit;

  assign idle         = ~(cap_valid | rd_valid | wr_valid);
  assign solver_grant = solver_read & idle;

  // A read that finds the write of its word still pending takes the held
  // word, which by then carries the pending sum (word bypass).
  assign hit = wr_valid & (cap_word == wr_word);

  // A solver read is answered two edges later, with the word in the held
  // register on a hit. A read that finds the bank busy is refused and asked
  // for again by the solver, so the answer always comes at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid       <= 1'b0;
      solver_done    <= 1'b0;
      solver_refused <= 1'b0;
      solver_hit     <= 1'b0;
      solver_miss    <= 1'b0;
    end else begin
      rd_valid       <= cap_valid;
      solver_done    <= solver_grant;
      solver_refused <= solver_read & ~idle;
      solver_hit     <= solver_done;
      solver_miss    <= solver_refused;
    end
  end

  // Operand selects are decoded a cycle ahead, so the sum path sees only
  // registered one-hot selects.
  always_ff @(posedge clk) begin
    rd_hit <= hit;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        use_held[slice][slot] <= hit & ~cap_first & (cap_slot == 2'(slot));
        use_read[slice][slot] <= ~hit & ~cap_first & (cap_slot == 2'(slot));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E2: sum and held word; E3: sum merged into the held word
  // ---------------------------------------------------------------------------

  logic [RAM_DATA_W-1:0] rdata;
  logic [RAM_DATA_W-1:0] held;
  logic [SLOT_W-1:0]     sum;
  logic [SLOT_W-1:0]     operand;
  logic [ACC_W-1:0]      addend_i;
  logic [ACC_W-1:0]      addend_q;
  logic                  merge_now;

  assign merge_now = wr_valid & ~wr_phase;
  always_comb begin
    operand = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        operand[slice*SLICE_W +: SLICE_W] = operand[slice*SLICE_W +: SLICE_W]
          | ({SLICE_W{use_held[slice][slot]}} & held[slot*SLOT_W + slice*SLICE_W +: SLICE_W])
          | ({SLICE_W{use_read[slice][slot]}} & rdata[slot*SLOT_W + slice*SLICE_W +: SLICE_W]);
      end
    end
  end
  assign addend_i  = {{(ACC_W-WHT_W){cap_data[DUMP_DATA_W-1]}}, cap_data[DUMP_DATA_W-1:WHT_W]};
  assign addend_q  = {{(ACC_W-WHT_W){cap_data[WHT_W-1]}}, cap_data[WHT_W-1:0]};

  logic sum_clk;

  sie_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (rd_valid),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum     <= {operand[SLOT_W-1:ACC_W] + addend_i, operand[ACC_W-1:0] + addend_q};
    wr_word <= cap_word;
    wr_slot <= cap_slot;
    wr_last <= cap_last;
  end

  // Each slot of the held word has its own clock gate: it loads the macro
  // output after a read that missed the bypass, or the sum at E3.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic load;
    logic slot_clk;

    assign load = (rd_valid & ~rd_hit) | solver_done | (merge_now & (wr_slot == 2'(slot)));

    sie_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [SLOT_W-1:0] value;

    always_ff @(posedge slot_clk) begin
      value <= merge_now ? sum : rdata[slot*SLOT_W +: SLOT_W];
    end

    assign held[slot*SLOT_W +: SLOT_W] = value;
  end

  assign held_word = held;

  // ---------------------------------------------------------------------------
  // E3 to E4: write
  // ---------------------------------------------------------------------------

  logic write_now;

  assign write_now = wr_valid & wr_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid     <= 1'b0;
      wr_phase     <= 1'b0;
      final_stream <= 1'b0;
    end else begin
      wr_valid     <= rd_valid | merge_now;
      wr_phase     <= merge_now;
      final_stream <= write_now & wr_last & (wr_word[2:0] == 3'd7) & (wr_slot == 2'd3);
    end
  end

  // ---------------------------------------------------------------------------
  // Macro port
  // ---------------------------------------------------------------------------

  logic                  ram_ce;
  logic [RAM_ADDR_W-1:0] ram_addr;

  assign ram_ce = cap_valid | write_now | solver_grant;

  always_comb begin
    if (cap_valid) begin
      ram_addr = cap_word;
    end else if (write_now) begin
      ram_addr = wr_word;
    end else begin
      ram_addr = solver_word;
    end
  end

  sie_ram u_bank (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_now),
    .addr  (ram_addr),
    .wdata (held),
    .rdata (rdata)
  );

`ifndef SYNTHESIS
  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The checks start after the first reset, since a random start state can
  // break them before it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Track the write that each sum owes from the macro pins alone, and check
  // every read against it.
  logic                   owed_valid;
  logic [RAM_ADDR_W-1:0]  owed_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_valid <= 1'b0;
    end else if (rd_valid) begin
      owed_valid <= 1'b1;
      owed_word  <= cap_word;
    end else if (ram_ce && write_now && ram_addr == owed_word) begin
      owed_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && ram_ce && !write_now && owed_valid && ram_addr == owed_word) begin
      assert (cap_valid && hit)
        else $error("bank read of word %0d meets its pending write without the bypass", ram_addr);
    end
    if (checking && rst_n) begin
      assert (!(cap_valid && write_now))
        else $error("bank update read and write in one cycle");
    end
  end
`endif

endmodule
