diff --git a/tb/rtg_tb_runs.svh b/tb/rtg_tb_runs.svh
index 9da80fb..79086a0 100644
--- a/tb/rtg_tb_runs.svh
+++ b/tb/rtg_tb_runs.svh
@@ -37,6 +37,37 @@
     return 1'b0;
   endfunction
 
+  // STATUS bit 2 in a cycle, from the dac_sync edges and core resets listed so far. An edge
+  // with the pin 1 in cycle n sets it in cycle n + 2, and only an edge from core cycle 1 on
+  // counts.
+  function automatic bit dac_synced_at(int cycle);
+    int released = -1000;
+    bit synced = 1'b0;
+    for (int i = 0; i < reset_domain.size(); i++)
+      if (reset_domain[i] == 0 && reset_low[i] <= cycle && reset_high[i] > released) released = reset_high[i];
+    for (int i = 0; i < sync_cycle.size(); i++)
+      if (sync_cycle[i] > released + 2 && sync_cycle[i] + 2 <= cycle) synced = 1'b1;
+    return synced;
+  endfunction
+
+  // Queue a STATUS read with the link bits given and bit 2 as the edges leave it. A window
+  // across a change of bit 2 is cut to end 120 cycles before it, or else starts at it,
+  // because the read can execute up to a microsecond after its byte 7.
+  function automatic void status_read(int earliest, int latest, bit [1:0] links, string label);
+    bit synced = dac_synced_at(earliest);
+    for (int cycle = earliest + 1; cycle <= latest + 120; cycle++) begin
+      if (dac_synced_at(cycle) == synced) continue;
+      if (cycle - 120 >= earliest + 100) begin
+        latest = cycle - 120;
+      end else begin
+        earliest = cycle;
+        synced = !synced;
+      end
+      break;
+    end
+    extra_read(earliest, latest, 16'h0001, {29'b0, synced, links}, 1, 0, label);
+  endfunction
+
   function automatic real cycle_time(int cycle);
     return abs_zero_time + cycle * core_period;
   endfunction
@@ -164,11 +195,10 @@
   task automatic probe_link_reset(input int domain, input int low, input int high);
     bit [31:0] expected = domain == 1 ? 32'h2 : 32'h1;
     if (high - low >= 120 && !resets_near(low - 300, high, domain == 1 ? 2 : 1) && !resets_near(low - 300, high, 0))
-      extra_read(low + 40, high - 40, 16'h0001, expected, 1, 0,
-                 $sformatf("STATUS while rst_%s_n is held", pick(domain == 1, "echo", "cal")));
+      status_read(low + 40, high - 40, expected[1:0],
+                  $sformatf("STATUS while rst_%s_n is held", pick(domain == 1, "echo", "cal")));
     if (!resets_near(high + 1, high + 1600))
