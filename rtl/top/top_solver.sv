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
  output logic [LANES-1:0]                      bank_read,
  output logic [LANES-1:0][RAM_ADDR_W-1:0]      bank_word,
  input  logic [LANES-1:0]                      bank_hit,
  input  logic [LANES-1:0]                      bank_miss,
  input  logic [LANES-1:0][RAM_DATA_W-1:0]      bank_held,
  input  logic [LANES-1:0]                      bank_final_stream,
  input  logic [LANES-1:0]                      bank_update_valid,
  input  logic [LANES-1:0]                      bank_update_first,
  input  logic [LANES-1:0][DUMP_ADDR_W-1:0]     bank_update_addr,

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

  localparam int SLOT_W        = 2 * ACC_W;
  localparam int PENDING_W     = GROUP_W + 1;
  localparam int POSITION_W    = STREAM_W + 1 + 3 + 2 + 1;
  localparam int PAIRS         = LANES / 2;

  // A 256-bit multiplexer takes its select from a copy for each slice, so
  // that no one net drives the whole word.
  localparam int SLICES        = 8;
  localparam int SLICE_W       = RAM_DATA_W / SLICES;

  // Edges from the request register to the answer at the solver, and the
  // words that may be landed or on their way at once
  localparam int FLIGHT        = 5;
  localparam int QUEUE_DEPTH   = 5;
  localparam int QUEUE_W       = $clog2(QUEUE_DEPTH + 1);
  localparam int OUTSTANDING_W = $clog2(QUEUE_DEPTH + FLIGHT + 1);

  // The old coefficient of a value enters at stage 4, the new one leaves the
  // scale units at stage 9, and the word is written at stage 10.
  localparam int OLD_STAGE     = 4;
  localparam int RESULT_STAGE  = 9;
  localparam int STAGES        = 10;

  // ---------------------------------------------------------------------------
  // Bank progress, registered on its way from each bank
  // ---------------------------------------------------------------------------

  // The live state takes as many edges as a final update from the lane to
  // the solver, so that an update that left its lane while it was live is
  // counted even when the lane leaves before the bank writes it.
  localparam int LIVE_DELAY = 4;

  logic [LANES-1:0]      final_seen;
  logic [LANES-1:0]      live_delay [LIVE_DELAY];
  logic [LANES-1:0]      live_seen;
  logic [LANES-1:0]      first_seen;
  logic [RAM_ADDR_W-1:0] first_word [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_seen <= '0;
      live_delay <= '{default: '0};
      live_seen  <= '0;
      first_seen <= '0;
    end else begin
      final_seen    <= bank_final_stream;
      live_delay[0] <= live;
      for (int stage = 1; stage < LIVE_DELAY; stage++) begin
        live_delay[stage] <= live_delay[stage-1];
      end
      live_seen     <= live_delay[LIVE_DELAY-1];
      first_seen    <= bank_update_valid & bank_update_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_word[lane] <= bank_update_addr[lane][DUMP_ADDR_W-1:2];
    end
  end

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
  logic                  in_lane;
  logic [LANES-1:0]      loaded;
  logic [COEF_W-1:0]     gain;
  logic [4:0]            shift;
  logic [2:0]            mu;
  logic [STREAM_W:0]     limit [LANES];
  logic [STREAM_W:0]     received [LANES];

  logic                  start;
  logic                  at_end;
  logic                  lane_skip;
  logic                  lane_take;
  logic                  lane_last;
  logic                  request;
  logic                  rewind;
  logic                  flight_empty;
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
  assign at_end      = stream_pos == stream_end;
  assign lane_skip   = active & ~in_lane & ~at_end & ~included[lane_pos];
  assign lane_take   = active & ~in_lane & ~at_end & included[lane_pos] & dumped[lane_pos];
  assign lane_last   = request & (octet == 2'd3) & half;
  assign period_done = closing & drained;

  // A group ends once every read of it has been answered, so that a refused
  // read never takes the sequence back into a finished group.
  assign group_done  = active & ~in_lane & at_end & flight_empty;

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
        if (final_seen[lane] && live_seen[lane] && received[lane] < limit[lane]) begin
          received[lane] <= received[lane] + 1'b1;
        end
        if (final_kept && final_mask[lane]) begin
          limit[lane] <= (kept_limit > (STREAM_W+1)'(LANE_STREAMS)) ? (STREAM_W+1)'(LANE_STREAMS) : kept_limit;
        end else if (!live_seen[lane]) begin
          limit[lane] <= (received[lane] < limit[lane]) ? received[lane] : limit[lane];
        end
      end
    end
  end

  // Read sequence: stream, lane, octet, half. A lane once taken is read to
  // its end, and a refused read takes the sequence back to it.
  typedef struct packed {
    logic [2:0]          lane;
    logic [STREAM_W-1:0] stream;
    logic [1:0]          octet;
    logic                half;
    logic                direct;
  } place_t;

  logic   [FLIGHT-1:0] flight_valid;
  place_t              flight_place [FLIGHT];
  place_t              arrived;

  assign arrived = flight_place[FLIGHT-1];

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
      in_lane    <= 1'b0;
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

      if (rewind) begin
        stream_pos <= (STREAM_W+1)'(arrived.stream);
        lane_pos   <= arrived.lane;
        octet      <= arrived.octet;
        half       <= arrived.half;
        in_lane    <= 1'b1;
      end else begin
        if (lane_take) begin
          in_lane <= 1'b1;
        end
        if (request) begin
          half <= ~half;
          if (half) begin
            octet <= octet + 1'b1;
          end
        end
        if (lane_skip || lane_last) begin
          in_lane  <= 1'b0;
          lane_pos <= lane_pos + 1'b1;
          octet    <= '0;
          half     <= 1'b0;
          if (lane_pos == 3'd7) begin
            stream_pos <= stream_pos + 1'b1;
          end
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

  // Every read is answered FLIGHT edges after its request register, by a hit
  // with the word or by a miss when its bank had an update in flight, so the
  // answers come back in request order. A miss drops the reads behind it and
  // asks for it again. A read is requested only if its word has a place in
  // the queue.
  logic [LANES-1:0]             request_select;
  logic [RAM_ADDR_W-1:0]        request_word;
  logic [$clog2(FLIGHT+1)-1:0]  flight_count;
  logic [QUEUE_W-1:0]           queue_count;
  logic                         credit;

  always_comb begin
    flight_count = '0;
    for (int place = 0; place < FLIGHT; place++) begin
      flight_count = flight_count + ($clog2(FLIGHT+1))'(flight_valid[place]);
    end
  end

  assign flight_empty = flight_valid == '0;
  assign credit       = OUTSTANDING_W'(queue_count) + OUTSTANDING_W'(flight_count) < OUTSTANDING_W'(QUEUE_DEPTH);
  assign request      = in_lane & credit & ~rewind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid   <= '0;
      request_select <= '0;
    end else begin
      flight_valid   <= {flight_valid[FLIGHT-2:0] & {(FLIGHT-1){~rewind}}, request};
      request_select <= {LANES{request}} & (LANES'(1) << lane_pos);
    end
  end

  always_ff @(posedge clk) begin
    flight_place[0].lane   <= lane_pos;
    flight_place[0].stream <= stream_pos[STREAM_W-1:0];
    flight_place[0].octet  <= octet;
    flight_place[0].half   <= half;
    flight_place[0].direct <= ~loaded[lane_pos];
    for (int place = 1; place < FLIGHT; place++) begin
      flight_place[place] <= flight_place[place-1];
    end
    request_word <= {stream_pos[STREAM_W-1:0], octet, half};
  end

  // Each bank pair has a register stage on the way there and one on the way
  // back, placed between the pair and the solver, so no wire crosses the die
  // in one cycle.
  logic [PAIRS-1:0]      pair_answered;
  logic [PAIRS-1:0]      pair_took;
  logic [RAM_DATA_W-1:0] pair_data [PAIRS];

  logic [SLICES-1:0]     pair_slice_took [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [1:0]            read;
    logic [RAM_ADDR_W-1:0] word;
    logic [1:0]            hit;
    logic [1:0]            miss;
    logic                  answered;
    logic                  took;
    logic [SLICES-1:0]     slice_took;
    logic                  odd_asked;
    logic [SLICES-1:0]     odd_answer;
    logic                  data_clk;
    logic [RAM_DATA_W-1:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read <= '0;
      end else begin
        read <= request_select[2*pair +: 2];
      end
    end

    always_ff @(posedge clk) begin
      word <= request_word;
    end

    assign bank_read[2*pair +: 2] = read;
    assign bank_word[2*pair]      = word;
    assign bank_word[2*pair+1]    = word;

    assign hit  = bank_hit[2*pair +: 2];
    assign miss = bank_miss[2*pair +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answered <= 1'b0;
        took     <= 1'b0;
      end else begin
        answered <= (hit != '0) | (miss != '0);
        took     <= hit != '0;
      end
    end

    // The bank that answers is known here from the request, two edges ahead,
    // so the word multiplexer is not selected from across the channel.
    always_ff @(posedge clk) begin
      slice_took <= {SLICES{hit != '0}};
      odd_asked  <= read[1];
      odd_answer <= {SLICES{odd_asked}};
    end

    sie_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (hit != '0),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        data[slice*SLICE_W +: SLICE_W] <= odd_answer[slice] ? bank_held[2*pair+1][slice*SLICE_W +: SLICE_W]
                                                            : bank_held[2*pair][slice*SLICE_W +: SLICE_W];
      end
    end

    assign pair_answered[pair]   = answered;
    assign pair_took[pair]       = took;
    assign pair_slice_took[pair] = slice_took;
    assign pair_data[pair]       = data;
  end

  logic                  took;
  logic                  accept;
  logic [RAM_DATA_W-1:0] response;

  always_comb begin
    response = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        response[slice*SLICE_W +: SLICE_W] = response[slice*SLICE_W +: SLICE_W]
                                           | ({SLICE_W{pair_slice_took[pair][slice]}} & pair_data[pair][slice*SLICE_W +: SLICE_W]);
      end
    end
  end

  assign took   = pair_took != '0;
  assign accept = flight_valid[FLIGHT-1] & took;
  assign rewind = flight_valid[FLIGHT-1] & ~took;

  // ---------------------------------------------------------------------------
  // Queue of answered words
  // ---------------------------------------------------------------------------

  // The pointers are one-hot, so the head is an AND-OR of the entries.
  logic [RAM_DATA_W-1:0]  queue_data  [QUEUE_DEPTH];
  place_t                 queue_place [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic                   pop;
  logic [RAM_DATA_W-1:0]  head_data;
  place_t                 head;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                  entry_clk;
    logic [RAM_DATA_W-1:0] data;
    place_t                place;

    sie_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (accept & queue_write[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= response;
      place <= arrived;
    end

    assign queue_data[entry]  = data;
    assign queue_place[entry] = place;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= QUEUE_DEPTH'(1);
      queue_read  <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (accept) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + QUEUE_W'(accept) - QUEUE_W'(pop);
    end
  end

  always_comb begin
    head_data = '0;
    head      = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_data = head_data | ({RAM_DATA_W{queue_read[entry]}} & queue_data[entry]);
      head      = head | ({$bits(place_t){queue_read[entry]}} & queue_place[entry]);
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
  logic                  a_valid;
  logic                  b_valid;
  logic [1:0]            slot;
  logic                  parity;
  logic                  issue;
  logic                  a_free;
  logic                  b_free;
  logic                  request_next;
  logic                  read_wanted;
  logic                  land_a;
  logic                  land_b;
  logic                  a_clk;
  logic                  b_clk;

  always_comb begin
    case (slot)
      2'd0:    issue = a_valid;
      2'd1:    issue = a_valid & b_valid;
      default: issue = b_valid;
    endcase
  end

  // A is free again once slot 1 issues and B once slot 2 does, so the next
  // word lands in the same edge.
  assign a_free   = ~a_valid | (issue & (slot == 2'd1));
  assign b_free   = ~b_valid | (issue & (slot == 2'd2));
  assign pop      = (queue_count != '0) & (head.half ? b_free : a_free);
  assign land_a   = pop & ~head.half;
  assign land_b   = pop & head.half;
  assign arriving = head_data;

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
    word_a.lane   <= head.lane;
    word_a.stream <= head.stream;
    word_a.octet  <= head.octet;
    word_a.direct <= head.direct;
    word_a.parity <= parity;
  end

  // A may already hold the next word when slot 2 issues, so B keeps its
  // own copy of the word's place, with the parity that A's landing gave it.
  always_ff @(posedge b_clk) begin
    half_b        <= arriving;
    word_b.lane   <= head.lane;
    word_b.stream <= head.stream;
    word_b.octet  <= head.octet;
    word_b.direct <= head.direct;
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

  logic [ACC_W*2-1:0]   operand [LANES_OF_VALUES];
  logic [ACC_W*2-1:0]   choice  [LANES_OF_VALUES];
  logic [ACC_W+1:0]     triple  [LANES_OF_VALUES][2];
  token_t             stage_token [0:STAGES];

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

  // Three times each accumulator is formed here, so that a partial product
  // in the scale units is one addition.
  always_ff @(posedge operand_clk) begin
    for (int value = 0; value < LANES_OF_VALUES; value++) begin
      operand[value] <= choice[value];
      for (int part = 0; part < 2; part++) begin
        triple[value][part] <= (ACC_W+2)'($signed(choice[value][part*ACC_W +: ACC_W]))
                             + ((ACC_W+2)'($signed(choice[value][part*ACC_W +: ACC_W])) <<< 1);
      end
    end
  end

  // Only the valid bits of a token are reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= STAGES; stage++) begin
        stage_token[stage].valid <= '0;
      end
    end else begin
      stage_token[0].valid <= {3{issue}} & {slot != 2'd2, 2'b11};
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_token[stage].valid <= stage_token[stage-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_token[0].slot <= slot;
    stage_token[0].word <= (slot == 2'd2) ? word_b : word_a;
    for (int stage = 1; stage <= STAGES; stage++) begin
      stage_token[stage].slot <= stage_token[stage-1].slot;
      stage_token[stage].word <= stage_token[stage-1].word;
    end
  end

  // Coefficient j of a word comes from value lane j mod 3 in slot j div 3.
  logic [2*COEF_W-1:0]   old_value [LANES_OF_VALUES];
  logic [2*COEF_W-1:0]   new_value [LANES_OF_VALUES];
  logic [RAM_DATA_W-1:0] coefficients [2];
  logic [RAM_DATA_W-1:0] results [2];
  token_t                old_token;
  token_t                result_token;
  token_t                write_token;

  assign old_token    = stage_token[OLD_STAGE];
  assign result_token = stage_token[RESULT_STAGE];
  assign write_token  = stage_token[STAGES];

  logic [RAM_DATA_W-1:0] old_word;

  assign old_word = coefficients[old_token.word.parity];

  always_comb begin
    case (old_token.slot)
      2'd0: begin
        old_value[0] = old_word[0*2*COEF_W +: 2*COEF_W];
        old_value[1] = old_word[1*2*COEF_W +: 2*COEF_W];
        old_value[2] = old_word[2*2*COEF_W +: 2*COEF_W];
      end
      2'd1: begin
        old_value[0] = old_word[3*2*COEF_W +: 2*COEF_W];
        old_value[1] = old_word[4*2*COEF_W +: 2*COEF_W];
        old_value[2] = old_word[5*2*COEF_W +: 2*COEF_W];
      end
      default: begin
        old_value[0] = old_word[6*2*COEF_W +: 2*COEF_W];
        old_value[1] = old_word[7*2*COEF_W +: 2*COEF_W];
        old_value[2] = old_word[7*2*COEF_W +: 2*COEF_W];
      end
    endcase
  end

  for (genvar value = 0; value < LANES_OF_VALUES; value++) begin : g_value
    for (genvar part = 0; part < 2; part++) begin : g_part
      top_coef_scale u_scale (
        .clk         (clk),
        .gain        (gain),
        .shift       (shift),
        .mu          (mu),
        .accumulator (operand[value][part*ACC_W +: ACC_W]),
        .triple      (triple[value][part]),
        .coefficient (old_value[value][part*COEF_W +: COEF_W]),
        .direct      (old_token.word.direct),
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
        .enable  (result_token.valid[index%3] & (result_token.slot == 2'(index/3)) & (result_token.word.parity == 1'(word))),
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

  // A word is written the cycle after its last slot leaves the last stage,
  // and has priority. The read of its old coefficients is queued one cycle
  // after its A half lands, so the word two before, which shares the buffer,
  // is done with it. Writes come at most one in three cycles, so a queued
  // read is never delayed by more than one, and its word lands in time for
  // the first slot.
  logic              write_now;
  logic              read_now;
  logic              read_issued;
  logic              read_pending;
  logic              read_parity;
  logic              issued_parity;
  logic [1:0]        reads_waiting;
  word_t             read_queue [2];
  word_t             read_word;
  logic [1:0]        read_macro [SLICES];
  logic [SLICES-1:0] write_parity;

  assign write_now   = write_token.valid[0] & (write_token.slot == 2'd2);
  assign read_now    = (reads_waiting != '0) & ~write_now;
  assign read_wanted = reads_waiting != '0;
  assign read_word   = read_queue[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_next  <= 1'b0;
      reads_waiting <= '0;
    end else begin
      request_next  <= land_a;
      reads_waiting <= reads_waiting + 2'(request_next) - 2'(read_now);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_queue[0] <= read_queue[1];
    end
    if (request_next) begin
      read_queue[reads_waiting[1] | (reads_waiting[0] & ~read_now)] <= word_a;
    end
  end

  // The store port is registered, so that the macros and the stream's
  // arbitration see only flops. A read's word reaches the buffers two edges
  // after the port register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce     <= 1'b0;
      store_we     <= 1'b0;
      read_issued  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      store_ce     <= read_now | write_now;
      store_we     <= write_now;
      read_issued  <= read_now;
      read_pending <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      store_macro <= write_token.word.lane[2:1];
      store_addr  <= {write_token.word.lane[0], write_token.word.stream, write_token.word.octet};
    end else begin
      store_macro <= read_word.lane[2:1];
      store_addr  <= {read_word.lane[0], read_word.stream, read_word.octet};
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      read_macro[slice] <= store_macro;
    end
    issued_parity <= read_word.parity;
    read_parity   <= issued_parity;
    write_parity  <= {SLICES{write_token.word.parity}};
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      store_wdata[slice*SLICE_W +: SLICE_W] = results[write_parity[slice]][slice*SLICE_W +: SLICE_W];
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
      for (int slice = 0; slice < SLICES; slice++) begin
        value[slice*SLICE_W +: SLICE_W] <= store_rdata[read_macro[slice]][slice*SLICE_W +: SLICE_W];
      end
    end

    assign coefficients[word] = value;
  end

  // ---------------------------------------------------------------------------
  // Period end and stream events
  // ---------------------------------------------------------------------------

  always_comb begin
    drained = ~in_lane & flight_empty & (queue_count == '0) & ~a_valid & ~b_valid
            & ~request_next & ~read_wanted & ~read_issued & ~read_pending;
    for (int stage = 0; stage <= STAGES; stage++) begin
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
    write_index <= {write_token.word.stream, write_token.word.lane, write_token.word.octet};
  end

  // ---------------------------------------------------------------------------
  // Accumulators overwritten before they were read
  // ---------------------------------------------------------------------------

  localparam int CHUNK_W = 8;
  localparam int CHUNKS  = 32 / CHUNK_W;

  logic [POSITION_W-1:0] read_position;
  logic [LANES-1:0]      overwritten;
  logic [3:0]            overwrite_step;
  logic [CHUNK_W-1:0]    overwrite_chunk [CHUNKS];
  logic [CHUNKS-1:1]     overwrite_carry;
  logic [31:0]           overwrite_total;
  logic                  solving;

  assign solving = active | (pending != '0);

  // A word counts as read once its bank has taken the read. An update seen
  // here was taken by its bank after the reads in the last two places of the
  // flight, and before those in the first three, so the oldest of these is
  // the first word not yet read.
  always_comb begin
    read_position = {stream_pos, lane_pos, octet, half};
    for (int place = 0; place < 3; place++) begin
      if (flight_valid[place]) begin
        read_position = {1'b0, flight_place[place].stream, flight_place[place].lane,
                         flight_place[place].octet, flight_place[place].half};
      end
    end
  end

  // An update with first to a word that the solver still has to read
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      overwritten[lane] <= first_seen[lane]
                         & solving
                         & ((STREAM_W+1)'(first_word[lane][RAM_ADDR_W-1:3]) < limit[lane])
                         & ({1'b0, first_word[lane][RAM_ADDR_W-1:3], 3'(lane), first_word[lane][2:0]} >= read_position);
    end
  end

  // The count is kept in 8-bit chunks, each taking the carry of the one
  // below a cycle later, and the copy for the configuration port is taken
  // only while no carry is on its way, when the chunks hold the exact count.
  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      overwrite_total[chunk*CHUNK_W +: CHUNK_W] = overwrite_chunk[chunk];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overwrite_step  <= '0;
      overwrite_carry <= '0;
      overwrite_count <= '0;
      for (int chunk = 0; chunk < CHUNKS; chunk++) begin
        overwrite_chunk[chunk] <= '0;
      end
    end else begin
      overwrite_step <= 4'($countones(overwritten));
      if (overwrite_clear) begin
        overwrite_carry    <= '0;
        overwrite_chunk[0] <= CHUNK_W'(overwrite_step);
        for (int chunk = 1; chunk < CHUNKS; chunk++) begin
          overwrite_chunk[chunk] <= '0;
        end
      end else begin
        {overwrite_carry[1], overwrite_chunk[0]} <= {1'b0, overwrite_chunk[0]} + (CHUNK_W+1)'(overwrite_step);
        for (int chunk = 1; chunk < CHUNKS - 1; chunk++) begin
          {overwrite_carry[chunk+1], overwrite_chunk[chunk]} <= {1'b0, overwrite_chunk[chunk]} + (CHUNK_W+1)'(overwrite_carry[chunk]);
        end
        overwrite_chunk[CHUNKS-1] <= overwrite_chunk[CHUNKS-1] + CHUNK_W'(overwrite_carry[CHUNKS-1]);
      end
      if (overwrite_carry == '0) begin
        overwrite_count <= overwrite_total;
      end
    end
  end

`ifndef SYNTHESIS
  // The checks start after the first reset, since a random start state can
  // break them before it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // The word whose old coefficients each buffer holds, checked where a slot
  // takes them
  word_t read_taken;
  word_t read_landing;
  word_t buffer_word [2];

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_taken <= read_word;
    end
    read_landing <= read_taken;
    if (read_pending) begin
      buffer_word[read_parity] <= read_landing;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && old_token.valid != '0) begin
      assert (buffer_word[old_token.word.parity] == old_token.word)
        else $error("solver slot meets the old coefficients of another word");
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(land_a && a_valid && !(issue && slot == 2'd1)))
        else $error("solver A register overwritten");
      assert (!(land_b && b_valid && !(issue && slot == 2'd2)))
        else $error("solver B register overwritten");
      assert (!(request_next && reads_waiting == 2'd2 && !read_now))
        else $error("solver store read queue overrun");
      assert ($onehot0(pair_answered))
        else $error("solver reads answered by two bank pairs at once");
      assert (!flight_valid[FLIGHT-1] || pair_answered != '0)
        else $error("solver read not answered at its edge");
      assert (!(accept && queue_count == QUEUE_W'(QUEUE_DEPTH)))
        else $error("solver queue overrun");
    end
  end
`endif

endmodule
