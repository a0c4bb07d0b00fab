// =============================================================================
// tb_coef_scale.sv
// Solver arithmetic against a plain reference
// =============================================================================

`timescale 1ns / 1ps

module tb_coef_scale;

  import sie_pkg::*;

  // Cycles from the accumulator to the old coefficient and to the result
  localparam int COEFFICIENT_LATENCY = 4;
  localparam int LATENCY             = 9;

  logic                     clk = 1'b0;
  logic [COEF_W-1:0]        gain;
  logic [4:0]               shift;
  logic [2:0]               mu;
  logic signed [ACC_W-1:0]  accumulator;
  logic signed [ACC_W+1:0]  triple;
  logic signed [COEF_W-1:0] coefficient;
  logic                     direct;
  logic signed [COEF_W-1:0] result;

  always #0.5 clk = ~clk;

  // The solver hands each unit three times its accumulator as well
  assign triple = 3 * (ACC_W+2)'(accumulator);

  top_coef_scale dut (
    .clk         (clk),
    .gain        (gain),
    .shift       (shift),
    .mu          (mu),
    .accumulator (accumulator),
    .triple      (triple),
    .coefficient (coefficient),
    .direct      (direct),
    .result      (result)
  );

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  function automatic longint scaled_value(input longint value, input int gain_value, input int shift_value);
    longint product;
    longint rounded;
    product = value * longint'(gain_value);
    rounded = product + ((shift_value > 0) ? (longint'(1) <<< (shift_value - 1)) : 0);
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
    longint step;
    if (load || mu_value == 0) begin
      return x;
    end
    step = (x - c + (longint'(1) <<< (mu_value - 1))) >>> mu_value;
    return c + step;
  endfunction

  // ---------------------------------------------------------------------------
  // One value through the pipeline
  // ---------------------------------------------------------------------------

  int errors;
  int checks;

  // Apply an accumulator, the old coefficient four cycles later, and read
  // the new coefficient five cycles after that.
  task automatic run_one(input longint value, input longint old, input bit load, output longint got);
    @(negedge clk);
    accumulator = ACC_W'(value);
    repeat (COEFFICIENT_LATENCY) @(negedge clk);
    coefficient = COEF_W'(old);
    direct      = load;
    repeat (LATENCY - COEFFICIENT_LATENCY) @(negedge clk);
    got = longint'(result);
  endtask

  task automatic check_one(input longint value, input longint old, input bit load);
    longint got;
    longint expected;
    run_one(value, old, load, got);
    expected = smoothed_value(scaled_value(value, gain, shift), old, mu, load);
    checks++;
    if (got != expected) begin
      $error("A=%0d gain=%0d shift=%0d mu=%0d c=%0d load=%0b: got %0d, expected %0d",
             value, gain, shift, mu, old, load, got, expected);
      errors++;
    end
  endtask

  // Back-to-back values, one per cycle, as the solver feeds them
  task automatic check_stream(input int count);
    longint values [];
    longint olds [];
    bit     loads [];
    longint got;
    longint expected;
    values = new[count];
    olds   = new[count];
    loads  = new[count];
    for (int n = 0; n < count; n++) begin
      values[n] = longint'($signed($urandom));
      if ($urandom_range(0, 3) == 0) begin
        values[n] = values[n] >>> $urandom_range(0, 24);
      end
      olds[n]  = longint'($signed(16'($urandom)));
      loads[n] = $urandom_range(0, 4) == 0;
    end
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        got = longint'(result);
        expected = smoothed_value(scaled_value(values[cycle-LATENCY], gain, shift), olds[cycle-LATENCY], mu, loads[cycle-LATENCY]);
        checks++;
        if (got != expected) begin
          $error("stream %0d: A=%0d gain=%0d shift=%0d mu=%0d: got %0d, expected %0d",
                 cycle - LATENCY, values[cycle-LATENCY], gain, shift, mu, got, expected);
          errors++;
        end
      end
      if (cycle < count) begin
        accumulator = ACC_W'(values[cycle]);
      end
      if (cycle >= COEFFICIENT_LATENCY && cycle - COEFFICIENT_LATENCY < count) begin
        coefficient = COEF_W'(olds[cycle-COEFFICIENT_LATENCY]);
        direct      = loads[cycle-COEFFICIENT_LATENCY];
      end
    end
  endtask

  // Smoothing towards a constant x from c = 0 settles within 2^(mu-1).
  task automatic converge(input longint x, input int mu_value);
    longint c;
    longint got;
    longint expected;
    gain  = 16'd1;
    shift = 5'd0;
    mu    = 3'(mu_value);
    c = 0;
    for (int period = 0; period < 2000; period++) begin
      run_one(x, c, 1'b0, got);
      expected = smoothed_value(x, c, mu_value, 1'b0);
      checks++;
      if (got != expected) begin
        $error("converge x=%0d mu=%0d period %0d: got %0d, expected %0d", x, mu_value, period, got, expected);
        errors++;
      end
      c = got;
    end
    if ((x - c > (longint'(1) <<< (mu_value - 1))) || (c - x > (longint'(1) <<< (mu_value - 1)))) begin
      $error("converge x=%0d mu=%0d stopped at %0d", x, mu_value, c);
      errors++;
    end
    $display("x = %0d at mu = %0d settles at c = %0d", x, mu_value, c);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    gain = 16'h0100;
    shift = 5'd8;
    mu = 3'd0;
    accumulator = '0;
    coefficient = '0;
    direct = 1'b0;
    repeat (8) @(negedge clk);

    // Register reset values: unity gain through shift 8, mu 0
    check_one(1000, 0, 1'b0);
    check_one(-1000, 0, 1'b0);

    // Rounding at the shift and saturation at both ends
    gain = 16'd1;
    for (int shift_value = 0; shift_value < 32; shift_value++) begin
      shift = 5'(shift_value);
      check_one(longint'(1) <<< shift_value >>> 1, 0, 1'b0);
      check_one(-(longint'(1) <<< shift_value >>> 1), 0, 1'b0);
      if (shift_value < 31) begin
        check_one(3 * (longint'(1) <<< shift_value >>> 1), 0, 1'b0);
        check_one(-3 * (longint'(1) <<< shift_value >>> 1), 0, 1'b0);
      end
    end
    gain = 16'hFFFF;
    shift = 5'd0;
    check_one(-(longint'(1) <<< 31), 0, 1'b0);
    check_one((longint'(1) <<< 31) - 1, 0, 1'b0);
    shift = 5'd31;
    check_one(-(longint'(1) <<< 31), 0, 1'b0);
    check_one((longint'(1) <<< 31) - 1, 0, 1'b0);

    // First period of a lane and mu = 0 write c = x, whatever c holds
    gain = 16'd1;
    shift = 5'd0;
    mu = 3'd7;
    check_one(1234, -30000, 1'b1);
    mu = 3'd0;
    check_one(-1234, 30000, 1'b0);

    // Dead band of the smoothing step
    converge(100, 7);
    converge(-100, 7);
    converge(32767, 7);
    converge(-32768, 7);
    converge(5, 1);
    converge(-5, 1);

    // Random settings, one value per cycle
    for (int batch = 0; batch < 200; batch++) begin
      gain  = 16'($urandom);
      shift = 5'($urandom);
      mu    = 3'($urandom);
      repeat (LATENCY + 1) @(negedge clk);
      check_stream(64);
    end

    $display("tb_coef_scale: %0d values checked", checks);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_coef_scale: %0d errors", errors);
    end
    $finish;
  end

endmodule
