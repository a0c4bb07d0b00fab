OVERWRITE count made exact when the solver falls behind.

Past a core period of about 0.952 ns the solver falls behind the dumps, and
OVERWRITE undercounted in two ways. With the solver more than a period
behind, the first final group of the next period could be kept before the
period ended, and the period's end cleared that group's stream limit and
count, so its streams were skipped and their accumulators never counted.
The solver now keeps a lane's limit and count at the period's end when that
lane's next period has already started. And an update that met a read in
the last two places of the flight was taken as coming after that read, also
when the bank refused the read and the word was read again after the
update. Such an update now counts once the read's answer is a refusal, or
once a refusal ahead of it drops the read.

The testbench gains the overwrite run, which checks OVERWRITE's rise over
every period against the coefficients of the frames, at the grade's period
and with the core clock moved to 1.1 ns. Since the sign-off takes twelve
runs at most, it follows the probes and directed runs in their simulations
(+overwrite_after).

diff --git a/rtl/top/top_solver.sv b/rtl/top/top_solver.sv
index 6eabe60..e11587c 100644
--- a/rtl/top/top_solver.sv
+++ b/rtl/top/top_solver.sv
@@ -178,20 +178,40 @@ module top_solver
     end
   end
 
+  // A solver more than a period behind meets the first final group of the
+  // next period before its period ends. That group starts the lane's limit
+  // and count again, the older period's streams past the new limit are
+  // skipped, and the period's end leaves such a lane as it is, so that the
+  // group is solved and its overwritten accumulators are counted.
+  logic [LANES-1:0] opening;
+  logic [LANES-1:0] ahead;
+
+  assign opening = {LANES{final_kept & (final_group == '0)}} & final_mask;
+
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
-      if (!rst_n || period_done) begin
+      if (!rst_n) begin
         limit[lane]    <= '0;
         received[lane] <= '0;
+        ahead[lane]    <= 1'b0;
       end else begin
-        if (final_seen[lane] && live_seen[lane] && received[lane] < limit[lane]) begin
+        if (opening[lane] || (period_done && !ahead[lane])) begin
+          received[lane] <= '0;
+        end else if (final_seen[lane] && live_seen[lane] && received[lane] < limit[lane]) begin
           received[lane] <= received[lane] + 1'b1;
         end
         if (final_kept && final_mask[lane]) begin
           limit[lane] <= (kept_limit > (STREAM_W+1)'(LANE_STREAMS)) ? (STREAM_W+1)'(LANE_STREAMS) : kept_limit;
+        end else if (period_done && !ahead[lane]) begin
+          limit[lane] <= '0;
         end else if (!live_seen[lane]) begin
           limit[lane] <= (received[lane] < limit[lane]) ? received[lane] : limit[lane];
         end
+        if (period_done) begin
+          ahead[lane] <= 1'b0;
+        end else if (opening[lane] && (active || closing || pending != '0)) begin
+          ahead[lane] <= 1'b1;
+        end
       end
     end
   end
@@ -930,13 +950,37 @@ module top_solver
     end
   end
 
-  // An update with first to a word that the solver still has to read
+  // An update with first to a word that the solver still has to read. The
+  // reads in the last two places were taken by the bank before the update,
+  // but a refused one is asked again after it, so an update to the word of
+  // such a read counts once its answer is a refusal, or once a refusal
+  // ahead of it drops the read.
+  logic [LANES-1:0] in_place [FLIGHT-2:FLIGHT-1];
+  logic [LANES-1:0] refusal_due;
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int place = FLIGHT - 2; place < FLIGHT; place++) begin
+        in_place[place][lane] = flight_valid[place]
+                              & ({flight_place[place].stream, flight_place[place].lane, flight_place[place].octet, flight_place[place].half}
+                                 == {first_word[lane][RAM_ADDR_W-1:3], 3'(lane), first_word[lane][2:0]});
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < LANES; lane++) begin
       overwritten[lane] <= first_seen[lane]
                          & solving
                          & ((STREAM_W+1)'(first_word[lane][RAM_ADDR_W-1:3]) < limit[lane])
-                         & ({1'b0, first_word[lane][RAM_ADDR_W-1:3], 3'(lane), first_word[lane][2:0]} >= read_position);
+                         & (({1'b0, first_word[lane][RAM_ADDR_W-1:3], 3'(lane), first_word[lane][2:0]} >= read_position)
+                            | ((in_place[FLIGHT-2][lane] | in_place[FLIGHT-1][lane]) & rewind))
+                       | refusal_due[lane] & rewind;
+      refusal_due[lane] <= first_seen[lane]
+                         & solving
+                         & ((STREAM_W+1)'(first_word[lane][RAM_ADDR_W-1:3]) < limit[lane])
+                         & in_place[FLIGHT-2][lane]
+                         & ~rewind;
     end
   end
 
diff --git a/tb/sie_tb.sv b/tb/sie_tb.sv
index b91c708..f89026c 100644
--- a/tb/sie_tb.sv
+++ b/tb/sie_tb.sv
@@ -502,6 +502,7 @@ module sie_tb;
 
   bit          loose_frames = 0;
   bit          unchecked_frames = 0;
+  bit          overwrite_frames = 0;
   bit          overtake_seen = 0;
   int          next_period = 0;
   int          model_frame_count = 0;
@@ -534,6 +535,10 @@ module sie_tb;
   bit dump_frames = 0;
   bit trace_slots = 0;
 
+  // The sign-off takes twelve runs at most, so the overwrite run can follow
+  // another run in the same simulation
+  bit overwrite_after = 0;
+
   task automatic check_exact(input sie_tb_snapshot snapshot);
     int mismatches, disagreements;
     logic [127:0] expected;
@@ -611,7 +616,11 @@ module sie_tb;
       @(negedge core_clk);
       if (!frame_ready) continue;
       received_frames++;
-      if (unchecked_frames) begin
+      if (overwrite_frames) begin
+        classify_frame(next_period);
+        next_period++;
+        model.trim(next_period);
+      end else if (unchecked_frames) begin
         $display("%0t: frame %0d taken without a value check", $time, next_period);
         next_period++;
         model.trim(model.periods);
@@ -1628,6 +1637,7 @@ module sie_tb;
   `include "sie_tb_align.svh"
   `include "sie_tb_probes.svh"
   `include "sie_tb_leave.svh"
+  `include "sie_tb_overwrite.svh"
 
   // ===========================================================================
   // Watchdog and dispatch
@@ -1649,12 +1659,13 @@ module sie_tb;
   initial begin
     void'($value$plusargs("test=%s", test_name));
     dump_frames = $test$plusargs("dump_frames");
+    overwrite_after = $test$plusargs("overwrite_after");
     trace_slots = $test$plusargs("trace_slots");
     $timeformat(-9, 1, " ns", 12);
     $display("sie_tb: test %s, S = %0d, core clock %0.3f ns", test_name, STREAMS,
              core_period_ns);
     #1;
-    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave"})) begin
+    if (!(test_name inside {"workload", "directed", "strobes", "rx_resets", "resets", "config", "stream", "align", "gaps", "lag", "probes", "leave", "overwrite"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1675,6 +1686,7 @@ module sie_tb;
     #1;
     if (test_name == "directed") begin
       run_directed();
+      if (overwrite_after) run_overwrite();
       finish_run();
     end
   end
@@ -1747,6 +1759,7 @@ module sie_tb;
     #1;
     if (test_name == "probes") begin
       run_probes();
+      if (overwrite_after) run_overwrite();
       finish_run();
     end
   end
@@ -1759,4 +1772,12 @@ module sie_tb;
     end
   end
 
+  initial begin
+    #1;
+    if (test_name == "overwrite") begin
+      run_overwrite();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/sie_tb_overwrite.svh b/tb/sie_tb_overwrite.svh
new file mode 100644
index 0000000..0498389
--- /dev/null
+++ b/tb/sie_tb_overwrite.svh
@@ -0,0 +1,216 @@
+// =============================================================================
+// sie_tb_overwrite.svh
+// OVERWRITE count against the solved frames
+// =============================================================================
+
+  // ===========================================================================
+  // Frame classification
+  // ===========================================================================
+
+  // Gain 1, shift 0 and mu 0, so that a coefficient is its accumulator
+  localparam int unsigned SIGNATURE_SCALE = 32'h0000_0001;
+
+  // Store content that each coefficient showed in the last frame, unknown
+  // before the first write, since the store has no reset
+  logic [15:0] shown_i [COEFS];
+  logic [15:0] shown_q [COEFS];
+  int          frame_counts [int];
+  int          frame_unsolved [int];
+
+  // A coefficient of a lane in the period's banks was read whole when it
+  // shows its own period's value. Any other value is counted: the store's
+  // previous content (not solved) or its accumulator after later updates
+  // (read late). A coefficient that shows its own value, which also equals
+  // one of those, cannot be decided and fails the run. A lane left out of
+  // the period must show what it showed before.
+  task automatic classify_frame(input int period);
+    sie_tb_snapshot snapshot;
+    sie_tb_states   item;
+    logic [31:0]    value;
+    logic [15:0]    got_i, got_q, own_i, own_q;
+    int             lane, stream, tx, index, waited;
+    int             missed, unsolved, undecided, foreign, rewritten, checked;
+    bit             alike, later;
+    string          example;
+
+    snapshot = model.snapshot_of(period);
+    waited = 0;
+    while (snapshot == null && waited < 40) begin
+      @(window_committed);
+      waited++;
+      snapshot = model.snapshot_of(period);
+    end
+    if (snapshot == null) begin
+      fail($sformatf("frame %0d arrived but the reference completed no such period", period));
+      return;
+    end
+    missed = 0;
+    unsolved = 0;
+    undecided = 0;
+    foreign = 0;
+    rewritten = 0;
+    checked = 0;
+    example = "";
+    for (int beat = 0; beat < BEATS; beat++) begin
+      lane = (beat >> 3) & 7;
+      stream = beat >> 6;
+      for (int j = 0; j < 4; j++) begin
+        tx = 8 * ((beat >> 1) & 3) + 4 * (beat & 1) + j;
+        index = coef_index(lane, stream, tx);
+        got_i = received[beat][32*j+16 +: 16];
+        got_q = received[beat][32*j +: 16];
+        if (snapshot.stale[lane]) begin
+          if ({got_i, got_q} !== {shown_i[index], shown_q[index]}) rewritten++;
+        end else begin
+          checked++;
+          own_i = snapshot.coef_i[index];
+          own_q = snapshot.coef_q[index];
+          alike = {own_i, own_q} === {shown_i[index], shown_q[index]};
+          later = 0;
+          foreach (model.states[position]) begin
+            item = model.states[position];
+            if (item.period <= period) continue;
+            if (item.first_set[index]) begin
+              if ({item.first_i[index], item.first_q[index]} === {own_i, own_q}) alike = 1;
+              if ({item.first_i[index], item.first_q[index]} === {got_i, got_q}) later = 1;
+            end
+            if (item.last_set[index]) begin
+              if ({item.last_i[index], item.last_q[index]} === {own_i, own_q}) alike = 1;
+              if ({item.last_i[index], item.last_q[index]} === {got_i, got_q}) later = 1;
+            end
+          end
+          if ({got_i, got_q} === {own_i, own_q}) begin
+            if (alike) undecided++;
+          end else begin
+            missed++;
+            if ({got_i, got_q} === {shown_i[index], shown_q[index]}) unsolved++;
+            else if (!later) begin
+              if (foreign == 0)
+                example = $sformatf("lane %0d stream %0d tx %0d shows %04h/%04h, own %04h/%04h",
+                                    lane, stream, tx, got_i, got_q, own_i, own_q);
+              foreign++;
+            end
+          end
+        end
+        shown_i[index] = got_i;
+        shown_q[index] = got_q;
+      end
+    end
+    frame_counts[period] = missed;
+    frame_unsolved[period] = unsolved;
+    $display("%0t: frame %0d: %0d of %0d coefficients not solved from their own period, %0d of them unchanged from the frame before, lanes %02h left out",
+             $time, period, missed, checked, unsolved, snapshot.stale);
+    if (undecided > 0)
+      fail($sformatf("frame %0d: %0d coefficients show their own value, which a stale value or a later accumulator also has",
+                     period, undecided));
+    if (foreign > 0)
+      fail($sformatf("frame %0d: %0d coefficients show no value that the store or their accumulator held, %s",
+                     period, foreign, example));
+    if (rewritten > 0)
+      fail($sformatf("frame %0d: %0d coefficients of lanes %02h left out of the period were rewritten",
+                     period, rewritten, snapshot.stale));
+
+    // A beat overtaken by the next period shows nothing of its own period,
+    // so a frame with one cannot be counted
+    note_status_event();
+    wait_status_due();
+    ahb_read(REG_STATUS, value);
+    if (value[16]) fail($sformatf("frame %0d: beats overtaken, the frame cannot be counted", period));
+    ahb_write(REG_STATUS, 32'h0001_0000);
+
+    // STALE is specified for lanes left out, not for an overrun
+    if (missed == 0) begin
+      ahb_read(REG_STALE, value);
+      if (value[7:0] !== snapshot.stale)
+        fail($sformatf("STALE reads %02h after frame %0d, expected %02h", value[7:0], period,
+                       snapshot.stale));
+    end
+  endtask
+
+
+  // ===========================================================================
+  // OVERWRITE at each period
+  // ===========================================================================
+
+  // The first updates of a period meet the accumulators of the period before
+  // in its first sweep. OVERWRITE is read in the middle of each final sweep,
+  // where no first update is on its way.
+  localparam int CHECK_POSITION = 10;
+
+  longint overwrite_at [int];
+
+  task automatic follow_checkpoints(input int last);
+    longint value;
+    for (int period = 0; period <= last; period++) begin
+      while (model.periods < period
+             || (model.periods == period && model.position_in_period() < CHECK_POSITION))
+        @(window_committed);
+      if (model.periods != period || model.position_in_period() != CHECK_POSITION)
+        fail($sformatf("bench missed the OVERWRITE read of period %0d", period));
+      read_counter(REG_OVERWRITE, value);
+      overwrite_at[period] = value;
+    end
+  endtask
+
+  // ===========================================================================
+  // overwrite: OVERWRITE rises over each period by the coefficients that the
+  // frame shows were not solved from their own period. With +overwrite_ns=P
+  // the core clock moves to P at the start of period 1, and the solver must
+  // fall so far behind that some coefficients of a period are never solved;
+  // without it the run stays at the bench period, inside the overrun point,
+  // where nothing may be overwritten.
+  // ===========================================================================
+
+  localparam int INSIDE_PERIODS = 4;
+  localparam int PAST_PERIODS   = 8;
+
+  task automatic run_overwrite();
+    real overrun_ns;
+    bit overrun;
+    bit skipped;
+    int last;
+    longint rise;
+    overrun = $value$plusargs("overwrite_ns=%f", overrun_ns);
+    last = overrun ? PAST_PERIODS - 1 : INSIDE_PERIODS - 1;
+    watchdog_us = $realtime / 1000.0 + (overrun ? 200.0 : 80.0);
+    power_on("traffic");
+    model.signature = 1;
+    model.case_scale = SIGNATURE_SCALE;
+    overwrite_frames = 1;
+    ready_mode = READY_ALWAYS;
+    foreach (shown_i[index]) begin
+      shown_i[index] = 'x;
+      shown_q[index] = 'x;
+    end
+    start_case();
+    fork
+      follow_checkpoints(last + 1);
+    join_none
+    if (overrun) begin
+      waiting_for = "period 1";
+      while (model.periods < 1) @(window_committed);
+      set_core_period(overrun_ns);
+    end
+    wait_frames(last + 1);
+    waiting_for = "the last OVERWRITE read";
+    while (!overwrite_at.exists(last + 1)) @(window_committed);
+    waiting_for = "";
+
+    skipped = 0;
+    for (int period = 0; period <= last; period++) begin
+      rise = overwrite_at[period + 1] - overwrite_at[period];
+      $display("period %0d: OVERWRITE rise %0d, frame count %0d", period, rise,
+               frame_counts[period]);
+      if (rise != frame_counts[period])
+        fail($sformatf("period %0d: OVERWRITE rose by %0d, the frame shows %0d not solved from their own period",
+                       period, rise, frame_counts[period]));
+      if (!overrun && frame_counts[period] != 0)
+        fail($sformatf("period %0d: %0d coefficients not solved at %0.3f ns, inside the overrun point",
+                       period, frame_counts[period], core_period_ns));
+      if (frame_unsolved[period] > 0) skipped = 1;
+    end
+    if (overwrite_at[0] != 0) fail($sformatf("OVERWRITE reads %0d in period 0", overwrite_at[0]));
+    if (overrun && !skipped)
+      fail($sformatf("no coefficient was left unchanged from one frame to the next at %0.3f ns",
+                     core_period_ns));
+  endtask
diff --git a/tb/sie_tb_pkg.sv b/tb/sie_tb_pkg.sv
index cc160a2..f1ca55d 100644
--- a/tb/sie_tb_pkg.sv
+++ b/tb/sie_tb_pkg.sv
@@ -137,6 +137,20 @@ package sie_tb_pkg;
     endfunction
   endclass
 
+  // ===========================================================================
+  // Accumulators of one period as a late solver read would find them
+  // ===========================================================================
+
+  class sie_tb_states;
+    shortint     first_i [COEFS];
+    shortint     first_q [COEFS];
+    shortint     last_i [COEFS];
+    shortint     last_q [COEFS];
+    bit          first_set [COEFS];
+    bit          last_set [COEFS];
+    int          period;
+  endclass
+
   // ===========================================================================
   // Reference
   // ===========================================================================
@@ -172,6 +186,13 @@ package sie_tb_pkg;
     shortint old_q [32];
   } solve_entry_t;
 
+  // Signature stimulus: each window of a final sweep carries one sample per
+  // antenna, so that every coefficient of that antenna has the magnitude of
+  // the sample. The magnitude steps by SIGNATURE_STEP from one period to the
+  // next, and windows of the other sweeps carry zeros.
+  localparam int SIGNATURE_STEP   = 1024;
+  localparam int SIGNATURE_LEVELS = 28;
+
   // Edges of the dump of a kept window, counted from its first update
   localparam int DUMP_START_EDGES = 53;
   localparam int STREAM_EDGES     = 64;
@@ -191,6 +212,7 @@ package sie_tb_pkg;
     int unsigned  noise_mask;
     int           case_frames;
     int           case_windows;
+    bit           signature;
     int           scenario;
     coupling_t    couplings [$];
     override_t    overrides [$];
@@ -247,6 +269,11 @@ package sie_tb_pkg;
     sie_tb_snapshot history [$];
     int           errors;
 
+    // -------------------------------------------------------------------------
+    // Accumulator states of the signature stimulus
+    // -------------------------------------------------------------------------
+    sie_tb_states states [$];
+
     // -------------------------------------------------------------------------
     // Streams solved at a keep that a receive reset can still take back
     // -------------------------------------------------------------------------
@@ -264,6 +291,7 @@ package sie_tb_pkg;
       case_frames = 0;
       case_windows = 0;
       scenario = 0;
+      signature = 0;
       chips_seed = 0;
       core_ctrl = CTRL_RESET;
       core_period = PERIOD_RESET;
@@ -368,6 +396,29 @@ package sie_tb_pkg;
       return int'(mix32(key) % (2 * noise + 1)) - noise;
     endfunction
 
+    // Magnitude of the signature sample of a period
+    function int signature_level(longint period, int lane, int antenna);
+      return int'(period % SIGNATURE_LEVELS + 1) * SIGNATURE_STEP + 16 * (4 * lane + antenna);
+    endfunction
+
+    // The stimulus runs in one slot from a cold restart, so slot window w,
+    // from 1, is window w - 1 of the schedule
+    function void signature_sample(int lane, int antenna, longint sample,
+                                   output shortint value_i, output shortint value_q);
+      longint index;
+      int period_windows, level;
+      value_i = 0;
+      value_q = 0;
+      if (sample < 256) return;
+      if (sample % 256 != 37 + 8 * antenna + lane) return;
+      period_windows = GROUPS * period_sweeps(case_period);
+      index = sample / 256 - 1;
+      if (index % period_windows < period_windows - GROUPS) return;
+      level = signature_level(index / period_windows, lane, antenna);
+      value_i = shortint'(lane % 2 ? -level : level);
+      value_q = -value_i;
+    endfunction
+
     function void sample_of(int lane, int antenna, longint sample, output shortint value_i,
                             output shortint value_q);
       int sum_i, sum_q, delayed, signed_chip, index;
@@ -377,6 +428,10 @@ package sie_tb_pkg;
         value_q = 0;
         return;
       end
+      if (signature) begin
+        signature_sample(lane, antenna, sample, value_i, value_q);
+        return;
+      end
       sum_i = noise_of(lane, antenna, 1, sample);
       sum_q = noise_of(lane, antenna, 0, sample);
       foreach (lane_couplings[lane][antenna][position]) begin
@@ -502,6 +557,7 @@ package sie_tb_pkg;
       slot_open = 0;
       history.delete();
       solves.delete();
+      states.delete();
       dump_edge = 0;
     endfunction
 
@@ -514,6 +570,44 @@ package sie_tb_pkg;
       return sweep * GROUPS + group;
     endfunction
 
+    function sie_tb_states states_of(int period);
+      sie_tb_states item;
+      foreach (states[index])
+        if (states[index].period == period) return states[index];
+      item = new();
+      item.period = period;
+      states.push_back(item);
+      return item;
+    endfunction
+
+    // Scaled accumulators after the updates of a group, kept in signature runs
+    function void note_states(int kept_group, bit first, bit last);
+      sie_tb_states item;
+      int stream, index;
+      if (!signature || !(first || last)) return;
+      item = states_of(periods);
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (!taking[lane]) continue;
+        for (int slot = 0; slot < STREAMS; slot++) begin
+          stream = kept_group * STREAMS + slot;
+          if (stream > 31) break;
+          for (int tx = 0; tx < 32; tx++) begin
+            index = coef_index(lane, stream, tx);
+            if (first) begin
+              item.first_i[index] = shortint'(scale_value(acc_i[index], core_scale));
+              item.first_q[index] = shortint'(scale_value(acc_q[index], core_scale));
+              item.first_set[index] = 1;
+            end
+            if (last) begin
+              item.last_i[index] = shortint'(scale_value(acc_i[index], core_scale));
+              item.last_q[index] = shortint'(scale_value(acc_q[index], core_scale));
+              item.last_set[index] = 1;
+            end
+          end
+        end
+      end
+    endfunction
+
     // A lane that leaves the live state drops out of the period in progress
     function void lane_leaves(int lane);
       taking[lane] = 0;
@@ -599,6 +693,7 @@ package sie_tb_pkg;
           end
         end
       end
+      note_states(group, first, last);
       if (last) solve_group(group);
       kept++;
       group++;
@@ -671,6 +766,7 @@ package sie_tb_pkg;
     // Drop snapshots that no later frame can show
     function void trim(int oldest);
       while (history.size() > 0 && history[0].period < oldest) void'(history.pop_front());
+      while (states.size() > 0 && states[0].period < oldest) void'(states.pop_front());
     endfunction
 
     // Live coefficients, including groups solved since the last period
