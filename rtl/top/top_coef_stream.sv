// =============================================================================
// top_coef_stream.sv
// Coefficient frames on the valid/ready stream
// =============================================================================

module top_coef_stream
  import sie_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Solver
  input  logic                                frame_due,
  input  logic                                write_event,
  input  logic [9:0]                          write_index,
  input  logic                                period_written,

  // Coefficient store
  output logic                                stream_read,
  output logic [1:0]                          stream_macro,
  output logic [RAM_ADDR_W-1:0]               stream_addr,
  input  logic                                stream_grant,
  input  logic [LANES/2-1:0][RAM_DATA_W-1:0]  store_rdata,

  // Stream port
  output logic                                coef_valid,
  output logic                                coef_last,
  output logic [RAM_DATA_W/2-1:0]             coef_data,
  input  logic                                coef_ready,

  // Status
  output logic                                overtake_toggle,
  output logic [31:0]                         frames
);

  localparam int WORDS     = 1024;
  localparam int BEAT_W    = RAM_DATA_W / 2;
  localparam int HOLDOFF   = 16;
  localparam int HOLDOFF_W = $clog2(HOLDOFF);
  localparam int SLICES    = 8;
  localparam int SLICE_W   = RAM_DATA_W / SLICES;

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  logic        due;
  logic        active;
  logic        start;
  logic        last_moved;
  logic [31:0] frame_count;
  logic [10:0] read_index;

  assign start = due & ~active;

  // The frame count is copied for the configuration port, which is far away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due         <= 1'b0;
      active      <= 1'b0;
      frame_count <= '0;
      frames      <= '0;
    end else begin
      if (frame_due) begin
        due <= 1'b1;
      end else if (start) begin
        due <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
      end else if (last_moved) begin
        active <= 1'b0;
        frame_count <= frame_count + 1'b1;
      end
      frames <= frame_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Store reads, two word buffers
  // ---------------------------------------------------------------------------

  logic [RAM_DATA_W-1:0] buffer [2];
  logic [1:0]            buffer_valid;
  logic [1:0]            buffer_last;
  logic                  write_slot;
  logic                  read_slot;
  logic                  read_half;
  logic                  in_flight;
  logic                  in_flight_last;
  logic [1:0]            in_flight_macro [SLICES];
  logic [1:0]            occupied;

  assign occupied     = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) + 2'(in_flight);
  assign stream_read  = active & ~read_index[10] & (occupied < 2'd2);
  assign stream_macro = read_index[4:3];
  assign stream_addr  = {read_index[2], read_index[9:5], read_index[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      in_flight  <= 1'b0;
    end else begin
      in_flight <= stream_grant;
      if (start) begin
        read_index <= '0;
      end else if (stream_grant) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  // The macro select has a copy for each slice of the word, so that no one
  // net drives the whole 256-bit multiplexer.
  always_ff @(posedge clk) begin
    in_flight_last <= (read_index == 11'(WORDS - 1));
    for (int slice = 0; slice < SLICES; slice++) begin
      in_flight_macro[slice] <= stream_macro;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic                  buffer_clk;
    logic [RAM_DATA_W-1:0] value;

    sie_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (in_flight & (write_slot == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        value[slice*SLICE_W +: SLICE_W] <= store_rdata[in_flight_macro[slice]][slice*SLICE_W +: SLICE_W];
      end
    end

    assign buffer[slot] = value;
  end

  // ---------------------------------------------------------------------------
  // Output beat
  // ---------------------------------------------------------------------------

  // coef_ready reaches the output registers directly, because a beat must
  // change at the edge right after it moved. The data word takes it through
  // one clock gate, so that the port drives a gate enable rather than the
  // load enables of 128 registers.
  logic              load_beat;
  logic              head_valid;
  logic [BEAT_W-1:0] head_beat;

  assign load_beat  = ~coef_valid | coef_ready;
  assign head_valid = buffer_valid[read_slot];
  assign head_beat  = read_half ? buffer[read_slot][RAM_DATA_W-1:BEAT_W] : buffer[read_slot][BEAT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid   <= 1'b0;
      coef_last    <= 1'b0;
      buffer_valid <= '0;
      buffer_last  <= '0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
      read_half    <= 1'b0;
      last_moved   <= 1'b0;
    end else begin
      last_moved <= coef_valid & coef_ready & coef_last;
      if (in_flight) begin
        buffer_valid[write_slot] <= 1'b1;
        buffer_last[write_slot]  <= in_flight_last;
        write_slot               <= ~write_slot;
      end
      if (load_beat) begin
        coef_valid <= head_valid;
        coef_last  <= head_valid & read_half & buffer_last[read_slot];
        if (head_valid) begin
          read_half <= ~read_half;
          if (read_half) begin
            buffer_valid[read_slot] <= 1'b0;
            read_slot               <= ~read_slot;
          end
        end
      end
    end
  end

  logic data_clk;

  sie_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load_beat),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    coef_data <= head_beat;
  end

  // ---------------------------------------------------------------------------
  // Overtake
  // ---------------------------------------------------------------------------

  // Events are spaced by a hold-off longer than three hclk cycles, so that
  // every flip of the toggle survives the synchronizer on the other side.
  logic                 overtake;
  logic                 overtake_pending;
  logic [HOLDOFF_W-1:0] holdoff;

  assign overtake = (start & period_written) | (write_event & active & ({1'b0, write_index} >= read_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overtake_pending <= 1'b0;
      overtake_toggle  <= 1'b0;
      holdoff          <= '0;
    end else begin
      if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end
      if (overtake_pending && holdoff == '0) begin
        overtake_toggle  <= ~overtake_toggle;
        overtake_pending <= overtake;
        holdoff          <= HOLDOFF_W'(HOLDOFF - 1);
      end else if (overtake) begin
        overtake_pending <= 1'b1;
      end
    end
  end

endmodule
