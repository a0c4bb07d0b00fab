Slot strobe held through a core reset is no new strobe.

The slot strobe's history register was cleared by the core reset, so a pin
that was high at the release read as a rising edge in the first cycle out
of reset, SLOTS counted it and a slot restart went to the lanes. The reset
now holds the history at 1, so the first strobe taken is a rising edge of
the sampled pin at the fourth core_clk edge after core_rst_n rises or
later. No other input's history register is reset to a value that turns
a level held through the reset into an event.

The testbench gains two runs. The reset_strobe run offers the strobe
sampled at E3 only, raised in or before the reset and held past E8, and
first sampled at E2 and held, each across a core reset of its own, and
requires SLOTS to read 0; a one-cycle strobe at E2 must be refused and one
at E4 taken. It follows the resets run (+reset_strobe_after). The
behind_leave run, at a core clock of 1.1 ns, disables three lanes in the
last window of a period while the solver is more than a period behind and
requires a frame for each of the next four periods. It follows the leave
run (+behind_leave_after).

diff -ruN a/rtl/top/top_code_gen.sv b/rtl/top/top_code_gen.sv
--- a/rtl/top/top_code_gen.sv
+++ b/rtl/top/top_code_gen.sv
@@ -111,9 +111,11 @@
     strobe_pin <= slot_strobe;
   end
 
+  // The reset holds the strobe seen, so that a level on the pin at the
+  // release is no new strobe
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      strobe_seen <= 1'b0;
+      strobe_seen <= 1'b1;
     end else begin
       strobe_seen <= strobe_pin;
     end
