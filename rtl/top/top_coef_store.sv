// =============================================================================
// top_coef_store.sv
// Four coefficient macros shared by the solver and the stream
// =============================================================================

module top_coef_store
  import sie_pkg::*;
(
  input  logic                                 clk,

  // Solver, first in every cycle
  input  logic                                 solver_ce,
  input  logic                                 solver_we,
  input  logic [1:0]                           solver_macro,
  input  logic [RAM_ADDR_W-1:0]                solver_addr,
  input  logic [RAM_DATA_W-1:0]                solver_wdata,

  // Stream reads
  input  logic                                 stream_read,
  input  logic [1:0]                           stream_macro,
  input  logic [RAM_ADDR_W-1:0]                stream_addr,
  output logic                                 stream_grant,

  output logic [LANES/2-1:0][RAM_DATA_W-1:0]   rdata
);

  localparam int MACROS = LANES / 2;

  assign stream_grant = stream_read & ~(solver_ce & (solver_macro == stream_macro));

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_store
    logic                  solver_here;
    logic                  stream_here;
    logic                  ce;
    logic                  we;
    logic [RAM_ADDR_W-1:0] addr;

    assign solver_here = solver_ce & (solver_macro == 2'(macro));
    assign stream_here = stream_grant & (stream_macro == 2'(macro));
    assign ce          = solver_here | stream_here;
    assign we          = solver_here & solver_we;
    assign addr        = solver_here ? solver_addr : stream_addr;

    sie_ram u_store (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (solver_wdata),
      .rdata (rdata[macro])
    );
  end

endmodule