-      extra_read(high + 150, high + 1500, 16'h0001, 32'h3, 1, 0,
-                 $sformatf("STATUS after rst_%s_n", pick(domain == 1, "echo", "cal")));
+      status_read(high + 150, high + 1500, 2'b11, $sformatf("STATUS after rst_%s_n", pick(domain == 1, "echo", "cal")));
   endtask
 
   int slip_cycles = 0;
@@ -198,7 +228,11 @@
       int quiet_end = case_length - 300;
       for (int i = 0; i < reset_domain.size(); i++)
         if (reset_low[i] - 200 < quiet_end) quiet_end = reset_low[i] - 200;
-      if (quiet_end > 600) extra_read(300, quiet_end, 16'h0001, 32'h3, 1, 0, "STATUS with every link up");
+      if (quiet_end > 600) status_read(300, quiet_end, 2'b11, "STATUS with every link up");
+      if (sync_cycle.size() > 0 && sync_cycle[0] + 450 < case_length - 300 &&
+          !resets_near(sync_cycle[0], case_length, 0) && !resets_near(sync_cycle[0], case_length, 1) &&
+          !resets_near(sync_cycle[0], case_length, 2))
+        status_read(sync_cycle[0] + 150, case_length - 300, 2'b11, "STATUS after the case's first dac_sync edge");
       extra_read(300, case_length - 300, 16'h0000, ID_VALUE, 1, 0, "ID");
       extra_read(300, case_length - 300, 16'h0020, 32'h0, 1, 0, "unused address 0x0020");
       extra_read(300, case_length - 300, 16'h2000, 32'h0, 1, 0, "unused address 0x2000");
@@ -519,6 +553,74 @@
                     length, seen, runs, first_seen, last_seen));
   endtask
 
+  // Core reset of 20 cycles, listed with the case's resets so that bit 2 is predicted
+  task automatic sync_core_reset(input string label);
+    int low = abs_cycle + 10;
+    reset_domain.push_back(0);
+    reset_low.push_back(low);
+    reset_high.push_back(low + 20);
+    wait_until(low + 320);
+    reg_expect_now(16'h0001, {29'b0, dac_synced_at(abs_cycle), 2'b11}, label);
+  endtask
+
+  // A dac_sync edge with the pin 1 in cycle start + offset, against a STATUS read whose
+  // byte 7 arrives in cycles 1 to 5 of the microsecond from cycle start. The read waits
+  // for the access window and executes in cycle start + 16, so it returns bit 2 of cycle
+  // start + 17.
+  task automatic sync_edge_trial(input int offset, input string label);
+    int start = abs_cycle + (100 - micro) + 200;
+    real edge7 = ring_edge_after(cycle_time(start + 1));
+    int arrival = cycle_at(edge7);
+    bit [31:0] expected;
+    bit granted;
+    int request;
+    sync_cycle.push_back(start + offset);
+    expected = {29'b0, dac_synced_at(start + 17), 2'b11};
+    note($sformatf("%s: dac_sync edge in cycle %0d, STATUS read arriving in cycle %0d (u %0d)", label,
+                   start + offset, arrival, arrival - start));
+
+    // Hold the ring for the read alone
+    #(edge7 - 28.0 * RING_PERIOD - $realtime);
+    ring_claim(edge7 + 10.0 * RING_PERIOD, label, granted);
+    if (!granted) return;
+    ring_send_at(edge7, 1'b0, 16'h0001, expected, 1, label, request);
+    ring_release();
+    if (request < 0) return;
+    ring_wait(request);
+    check(ring_request_done[request] && ring_request_accepted[request] && ring_request_read[request] == expected,
+          $sformatf("%s: STATUS 0x%08x, expected 0x%08x", label, ring_request_read[request], expected));
+  endtask
+
+  // STATUS bit 2 against the cycle of each first dac_sync edge after a core reset
+  task automatic epilogue_sync_status();
+    int edge_at;
+    note("after the case: STATUS bit 2 and dac_sync");
+    reg_expect_now(16'h0001, 32'h3, "STATUS before the first dac_sync edge");
+
+    // First edge one cycle too late for the read
+    sync_edge_trial(16, "read executed in the cycle of the first edge's 1 on dac_sync");
+    wait_until(abs_cycle + 150);
+    reg_expect_now(16'h0001, 32'h7, "STATUS after the first dac_sync edge");
+
+    // Later edge in the same place
+    sync_edge_trial(16, "read executed in the cycle of a later edge's 1 on dac_sync");
+    wait_until(abs_cycle + 150);
+    reg_expect_now(16'h0001, 32'h7, "STATUS after a later dac_sync edge");
+
+    // First edge after a core reset, just in time for the read
+    sync_core_reset("STATUS after a core reset");
+    sync_edge_trial(15, "read executed in the cycle after the first edge's 1 on dac_sync");
+    wait_until(abs_cycle + 150);
+    reg_expect_now(16'h0001, 32'h7, "STATUS after the first dac_sync edge since the core reset");
+
+    // Core reset again, then an edge well ahead of the read
+    sync_core_reset("STATUS after a second core reset");
+    edge_at = abs_cycle + 20;
+    sync_cycle.push_back(edge_at);
+    wait_until(edge_at + 150);
+    reg_expect_now(16'h0001, 32'h7, "STATUS after the next dac_sync edge");
+  endtask
+
   task automatic run_epilogue();
     ring_passing_enable = 1'b1;
     case (test_name)
@@ -526,6 +628,7 @@
       "loopback": epilogue_hold_between_pulses();
       "loop_toggle": epilogue_loop_disabled();
       "ppm_fast", "ppm_slow": epilogue_trailing_replay();
+      "gate_zero": epilogue_sync_status();
       default: ;
     endcase
   endtask
