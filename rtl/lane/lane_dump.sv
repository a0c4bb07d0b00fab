// =============================================================================
// lane_dump.sv
// Pending window, verdict and update port
// =============================================================================

module lane_dump
  import sie_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_hold,

  // Window schedule
  input  logic                      restart,
  input  logic                      verdict,
  input  logic                      verdict_keep,
  input  logic                      window_done,
  input  logic                      done_set,
  input  logic [STREAM_W-1:0]       done_stream,
  input  logic [COUNT_W-1:0]        done_count,
  input  logic                      done_first,
  input  logic                      done_last,
  output logic [1:0]                set_busy,

  // Bin readout and transform
  output logic                      read_set,
  output logic [2:0]                read_slot,
  output logic [STREAMS-1:0]        read_rotate,
  output logic                      advance,
  output logic [7:0]                step,

  // Update port
  input  logic                      dump_ready,
  output logic                      dump_valid,
  output logic [DUMP_ADDR_W-1:0]    dump_addr,
  output logic                      dump_first,
  output logic                      dump_last
);

  // Advance that loads the transform's first result into the port register
  localparam int LATENCY = 36;

  // Handshake
  logic ready_q;
  logic offered_q;
  logic moved;

  always_ff @(posedge core_clk) begin
    ready_q <= dump_ready;
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= dump_valid;
    end
  end

  assign moved = ready_q & offered_q;

  // Pending window
  logic                pending;
  logic                pending_keep;
  logic                pending_set;
  logic [STREAM_W-1:0] pending_stream;
  logic [COUNT_W-1:0]  pending_count;
  logic                pending_first;
  logic                pending_last;
  logic                dump_start;
  logic                dumping;

  // A verdict reaches a finished window only after the top has seen the next
  // window start, several cycles after the window's last sample was folded
  assign dump_start = pending & pending_keep & ~dumping;

  // A restart discards a pending window unless its verdict comes in the
  // same cycle, since every window the top has not judged by then is dropped.
  // A window that ends while an older one still waits is dropped, so that a
  // late verdict can never be applied to the wrong window.
  logic pending_load;

  assign pending_load = window_done & (~pending | dump_start);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      pending      <= 1'b0;
      pending_keep <= 1'b0;
    end else if (pending && !pending_keep) begin
      if (verdict) begin
        pending      <= verdict_keep;
        pending_keep <= verdict_keep;
      end else if (restart) begin
        pending <= 1'b0;
      end
    end else if (!pending || dump_start) begin
      pending      <= window_done;
      pending_keep <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pending_load) begin
      pending_set    <= done_set;
      pending_stream <= done_stream;
      pending_count  <= done_count;
      pending_first  <= done_first;
      pending_last   <= done_last;
    end
  end

  // Dump sequence
  logic                rotating;
  logic [2:0]          rotation;
  logic [STREAM_W-1:0] dump_stream;
  logic [COUNT_W-1:0]  dump_count;
  logic                dump_first_q;
  logic                dump_last_q;
  logic                dump_set;
  logic [7:0]          result_count;
  logic [7:0]          input_end;
  logic [7:0]          step_end;
  logic                producing;
  logic                finished;

  always_ff @(posedge core_clk) begin
    if (dump_start) begin
      dump_set     <= pending_set;
      dump_stream  <= pending_stream;
      dump_count   <= pending_count;
      dump_first_q <= pending_first;
      dump_last_q  <= pending_last;
    end
  end

  assign input_end = {dump_count, 5'd0};
  assign step_end  = input_end + 8'(LATENCY);
  assign producing = step >= 8'(LATENCY);
  assign finished  = step == step_end;
  assign advance   = dumping & ~rotating & ~finished & (~dump_valid | moved);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      dumping      <= 1'b0;
      rotating     <= 1'b0;
      rotation     <= '0;
      step         <= '0;
      result_count <= '0;
    end else if (dump_start) begin
      dumping      <= 1'b1;
      rotating     <= 1'b1;
      rotation     <= '0;
      step         <= '0;
      result_count <= '0;
    end else if (dumping) begin
      if (rotating) begin
        rotation <= rotation + 1'b1;
        if (rotation == 3'd7) begin
          rotating <= 1'b0;
        end
      end
      if (advance) begin
        step <= step + 1'b1;
        if (producing) begin
          result_count <= result_count + 1'b1;
        end
      end
      if (finished && moved) begin
        dumping <= 1'b0;
      end
    end
  end

  // Set readout: rotate each slot by its tap, then feed the slots in order
  assign read_set  = dump_set;
  assign read_slot = step[7:5];

  for (genvar slot = 0; slot < STREAMS; slot++) begin : g_rotate
    logic [2:0] tap;

    assign tap = dump_stream[2:0] + 3'(slot);

    assign read_rotate[slot] = dumping
                             & ((rotating & (rotation < tap))
                             | (advance & (step < input_end) & (step[7:5] == 3'(slot))));
  end

  // Port registers
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      dump_valid <= 1'b0;
    end else if (advance && producing) begin
      dump_valid <= 1'b1;
    end else if (moved) begin
      dump_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      dump_addr  <= '0;
      dump_first <= 1'b0;
      dump_last  <= 1'b0;
    end else if (advance && producing) begin
      dump_addr  <= {dump_stream + STREAM_W'(result_count[7:5]), result_count[4:0]};
      dump_first <= dump_first_q;
      dump_last  <= dump_last_q;
    end
  end

  // Sets held by a pending or dumped window
  assign set_busy[0] = (pending && !pending_set) || (dumping && !dump_set);
  assign set_busy[1] = (pending && pending_set) || (dumping && dump_set);

endmodule
