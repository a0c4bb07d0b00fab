// =============================================================================
// xprop_pkg.sv
// Shared state of the unknown-value checks
// =============================================================================

package xprop_pkg;

  localparam realtime START_TIME = 0.1;   // ns, before the first clock edge

  bit checking;
  int monitors;
  int memories;
  int samples;
  int unknowns;
  int outputs;
  int started_known;

  // First unknown of each output is printed, later ones only counted
  bit reported [string];

  // Each output is unknown before the first clock edge, or the run does not
  // start from X and the check below proves nothing
  function automatic void start(string name, bit unknown);
    outputs++;
    if (!unknown) begin
      started_known++;
      $display("known before the first clock edge: %s", name);
    end
  endfunction

  function automatic void check(string name, bit unknown);
    samples++;
    if (unknown) begin
      unknowns++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("unknown at %0t: %s", $realtime, name);
      end
    end
  endfunction

  function automatic void finish(int expected_monitors, int expected_memories);
    int failed;
    failed = 0;
    if (monitors != expected_monitors) begin
      $display("xprop: %0d lane monitors bound, %0d expected", monitors, expected_monitors);
      failed = 1;
    end
    if (memories != expected_memories) begin
      $display("xprop: %0d memories filled with X, %0d expected", memories, expected_memories);
      failed = 1;
    end
    if (started_known != 0) begin
      $display("xprop: %0d of %0d outputs were known before the first clock edge", started_known, outputs);
      failed = 1;
    end
    if (samples == 0) begin
      $display("xprop: no output was sampled");
      failed = 1;
    end
    $display("xprop: %0d outputs, %0d known before the first clock edge, %0d memories filled with X",
             outputs, started_known, memories);
    $display("xprop: %0d samples after reset, %0d unknown, %0d outputs unknown at least once",
             samples, unknowns, reported.num());
    if (failed || unknowns != 0) begin
      $error("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
  endfunction

endpackage
