// =============================================================================
// top_solver.sv
// Scales and smooths final accumulators into the store
// =============================================================================

module top_solver
  import sie_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Final groups from the code generator
  input  logic                                  final_kept,
  input  logic [GROUP_W-1:0]                    final_group,
  input  logic [LANES-1:0]                      final_mask,
  input  logic [LANES-1:0]                      live,

  // Configuration
  input  logic [COEF_W-1:0]                     cfg_gain,
  input  logic [4:0]                            cfg_shift,
  input  logic [2:0]                            cfg_mu,

  // Banks
  input  logic [LANES-1:0]                      bank_idle,
  input  logic [LANES-1:0]                      bank_final_stream,
  input  logic [LANES-1:0][RAM_DATA_W-1:0]      bank_held,
  input  logic [LANES-1:0]                      bank_update_valid,
  input  logic [LANES-1:0]                      bank_update_first,
  input  logic [LANES-1:0][DUMP_ADDR_W-1:0]     bank_update_addr,
  output logic [LANES-1:0]                      bank_read,
  output logic [RAM_ADDR_W-1:0]                 bank_word,

  // Coefficient store
  output logic                                  store_ce,
  output logic                                  store_we,
  output logic [1:0]                            store_macro,
  output logic [RAM_ADDR_W-1:0]                 store_addr,
  output logic [RAM_DATA_W-1:0]                 store_wdata,
  input  logic [LANES/2-1:0][RAM_DATA_W-1:0]    store_rdata,

  // Stream
  output logic                                  frame_due,
  output logic                                  write_event,
  output logic [9:0]                            write_index,
  output logic                                  period_written,

  // Status
  input  logic                                  overwrite_clear,
  output logic [31:0]                           overwrite_count,
  output logic [LANES-1:0]                      lanes_stale
);

  localparam int SLOT_W     = 2 * ACC_W;
  localparam int PENDING_W  = GROUP_W + 1;
  localparam int POSITION_W = STREAM_W + 3 + 2 + 1;


  // ---------------------------------------------------------------------------
  // Group queue and settings of the period
  // ---------------------------------------------------------------------------

  logic [PENDING_W-1:0]  pending;
  logic [GROUP_W-1:0]    group;
  logic                  active;
  logic                  closing;
  logic [STREAM_W:0]     stream_pos;
  logic [STREAM_W:0]     stream_end;
  logic [2:0]            lane_pos;
  logic [1:0]            octet;
  logic                  half;
  logic [LANES-1:0]      loaded;
  logic [COEF_W-1:0]     gain;
  logic [4:0]            shift;
  logic [2:0]            mu;
  logic [STREAM_W:0]     limit [LANES];
  logic [STREAM_W:0]     received [LANES];

  logic                  start;
  logic                  granted;
  logic                  lane_done;
  logic                  lane_skip;
  logic                  lane_step;
  logic                  group_done;
  logic                  drained;
  logic                  period_done;
  logic [STREAM_W:0]     group_first;
  logic [STREAM_W:0]     group_limit;
  logic [STREAM_W:0]     kept_limit;
  logic [LANES-1:0]      included;
  logic [LANES-1:0]      dumped;
  logic [LANES-1:0]      whole;

  assign group_first = (STREAM_W+1)'(group * STREAMS);
  assign group_limit = group_first + (STREAM_W+1)'(STREAMS);
  assign kept_limit  = (STREAM_W+1)'((int'(final_group) + 1) * STREAMS);
  assign start       = ~active & ~closing & (pending != '0);
  assign lane_done   = granted & (octet == 2'd3) & half;
  assign lane_skip   = active & (read_request == '0) & ~included[lane_pos];
  assign lane_step   = lane_done | lane_skip;
  assign group_done  = lane_step & (lane_pos == 3'd7) & (stream_pos + 1'b1 == stream_end);
  assign period_done = closing & drained;

  // A lane is solved for the final groups kept while it took part, and for
  // each stream only once its bank holds the whole final dump of it. A lane
  // that leaves the live state loses the streams that it had not finished
  // dumping, while one that is only disabled at a restart finishes its dump.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      included[lane] = stream_pos < limit[lane];
      dumped[lane]   = stream_pos < received[lane];
      whole[lane]    = limit[lane] == (STREAM_W+1)'(LANE_STREAMS);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || period_done) begin
        limit[lane]    <= '0;
        received[lane] <= '0;
      end else begin
        if (bank_final_stream[lane] && live[lane] && received[lane] < limit[lane]) begin
          received[lane] <= received[lane] + 1'b1;
        end
        if (final_kept && final_mask[lane]) begin
          limit[lane] <= (kept_limit > (STREAM_W+1)'(LANE_STREAMS)) ? (STREAM_W+1)'(LANE_STREAMS) : kept_limit;
        end else if (!live[lane]) begin
          limit[lane] <= (received[lane] < limit[lane]) ? received[lane] : limit[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= '0;
      group      <= '0;
      active     <= 1'b0;
      closing    <= 1'b0;
      stream_pos <= '0;
      stream_end <= '0;
      lane_pos   <= '0;
      octet      <= '0;
      half       <= 1'b0;
      loaded     <= '0;
    end else begin
      pending <= pending + PENDING_W'(final_kept) - PENDING_W'(group_done);

      if (start) begin
        active     <= 1'b1;
        stream_pos <= group_first;
        stream_end <= (group_limit > (STREAM_W+1)'(LANE_STREAMS)) ? (STREAM_W+1)'(LANE_STREAMS) : group_limit;
        lane_pos   <= '0;
        octet      <= '0;
        half       <= 1'b0;
      end

      if (granted) begin
        half <= ~half;
        if (half) begin
          octet <= octet + 1'b1;
        end
      end

      if (lane_step) begin
        lane_pos <= lane_pos + 1'b1;
        octet    <= '0;
        half     <= 1'b0;
        if (lane_pos == 3'd7) begin
          stream_pos <= stream_pos + 1'b1;
        end
      end

      if (group_done) begin
        active <= 1'b0;
        if (group == GROUP_W'(GROUPS - 1)) begin
          group      <= '0;
          stream_pos <= '0;
          closing    <= 1'b1;
        end else begin
          group <= group + 1'b1;
        end
      end

      if (period_done) begin
        closing <= 1'b0;
        loaded  <= whole;
      end
    end
  end

  // Settings sampled at the first final group of a period
  always_ff @(posedge clk) begin
    if (final_kept && final_group == '0) begin
      gain  <= cfg_gain;
      shift <= cfg_shift;
      mu    <= cfg_mu;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------

  // A coefficient word is read as two bank words, held in registers A and B
  // until its accumulators have entered the arithmetic. A read may start when
  // its register is sure to be free two edges later, as it lands then.
  typedef struct packed {
    logic                valid;
    logic [2:0]          lane;
    logic [STREAM_W-1:0] stream;
    logic [1:0]          octet;
    logic                half;
    logic                direct;
  } read_t;

  read_t issued_read;
  read_t held_read;
  logic  a_valid;
  logic  b_valid;
  logic  a_coming;
  logic  b_coming;
  logic  may_read;
  logic [LANES-1:0] read_request;
  logic  ready_to_read;
  logic  chain;
  logic [1:0] slot;

  assign a_coming = (issued_read.valid & ~issued_read.half) | (held_read.valid & ~held_read.half);
  assign b_coming = (issued_read.valid & issued_read.half) | (held_read.valid & held_read.half);
  assign may_read = half ? ~b_coming : (~a_coming & (~a_valid | (b_valid & (slot != 2'd2)) | b_coming));
  assign bank_read = read_request & {LANES{may_read}};
  assign granted   = (bank_read & bank_idle) != '0;

  assign ready_to_read = active & (read_request == '0) & included[lane_pos] & dumped[lane_pos];
  assign chain         = granted & ~lane_done;

  always_ff @(posedge clk) begin
    if (!rst_n || (granted && !chain)) begin
      read_request <= '0;
    end else if (ready_to_read) begin
      read_request <= LANES'(1) << lane_pos;
    end
  end

  // The two bank words of a lane's octets are asked for back to back.
  always_ff @(posedge clk) begin
    if (ready_to_read) begin
      bank_word <= {stream_pos[STREAM_W-1:0], octet, half};
    end else if (chain) begin
      bank_word <= {stream_pos[STREAM_W-1:0], half ? octet + 1'b1 : octet, ~half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_read <= '0;
      held_read   <= '0;
    end else begin
      issued_read.valid  <= granted;
      issued_read.lane   <= lane_pos;
      issued_read.stream <= stream_pos[STREAM_W-1:0];
      issued_read.octet  <= octet;
      issued_read.half   <= half;
      issued_read.direct <= ~loaded[lane_pos];
      held_read          <= issued_read;
    end
  end

  // ---------------------------------------------------------------------------
  // Word registers and issue, three accumulators a cycle
  // ---------------------------------------------------------------------------

  // Slot 0 takes A0 to A2, slot 1 takes A3, B0 and B1, slot 2 takes B2 and B3,
  // so a coefficient word enters the arithmetic in three cycles.
  typedef struct packed {
    logic [2:0]          lane;
    logic [STREAM_W-1:0] stream;
    logic [1:0]          octet;
    logic                direct;
    logic                parity;
  } word_t;

  typedef struct packed {
    logic [2:0] valid;
    logic [1:0] slot;
    word_t      word;
  } token_t;

  logic [RAM_DATA_W-1:0] arriving;
  logic [RAM_DATA_W-1:0] half_a;
  logic [RAM_DATA_W-1:0] half_b;
  word_t                 word_a;
  word_t                 word_b;
  logic                  parity;
  logic                  issue;
  logic                  land_a;
  logic                  land_b;
  logic                  a_clk;
  logic                  b_clk;

  assign arriving = bank_held[held_read.lane];
  assign land_a   = held_read.valid & ~held_read.half;
  assign land_b   = held_read.valid & held_read.half;

  always_comb begin
    case (slot)
      2'd0:    issue = a_valid;
      2'd1:    issue = a_valid & b_valid;
      default: issue = b_valid;
    endcase
  end

  sie_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (land_a),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  sie_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (land_b),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge a_clk) begin
    half_a        <= arriving;
    word_a.lane   <= held_read.lane;
    word_a.stream <= held_read.stream;
    word_a.octet  <= held_read.octet;
    word_a.direct <= held_read.direct;
    word_a.parity <= parity;
  end

  // A may already hold the next word when slot 2 issues, so B keeps its
  // own copy of the word's place, with the parity that A's landing gave it.
  always_ff @(posedge b_clk) begin
    half_b        <= arriving;
    word_b.lane   <= held_read.lane;
    word_b.stream <= held_read.stream;
    word_b.octet  <= held_read.octet;
    word_b.direct <= held_read.direct;
    word_b.parity <= ~parity;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      slot    <= '0;
      parity  <= 1'b0;
    end else begin
      if (land_a) begin
        a_valid <= 1'b1;
        parity  <= ~parity;
      end else if (issue && slot == 2'd1) begin
        a_valid <= 1'b0;
      end
      if (land_b) begin
        b_valid <= 1'b1;
      end else if (issue && slot == 2'd2) begin
        b_valid <= 1'b0;
      end
      if (issue) begin
        slot <= (slot == 2'd2) ? 2'd0 : slot + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  localparam int LANES_OF_VALUES = 3;

  logic [ACC_W*2-1:0] operand [LANES_OF_VALUES];
  logic [ACC_W*2-1:0] choice  [LANES_OF_VALUES];
  token_t             stage_token [0:6];

  always_comb begin
    case (slot)
      2'd0: begin
        choice[0] = half_a[0*SLOT_W +: SLOT_W];
        choice[1] = half_a[1*SLOT_W +: SLOT_W];
        choice[2] = half_a[2*SLOT_W +: SLOT_W];
      end
      2'd1: begin
        choice[0] = half_a[3*SLOT_W +: SLOT_W];
        choice[1] = half_b[0*SLOT_W +: SLOT_W];
        choice[2] = half_b[1*SLOT_W +: SLOT_W];
      end
      default: begin
        choice[0] = half_b[2*SLOT_W +: SLOT_W];
        choice[1] = half_b[3*SLOT_W +: SLOT_W];
        choice[2] = half_b[3*SLOT_W +: SLOT_W];
      end
    endcase
  end

  // Operands are registered once more, so the multipliers start from a flop.
  logic operand_clk;

  sie_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int value = 0; value < LANES_OF_VALUES; value++) begin
      operand[value] <= choice[value];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= 6; stage++) begin
        stage_token[stage] <= '0;
      end
    end else begin
      stage_token[0].valid <= {3{issue}} & {slot != 2'd2, 2'b11};
      stage_token[0].slot  <= slot;
      stage_token[0].word  <= (slot == 2'd2) ? word_b : word_a;
      for (int stage = 1; stage <= 6; stage++) begin
        stage_token[stage] <= stage_token[stage-1];
      end
    end
  end

  // Coefficient j of a word comes from value lane j mod 3 in slot j div 3.
  logic [2*COEF_W-1:0] old_value [LANES_OF_VALUES];
  logic [2*COEF_W-1:0] new_value [LANES_OF_VALUES];
  logic [RAM_DATA_W-1:0] coefficients [2];
  logic [RAM_DATA_W-1:0] results [2];

  always_comb begin
    for (int value = 0; value < LANES_OF_VALUES; value++) begin
      old_value[value] = coefficients[stage_token[4].word.parity][(3*int'(stage_token[4].slot) + value)%COEF_PER_WORD*2*COEF_W +: 2*COEF_W];
    end
  end

  for (genvar value = 0; value < LANES_OF_VALUES; value++) begin : g_value
    for (genvar part = 0; part < 2; part++) begin : g_part
      top_coef_scale u_scale (
        .clk         (clk),
        .gain        (gain),
        .shift       (shift),
        .mu          (mu),
        .accumulator (operand[value][part*ACC_W +: ACC_W]),
        .coefficient (old_value[value][part*COEF_W +: COEF_W]),
        .direct      (stage_token[4].word.direct),
        .result      (new_value[value][part*COEF_W +: COEF_W])
      );
    end
  end

  for (genvar word = 0; word < 2; word++) begin : g_result
    for (genvar index = 0; index < COEF_PER_WORD; index++) begin : g_index
      logic                result_clk;
      logic [2*COEF_W-1:0] value;

      sie_clock_gate u_result_gate (
        .clk     (clk),
        .enable  (stage_token[5].valid[index%3] & (stage_token[5].slot == 2'(index/3)) & (stage_token[5].word.parity == 1'(word))),
        .scan_en (scan_en),
        .gclk    (result_clk)
      );

      always_ff @(posedge result_clk) begin
        value <= new_value[index%3];
      end

      assign results[word][index*2*COEF_W +: 2*COEF_W] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Store access
  // ---------------------------------------------------------------------------

  // A word is written the cycle after its last slot leaves stage 6, and has
  // priority. The read of its old coefficients waits one cycle after its A
  // half lands, so the word two before, which shares the buffer, is done
  // with it, and it lands at least a cycle before the first slot needs it.
  logic  write_now;
  logic  read_wanted;
  logic  read_now;
  logic  read_pending;
  logic  read_parity;
  word_t read_word;
  logic  request_next;
  logic [1:0] read_macro;

  assign write_now = stage_token[6].valid[0] & (stage_token[6].slot == 2'd2);
  assign read_now  = read_wanted & ~write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_next <= 1'b0;
      read_wanted  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      request_next <= land_a;
      if (request_next) begin
        read_wanted <= 1'b1;
      end else if (read_now) begin
        read_wanted <= 1'b0;
      end
      read_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (request_next) begin
      read_word <= word_a;
    end
    read_macro  <= store_macro;
    read_parity <= read_word.parity;
  end

  always_comb begin
    store_ce    = read_now | write_now;
    store_we    = write_now;
    store_wdata = results[stage_token[6].word.parity];
    if (write_now) begin
      store_macro = stage_token[6].word.lane[2:1];
      store_addr  = {stage_token[6].word.lane[0], stage_token[6].word.stream, stage_token[6].word.octet};
    end else begin
      store_macro = read_word.lane[2:1];
      store_addr  = {read_word.lane[0], read_word.stream, read_word.octet};
    end
  end

  for (genvar word = 0; word < 2; word++) begin : g_old
    logic                  old_clk;
    logic [RAM_DATA_W-1:0] value;

    sie_clock_gate u_old_gate (
      .clk     (clk),
      .enable  (read_pending & (read_parity == 1'(word))),
      .scan_en (scan_en),
      .gclk    (old_clk)
    );

    always_ff @(posedge old_clk) begin
      value <= store_rdata[read_macro];
    end

    assign coefficients[word] = value;
  end

  // ---------------------------------------------------------------------------
  // Period end and stream events
  // ---------------------------------------------------------------------------

  always_comb begin
    drained = (read_request == '0) & ~issued_read.valid & ~held_read.valid & ~a_valid & ~b_valid
            & ~request_next & ~read_wanted & ~read_pending;
    for (int stage = 0; stage <= 6; stage++) begin
      drained = drained & (stage_token[stage].valid == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_due      <= 1'b0;
      write_event    <= 1'b0;
      period_written <= 1'b0;
      lanes_stale    <= '0;
    end else begin
      frame_due   <= period_done;
      write_event <= write_now;
      if (write_now) begin
        period_written <= 1'b1;
      end else if (period_done) begin
        period_written <= 1'b0;
      end
      if (period_done) begin
        lanes_stale <= ~whole;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_index <= {stage_token[6].word.stream, stage_token[6].word.lane, stage_token[6].word.octet};
  end

  // ---------------------------------------------------------------------------
  // Accumulators overwritten before they were read
  // ---------------------------------------------------------------------------

  logic [POSITION_W-1:0] read_position;
  logic [LANES-1:0]      overwritten;
  logic [3:0]            overwrite_step;
  logic                  solving;

  assign solving       = active | (pending != '0);
  assign read_position = {stream_pos[STREAM_W-1:0], lane_pos, octet, half};

  // An update with first to a word that the solver still has to read
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      overwritten[lane] <= bank_update_valid[lane]
                         & bank_update_first[lane]
                         & solving
                         & ((STREAM_W+1)'(bank_update_addr[lane][DUMP_ADDR_W-1:TX_W]) < limit[lane])
                         & ({bank_update_addr[lane][DUMP_ADDR_W-1:TX_W], 3'(lane), bank_update_addr[lane][TX_W-1:2]} >= read_position);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overwrite_step  <= '0;
      overwrite_count <= '0;
    end else begin
      overwrite_step  <= 4'($countones(overwritten));
      overwrite_count <= (overwrite_clear ? 32'd0 : overwrite_count) + 32'(overwrite_step);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(land_a && a_valid && !(issue && slot == 2'd1)))
        else $error("solver A register overwritten");
      assert (!(land_b && b_valid && !(issue && slot == 2'd2)))
        else $error("solver B register overwritten");
      assert (!(request_next && read_wanted))
        else $error("solver store read still waiting");
    end
  end
`endif

endmodule
