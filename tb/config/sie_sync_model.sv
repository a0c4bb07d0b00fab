// =============================================================================
// sie_sync_model.sv
// Synchronizer whose first stage may resolve late
// =============================================================================

// Stands in for the synchronizer wrapper in the second build of the
// testbench. A changed input is taken one cycle late at random, as a
// metastable first stage may do, so that orderings between synchronizers
// that only silicon would show are exercised.
module sie_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] held = '0;

  // A change is held back for one cycle at most
  always @(posedge clk) begin
    late = WIDTH'({$urandom(), $urandom()});
    for (int index = 0; index < WIDTH; index++) begin
      if (late[index] && !held[index] && d[index] !== stage1[index]) begin
        held[index] <= 1'b1;
      end else begin
        held[index]   <= 1'b0;
        stage1[index] <= d[index];
      end
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
