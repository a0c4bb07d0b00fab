// =============================================================================
// sie_tb_probes.svh
// Receive FIFO overflow and OVERWRITE count runs
// =============================================================================

  // ===========================================================================
  // OVERWRITE past 2^16
  // ===========================================================================

  // The count is kept in 8-bit chunks, each taking the carry of the one below,
  // so it is followed here until its third chunk has counted. At this core
  // period the banks leave the solver few cycles of each window, and most
  // first updates of a period meet a word that it has not read yet.
  localparam real    OVERWRITE_CORE_NS = 1.3;
  localparam longint OVERWRITE_TARGET  = 64'h1_0100;

  task automatic overwrite_past_chunks();
    longint previous, value;
    real    saved_period;
    commit_enable = 0;
    unchecked_frames = 1;
    saved_period = core_period_ns;
    core_period_ns = OVERWRITE_CORE_NS;
    $display("%0t: core clock period %0.3f ns", $time, core_period_ns);
    waiting_for = "OVERWRITE past its third chunk";
    previous = 0;
    while (previous < OVERWRITE_TARGET) begin
      repeat (2000) @(negedge core_clk);
      read_counter(REG_OVERWRITE, value);
      if (value < previous) begin
        fail($sformatf("OVERWRITE fell from %0d to %0d", previous, value));
        break;
      end
      previous = value;
    end
    $display("%0t: OVERWRITE %0d", $time, previous);
    waiting_for = "";
    core_period_ns = saved_period;
  endtask

  // ===========================================================================
  // Receive FIFO overflow
  // ===========================================================================

  // A core clock slower than the receive clocks fills every FIFO. Each lane's
  // flag then holds until that lane's reset, so STATUS keeps the bit through
  // a clear while the flag is high.
  localparam real OVERFLOW_CORE_NS = 2.6;

  task automatic expect_overflow_flags(input bit [7:0] expected, input string what);
    logic [31:0] value;
    wait_status_due();
    ahb_read(REG_STATUS, value);
    if (value[7:0] !== expected)
      fail($sformatf("%s: overflow flags %02h, expected %02h", what, value[7:0], expected));
  endtask

  task automatic overflow_every_lane();
    real saved_period;
    expect_overflow_flags(8'h00, "before the core clock is slowed");
    saved_period = core_period_ns;
    core_period_ns = OVERFLOW_CORE_NS;
    $display("%0t: core clock period %0.3f ns", $time, core_period_ns);
    wait_samples(0, model.sent[0] + 200);

    // Every FIFO has overflowed by now, and each flag reads in STATUS within
    // the latency at the slow period
    note_status_event();
    core_period_ns = saved_period;
    expect_overflow_flags(8'hFF, "after the core clock fell behind the receive clocks");
    ahb_write(REG_STATUS, 32'h0000_00FF);
    expect_overflow_flags(8'hFF, "overflow flags cleared while the lanes hold them");

    // A receive reset clears the flag of its own lane
    rx_reset_pulse(0);
    rx_reset_pulse(5);
    wait_live(8'h21);
    ahb_write(REG_STATUS, 32'h0000_00FF);
    expect_overflow_flags(8'hDE, "after the receive resets of lanes 0 and 5");
  endtask

  // ===========================================================================
  // probes: OVERWRITE past 2^16, then every receive FIFO overflowed
  // ===========================================================================

  task automatic run_probes();
    watchdog_us = 250.0;
    power_on("traffic");
    start_case();
    wait_frames(1);
    overwrite_past_chunks();
    overflow_every_lane();
  endtask