diff -ruN a/tb/sie_tb.sv b/tb/sie_tb.sv
--- a/tb/sie_tb.sv
+++ b/tb/sie_tb.sv
@@ -1638,6 +1638,8 @@
   `include "sie_tb_probes.svh"
   `include "sie_tb_leave.svh"
   `include "sie_tb_overwrite.svh"
+  `include "sie_tb_reset_strobe.svh"
+  `include "sie_tb_behind_leave.svh"
 
   // ===========================================================================
   // Watchdog and dispatch
@@ -1660,12 +1662,14 @@
     void'($value$plusargs("test=%s", test_name));
     dump_frames = $test$plusargs("dump_frames");
     overwrite_after = $test$plusargs("overwrite_after");
+    reset_strobe_after = $test$plusargs("reset_strobe_after");
+    behind_leave_after = $test$plusargs("behind_leave_after");
     trace_slots = $test$plusargs("trace_slots");
     $timeformat(-9, 1, " ns", 12);
     $display("sie_tb: test %s, S = %0d, core clock %0.3f ns", test_name, STREAMS,
              core_period_ns);
     #1;
-    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave", "overwrite"})) begin
+    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave", "overwrite", "reset_strobe", "behind_leave"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1711,6 +1715,7 @@
     #1;
     if (test_name == "resets") begin
       run_resets();
+      if (reset_strobe_after) run_reset_strobe();
       finish_run();
     end
   end
@@ -1768,6 +1773,7 @@
     #1;
     if (test_name == "leave") begin
       run_leave();
+      if (behind_leave_after) run_behind_leave();
       finish_run();
     end
   end
@@ -1779,5 +1785,21 @@
       finish_run();
     end
   end
+
+  initial begin
+    #1;
+    if (test_name == "reset_strobe") begin
+      run_reset_strobe();
+      finish_run();
+    end
+  end
+
+  initial begin
+    #1;
+    if (test_name == "behind_leave") begin
+      run_behind_leave();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tb/sie_tb_behind_leave.svh b/tb/sie_tb_behind_leave.svh
--- a/tb/sie_tb_behind_leave.svh
+++ b/tb/sie_tb_behind_leave.svh
@@ -0,0 +1,69 @@
+// =============================================================================
+// sie_tb_behind_leave.svh
+// Lanes leaving while the solver is a period behind
+// =============================================================================
+
+  // The sign-off takes twelve runs at most, so this run follows the leave
+  // run in the same simulation
+  bit behind_leave_after = 0;
+
+  // Lanes 3 to 5 leave at the restart, which lands this many samples into
+  // the window after the first of period 2
+  localparam bit [7:0] BEHIND_LANES   = 8'h38;
+  localparam int       BEHIND_OFFSET  = 24;
+  localparam int       BEHIND_PERIODS = 4;
+
+  // ===========================================================================
+  // behind_leave
+  // ===========================================================================
+
+  task automatic run_behind_leave();
+    real behind_ns;
+    longint sweeps, frames, sweeps_start, frames_start;
+    int received_start, sweeps_per_period;
+    if (!$value$plusargs("behind_ns=%f", behind_ns)) behind_ns = OVERRUN_PAST_NS;
+    watchdog_us = $realtime / 1000.0 + 80.0;
+
+    // A landing threshold learnt at another core period would misplace the
+    // strobe, so it is learnt again
+    set_core_period(behind_ns);
+    threshold_known = 0;
+    threshold_low = -1.0e6;
+    threshold_high = 1.0e6;
+    power_on("traffic");
+    unchecked_frames = 1;
+    ready_mode = READY_ALWAYS;
+    start_case_warm();
+    sweeps_per_period = period_sweeps(model.case_period);
+
+    // Lanes disabled in the last window of period 1, taken out by a strobe
+    // in the second window of period 2
+    wait_period_position(1, GROUPS * model.sweeps - 1);
+    configure(REG_CTRL, model.case_ctrl & ~(32'(BEHIND_LANES) << 8));
+    set_slot_length(256 * (model.committed + 3) + BEHIND_OFFSET);
+    settle_configuration();
+    restart(0);
+    read_counter(REG_SWEEPS, sweeps_start);
+    read_counter(REG_FRAMES, frames_start);
+    received_start = received_frames;
+    $display("%0t: lanes %02h leave at period %0d position %0d, SWEEPS %0d, FRAMES %0d", $time,
+             BEHIND_LANES, model.periods, model.position_in_period(), sweeps_start,
+             frames_start);
+
+    // One frame for each later period. At this core period the frame of a
+    // period comes about a window and a half before the end of the next.
+    for (int period = 1; period <= BEHIND_PERIODS; period++) begin
+      waiting_for = $sformatf("SWEEPS %0d", sweeps_start + sweeps_per_period * period);
+      do read_counter(REG_SWEEPS, sweeps);
+      while (sweeps < sweeps_start + sweeps_per_period * period);
+      waiting_for = "";
+      read_counter(REG_FRAMES, frames);
+      $display("%0t: SWEEPS %0d, FRAMES %0d", $time, sweeps, frames);
+      if (frames < frames_start + period)
+        fail($sformatf("FRAMES reads %0d at SWEEPS %0d, expected at least %0d in period %0d after the lanes left",
+                       frames, sweeps, frames_start + period, period));
+    end
+    if (received_frames - received_start != frames - frames_start)
+      fail($sformatf("%0d frames on the stream while FRAMES rose by %0d",
+                     received_frames - received_start, frames - frames_start));
+  endtask
diff -ruN a/tb/sie_tb_reset_strobe.svh b/tb/sie_tb_reset_strobe.svh
--- a/tb/sie_tb_reset_strobe.svh
+++ b/tb/sie_tb_reset_strobe.svh
@@ -0,0 +1,94 @@
+// =============================================================================
+// sie_tb_reset_strobe.svh
+// Slot strobe offered across a core reset
+// =============================================================================
+
+  // The sign-off takes twelve runs at most, so this run follows the resets
+  // run in the same simulation
+  bit reset_strobe_after = 0;
+
+  // ===========================================================================
+  // Core reset with a strobe
+  // ===========================================================================
+
+  // Edges are counted as falling core_clk edges from the one that releases
+  // core_rst_n, so a level set at edge n is sampled at rising edge E(n + 1).
+  // The strobe is high from edge rise to edge fall, a negative rise being
+  // during or before the reset. Every receive bus runs throughout.
+  localparam int STROBE_READ_CORE = 40;
+  localparam int STROBE_READ_HCLK = 30;
+
+  task automatic reset_with_strobe(input int length, input int rise, input int fall,
+                                   input longint slots, input string what);
+    int first;
+    commit_enable = 0;
+    model.slot_open = 0;
+    settle_configuration();
+    first = rise < -length ? rise : -length;
+    @(negedge core_clk);
+    for (int edge_count = first; edge_count <= STROBE_READ_CORE; edge_count++) begin
+      if (edge_count == -length) begin
+        core_rst_n = 1'b0;
+        in_core_reset = 1;
+        core_reset_age = 0;
+        reset_judge_age = 4;
+        live_known = '0;
+        rule_fresh = '1;
+      end
+      if (edge_count == 0) begin
+        core_rst_n = 1'b1;
+        release_edges = core_edges;
+        clear_flips();
+        model.core_reset();
+        in_core_reset = 0;
+        next_period = 0;
+        received_frames = 0;
+        frame_ready = 0;
+        frame_start_cycle.delete();
+      end
+      if (edge_count == rise) slot_strobe = 1'b1;
+      if (edge_count == fall) slot_strobe = 1'b0;
+      @(negedge core_clk);
+    end
+    repeat (STROBE_READ_HCLK) @(posedge hclk);
+    expect_register(REG_SLOTS, 32'(slots), what);
+
+    // A lane that a restart had joined would show as taking part
+    wait_live(8'hFF);
+    expect_taking();
+  endtask
+
+  // ===========================================================================
+  // reset_strobe: strobes sampled before the core reset ends are refused
+  // ===========================================================================
+
+  task automatic run_reset_strobe();
+    watchdog_us = $realtime / 1000.0 + 40.0;
+    power_on("traffic");
+    start_case();
+    wait_samples(0, 600);
+
+    // Sampled high at E3 only
+    reset_with_strobe(16, 2, 3, 0, "SLOTS after a strobe sampled at E3 only");
+
+    // Raised in the reset, or taken just before it, and held past E8
+    reset_with_strobe(18, -9, 8, 0, "SLOTS after a strobe raised in the reset");
+    reset_with_strobe(20, -24, 9, 0, "SLOTS after a strobe raised before the reset");
+
+    // First sampled at E2 and held past E8
+    reset_with_strobe(17, 1, 10, 0, "SLOTS after a strobe first sampled at E2");
+
+    // One cycle at E2 is refused, one at E4 taken
+    reset_with_strobe(19, 1, 2, 0, "SLOTS after a one-cycle strobe at E2");
+    reset_with_strobe(16, 3, 4, 1, "SLOTS after a one-cycle strobe at E4");
+
+    // The next strobe joins every lane with a new chip 0. Had an earlier
+    // restart joined them, this one would realign them.
+    settle_configuration();
+    pulse_strobe(1);
+    model.taking = 8'hFF;
+    repeat (STROBE_READ_CORE) @(negedge core_clk);
+    expect_register(REG_SLOTS, 32'd2, "SLOTS after a strobe once the lanes are live");
+    expect_taking();
+    expect_no_realignment("a strobe after the core resets");
+  endtask
