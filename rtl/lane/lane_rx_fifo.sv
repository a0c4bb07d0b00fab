// =============================================================================
// lane_rx_fifo.sv
// Receive to core asynchronous FIFO with Gray pointers
// =============================================================================

module lane_rx_fifo
  import sie_pkg::*;
(
  // Receive side
  input  logic            rx_clock,
  input  logic            rx_hold,
  input  logic            write_valid,
  input  logic [RX_W-1:0] write_data,
  output logic            overflow,

  // Core side
  input  logic            core_clk,
  input  logic            core_hold,
  input  logic            read_enable,
  output logic            pop,
  output logic [RX_W-1:0] read_data,

  // Test
  input  logic            scan_en
);

  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [RX_W-1:0]  storage [DEPTH];
  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;

  // Write pointer
  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_gray_rx;
  logic             full;
  logic             write;

  sie_sync #(.WIDTH(PTR_W)) u_read_ptr_sync (
    .clk (rx_clock),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  assign full  = write_gray == {~read_gray_rx[PTR_W-1:PTR_W-2], read_gray_rx[PTR_W-3:0]};
  assign write = write_valid & ~full & ~rx_hold;

  always_ff @(posedge rx_clock) begin
    if (rx_hold) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin + 1'b1;
      write_gray <= to_gray(write_bin + 1'b1);
    end
  end

  // Sticky overflow
  always_ff @(posedge rx_clock) begin
    if (rx_hold) begin
      overflow <= 1'b0;
    end else if (write_valid && full) begin
      overflow <= 1'b1;
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    sie_clock_gate u_gate (
      .clk     (rx_clock),
      .enable  (write && write_bin[PTR_W-2:0] == entry),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [RX_W-1:0] entry_data;

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Read pointer
  logic [PTR_W-1:0] write_gray_core;

  sie_sync #(.WIDTH(PTR_W)) u_write_ptr_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign pop = read_enable & ~core_hold & (read_gray != write_gray_core);

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin + 1'b1;
      read_gray <= to_gray(read_bin + 1'b1);
    end
  end

  // Output register, loaded every cycle and qualified by the pop
  always_ff @(posedge core_clk) begin
    read_data <= storage[read_bin[PTR_W-2:0]];
  end

endmodule
