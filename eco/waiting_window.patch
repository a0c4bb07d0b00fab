Testbench step: a kept window waits for the dump before it.

At either grade a group's dump (about 64 x S + 45 core cycles) ends well
inside the next window, so no run aimed at the lane's case of a kept window
that waits while the dump before it still runs; the probes run reached it
only at the phase of its 2.6 ns step. The gaps run is now followed by the
waiting_window step (+waiting_window_after), which slows the core clock to
1.8 ns from the keep of window 3 until window 4's verdict has reached the
lanes, so that window 3's dump outlasts window 4 in every lane. A strobe in
the middle of window 5 then discards that window, and the step requires
DISCARDS to rise by one and the period's frame to equal the reference.

diff -ruN a/tb/sie_tb.sv b/tb/sie_tb.sv
--- a/tb/sie_tb.sv
+++ b/tb/sie_tb.sv
@@ -1640,6 +1640,7 @@
   `include "sie_tb_overwrite.svh"
   `include "sie_tb_reset_strobe.svh"
   `include "sie_tb_behind_leave.svh"
+  `include "sie_tb_waiting_window.svh"
 
   // ===========================================================================
   // Watchdog and dispatch
@@ -1664,12 +1665,13 @@
     overwrite_after = $test$plusargs("overwrite_after");
     reset_strobe_after = $test$plusargs("reset_strobe_after");
     behind_leave_after = $test$plusargs("behind_leave_after");
+    waiting_window_after = $test$plusargs("waiting_window_after");
     trace_slots = $test$plusargs("trace_slots");
     $timeformat(-9, 1, " ns", 12);
     $display("sie_tb: test %s, S = %0d, core clock %0.3f ns", test_name, STREAMS,
              core_period_ns);
     #1;
-    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave", "overwrite", "reset_strobe", "behind_leave"})) begin
+    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave", "overwrite", "reset_strobe", "behind_leave", "waiting_window"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1748,6 +1750,7 @@
     #1;
     if (test_name == "gaps") begin
       run_gaps();
+      if (waiting_window_after) run_waiting_window();
       finish_run();
     end
   end
@@ -1801,5 +1804,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    #1;
+    if (test_name == "waiting_window") begin
+      run_waiting_window();
+      finish_run();
+    end
+  end
 
 endmodule
diff -ruN a/tb/sie_tb_waiting_window.svh b/tb/sie_tb_waiting_window.svh
--- a/tb/sie_tb_waiting_window.svh
+++ b/tb/sie_tb_waiting_window.svh
@@ -0,0 +1,68 @@
+// =============================================================================
+// sie_tb_waiting_window.svh
+// Kept window waiting behind a running dump
+// =============================================================================
+
+  // The sign-off takes twelve runs at most, so this run follows the gaps run
+  // in the same simulation
+  bit waiting_window_after = 0;
+
+  // A full group's dump takes about 64 x S + 45 core cycles, 365 at S = 5.
+  // At this core period that is 657 ns, longer than a window of 520.7 ns and
+  // the verdict's trip, so the next window's keep reaches the lanes while the
+  // dump still runs. The period stays below the receive period, so no FIFO
+  // fills. The window after them starts with both bin sets held and is not
+  // folded, so a strobe in its middle discards it and its group is issued
+  // again.
+  localparam real WAITING_CORE_NS = 1.8;
+
+  // Window dumped at the slow period, and the one kept while it runs
+  localparam int DUMPED_WINDOW  = 3;
+  localparam int WAITING_WINDOW = 4;
+  localparam int VERDICT_CYCLES = 32;
+
+  // ===========================================================================
+  // waiting_window
+  // ===========================================================================
+
+  task automatic run_waiting_window();
+    real saved_period;
+    longint discards_start, discards;
+    watchdog_us = $realtime / 1000.0 + 40.0;
+    threshold_known = 0;
+    threshold_low = -1.0e6;
+    threshold_high = 1.0e6;
+    power_on("traffic");
+    ready_mode = READY_ALWAYS;
+    unchecked_frames = 0;
+    loose_frames = 0;
+    start_case_warm();
+    read_counter(REG_DISCARDS, discards_start);
+
+    // Strobe in the middle of the window after the waiting one
+    set_slot_length(256 * (WAITING_WINDOW + 1) + 128);
+
+    // Slow from the keep of the dumped window until the waiting window's
+    // verdict has reached the lanes
+    waiting_for = $sformatf("keep of window %0d", DUMPED_WINDOW);
+    while (model.committed < DUMPED_WINDOW) @(window_committed);
+    saved_period = core_period_ns;
+    set_core_period(WAITING_CORE_NS);
+    waiting_for = $sformatf("keep of window %0d", WAITING_WINDOW);
+    while (model.committed < WAITING_WINDOW) @(window_committed);
+    waiting_for = "";
+    repeat (VERDICT_CYCLES) @(posedge core_clk);
+    set_core_period(saved_period);
+
+    // The cut window is the only one discarded
+    restart(0);
+    read_counter(REG_DISCARDS, discards);
+    if (discards != discards_start + 1)
+      fail($sformatf("DISCARDS rose by %0d at a strobe in mid-window, expected 1",
+                     discards - discards_start));
+
+    // Frame of the period that holds both windows, against the reference
+    wait_frames(1);
+    expect_no_overwrite("waiting_window");
+    expect_quiet_status(8'h00, "waiting_window");
+  endtask
