diff --git a/tb/rtg_tb_case.svh b/tb/rtg_tb_case.svh
index 1755fd7..ec869cc 100644
--- a/tb/rtg_tb_case.svh
+++ b/tb/rtg_tb_case.svh
@@ -26,8 +26,9 @@
   int        pulse_edge [$];
   bit [23:0] sample_data [$];
 
-  // dac_sync edges and resets
+  // dac_sync edges, each with the number of cycles that the pin stays 1, and resets
   int sync_cycle [$];
+  int sync_length [$];
   int reset_domain [$];
   int reset_low [$];
   int reset_high [$];
@@ -165,7 +166,7 @@
     for (int i = 0; i < case_count[3]; i++) sample_data.push_back(words[i][23:0]);
 
     ok &= case_read("sync.hex", case_count[4], words);
-    for (int i = 0; i < case_count[4]; i++) sync_cycle.push_back(int'(words[i][31:0]));
+    for (int i = 0; i < case_count[4]; i++) sync_add(int'(words[i][31:0]));
     ok &= case_read("resets.hex", case_count[5], words);
     for (int i = 0; i < case_count[5]; i++) begin
       reset_domain.push_back(int'(words[i][71:64]));
@@ -252,8 +253,18 @@
     end
   endfunction
 
+  // List a rising edge of dac_sync, which must come after the pin has fallen from the one before
+  function automatic void sync_add(int cycle, int length = 4);
+    int last = sync_cycle.size() - 1;
+    if (last >= 0 && cycle <= sync_cycle[last] + sync_length[last])
+      check(1'b0, $sformatf("dac_sync edge in cycle %0d comes after the pin has fallen from the edge in cycle %0d",
+                            cycle, sync_cycle[last]));
+    sync_cycle.push_back(cycle);
+    sync_length.push_back(length);
+  endfunction
+
   function automatic bit case_sync_level(int cycle);
     for (int i = 0; i < sync_cycle.size(); i++)
-      if (cycle >= sync_cycle[i] && cycle <= sync_cycle[i] + 3) return 1'b1;
+      if (cycle >= sync_cycle[i] && cycle < sync_cycle[i] + sync_length[i]) return 1'b1;
     return 1'b0;
   endfunction
diff --git a/tb/rtg_tb_runs.svh b/tb/rtg_tb_runs.svh
index 79086a0..4f0d419 100644
--- a/tb/rtg_tb_runs.svh
+++ b/tb/rtg_tb_runs.svh
@@ -37,35 +37,75 @@
     return 1'b0;
   endfunction
 
+  // Cycle in which the last core reset that started by a cycle was released, or a large
+  // negative number
+  function automatic int core_released_by(int cycle);
+    int released = -1000;
+    for (int i = 0; i < reset_domain.size(); i++)
+      if (reset_domain[i] == 0 && reset_low[i] <= cycle && reset_high[i] > released) released = reset_high[i];
+    return released;
+  endfunction
+
   // STATUS bit 2 in a cycle, from the dac_sync edges and core resets listed so far. An edge
   // with the pin 1 in cycle n sets it in cycle n + 2, and only an edge from core cycle 1 on
   // counts.
   function automatic bit dac_synced_at(int cycle);
-    int released = -1000;
+    int released = core_released_by(cycle);
     bit synced = 1'b0;
-    for (int i = 0; i < reset_domain.size(); i++)
-      if (reset_domain[i] == 0 && reset_low[i] <= cycle && reset_high[i] > released) released = reset_high[i];
     for (int i = 0; i < sync_cycle.size(); i++)
       if (sync_cycle[i] > released + 2 && sync_cycle[i] + 2 <= cycle) synced = 1'b1;
     return synced;
   endfunction
 
-  // Queue a STATUS read with the link bits given and bit 2 as the edges leave it. A window
-  // across a change of bit 2 is cut to end 120 cycles before it, or else starts at it,
-  // because the read can execute up to a microsecond after its byte 7.
+  // STATUS bit 3 in a cycle. u(n + 1) is 99 exactly when an edge comes a whole number of
+  // microseconds after the counted edge before it, so every later edge since the reset at
+  // any other distance is a slip, and the first slip sets the bit in cycle n + 2.
+  function automatic bit dac_slip_at(int cycle);
+    int released = core_released_by(cycle);
+    for (int i = 0; i < sync_cycle.size(); i++) begin
+      int previous = -1;
+      if (sync_cycle[i] <= released + 2 || sync_cycle[i] + 2 > cycle) continue;
+      for (int j = 0; j < sync_cycle.size(); j++)
+        if (sync_cycle[j] > released + 2 && sync_cycle[j] < sync_cycle[i] && sync_cycle[j] > previous)
+          previous = sync_cycle[j];
+      if (previous >= 0 && (sync_cycle[i] - previous) % 100 != 0) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // STATUS bits 3 and 2 in a cycle
+  function automatic bit [1:0] sync_status_at(int cycle);
+    return {dac_slip_at(cycle), dac_synced_at(cycle)};
+  endfunction
+
+  // u in a cycle, from the core resets and counted dac_sync edges listed so far, or -1
+  // while the core is held
+  function automatic int micro_at(int cycle);
+    int released = core_released_by(cycle);
+    int restart = released + 2 > 0 ? released + 2 : 0;
+    if (cycle < restart) return -1;
+    for (int i = 0; i < sync_cycle.size(); i++)
+      if (sync_cycle[i] > released + 2 && sync_cycle[i] + 2 <= cycle && sync_cycle[i] + 2 > restart)
+        restart = sync_cycle[i] + 2;
+    return (cycle - restart) % 100;
+  endfunction
+
+  // Queue a STATUS read with the link bits given and bits 2 and 3 as the edges leave them. A
+  // window across a change of either bit is cut to end 120 cycles before it, or else starts
+  // at it, because the read can execute up to a microsecond after its byte 7.
   function automatic void status_read(int earliest, int latest, bit [1:0] links, string label);
-    bit synced = dac_synced_at(earliest);
+    bit [1:0] sync_bits = sync_status_at(earliest);
     for (int cycle = earliest + 1; cycle <= latest + 120; cycle++) begin
-      if (dac_synced_at(cycle) == synced) continue;
+      if (sync_status_at(cycle) == sync_bits) continue;
       if (cycle - 120 >= earliest + 100) begin
         latest = cycle - 120;
       end else begin
         earliest = cycle;
-        synced = !synced;
+        sync_bits = sync_status_at(cycle);
       end
       break;
     end
-    extra_read(earliest, latest, 16'h0001, {29'b0, synced, links}, 1, 0, label);
+    extra_read(earliest, latest, 16'h0001, {28'b0, sync_bits, links}, 1, 0, label);
   endfunction
 
   function automatic real cycle_time(int cycle);
@@ -560,7 +600,7 @@
     reset_low.push_back(low);
     reset_high.push_back(low + 20);
     wait_until(low + 320);
-    reg_expect_now(16'h0001, {29'b0, dac_synced_at(abs_cycle), 2'b11}, label);
+    reg_expect_now(16'h0001, {28'b0, sync_status_at(abs_cycle), 2'b11}, label);
   endtask
 
   // A dac_sync edge with the pin 1 in cycle start + offset, against a STATUS read whose
@@ -574,8 +614,8 @@
     bit [31:0] expected;
     bit granted;
     int request;
-    sync_cycle.push_back(start + offset);
-    expected = {29'b0, dac_synced_at(start + 17), 2'b11};
+    sync_add(start + offset);
+    expected = {28'b0, sync_status_at(start + 17), 2'b11};
     note($sformatf("%s: dac_sync edge in cycle %0d, STATUS read arriving in cycle %0d (u %0d)", label,
                    start + offset, arrival, arrival - start));
 
@@ -591,7 +631,7 @@
           $sformatf("%s: STATUS 0x%08x, expected 0x%08x", label, ring_request_read[request], expected));
   endtask
 
-  // STATUS bit 2 against the cycle of each first dac_sync edge after a core reset
+  // STATUS bits 2 and 3 against the cycle of each first dac_sync edge after a core reset
   task automatic epilogue_sync_status();
     int edge_at;
     note("after the case: STATUS bit 2 and dac_sync");
@@ -602,10 +642,11 @@
     wait_until(abs_cycle + 150);
     reg_expect_now(16'h0001, 32'h7, "STATUS after the first dac_sync edge");
 
-    // Later edge in the same place
+    // Later edge in the same place. It comes 18 cycles into a microsecond, so it is a slip,
+    // which shows from the cycle after the one that the trial's read returns.
     sync_edge_trial(16, "read executed in the cycle of a later edge's 1 on dac_sync");
     wait_until(abs_cycle + 150);
-    reg_expect_now(16'h0001, 32'h7, "STATUS after a later dac_sync edge");
+    reg_expect_now(16'h0001, 32'hf, "STATUS after a later dac_sync edge");
 
     // First edge after a core reset, just in time for the read
     sync_core_reset("STATUS after a core reset");
@@ -616,11 +657,176 @@
     // Core reset again, then an edge well ahead of the read
     sync_core_reset("STATUS after a second core reset");
     edge_at = abs_cycle + 20;
-    sync_cycle.push_back(edge_at);
+    sync_add(edge_at);
     wait_until(edge_at + 150);
     reg_expect_now(16'h0001, 32'h7, "STATUS after the next dac_sync edge");
   endtask
 
+  // Planned STATUS reads, in cycle order
+  int        slip_read_start [$];
+  bit [31:0] slip_read_expected [$];
+  string     slip_read_label [$];
+
+  // Hold the bench's prediction of u against its count from the pins
+  bit micro_watch = 1'b0;
+  int micro_watched = 0;
+  int micro_mismatches = 0;
+
+  always @(negedge clk_core) begin
+    if (micro_watch && core_cycle >= 0) begin
+      micro_watched++;
+      if (micro_at(abs_cycle) != micro) begin
+        micro_mismatches++;
+        if (micro_mismatches <= 5)
+          check_quiet(1'b0, $sformatf("u predicted from the listed edges and resets is %0d, counted from the pins %0d",
+                                      micro_at(abs_cycle), micro));
+      end
+    end
+  end
+
+  // Core reset of 20 cycles, returning the cycle in which u restarts after it
+  function automatic int slip_core_reset(int low);
+    reset_domain.push_back(0);
+    reset_low.push_back(low);
+    reset_high.push_back(low + 20);
+    note($sformatf("core reset planned for cycles %0d to %0d", low, low + 20));
+    return low + 22;
+  endfunction
+
+  function automatic void slip_edge(int cycle, int length);
+    sync_add(cycle, length);
+    note($sformatf("dac_sync edge planned for cycle %0d, 1 for %0d cycles", cycle, length));
+  endfunction
+
+  // Plan a STATUS read whose byte 7 arrives in cycles 1 to 4 of the microsecond from cycle
+  // start. It waits for the access window and executes in cycle start + 16, so it returns
+  // bits 2 and 3 of cycle start + 17.
+  function automatic void slip_plan_read(int start, bit [31:0] expected, string label);
+    slip_read_start.push_back(start);
+    slip_read_expected.push_back(expected);
+    slip_read_label.push_back($sformatf("%s, read executed in cycle %0d", label, start + 16));
+  endfunction
+
+  // Send the planned reads with the ring held for them alone, then check every reply
+  task automatic slip_send_reads(input string label);
+    int requests [$];
+    bit granted;
+    ring_claim(cycle_time(slip_read_start[slip_read_start.size() - 1] + 100), label, granted);
+    for (int i = 0; granted && i < slip_read_start.size(); i++) begin
+      int start = slip_read_start[i];
+      real edge7 = ring_edge_after(cycle_time(start + 1));
+      int request;
+
+      // Check the plan against the prediction
+      check_quiet(micro_at(start) == 0 && micro_at(start + 16) == 16 && cycle_at(edge7) - start >= 1 &&
+                  cycle_at(edge7) - start <= 4 && !resets_near(start - 300, start + 20, 0),
+                  $sformatf("%s: u is 0 in cycle %0d and 16 in cycle %0d (%0d and %0d), byte 7 arrives at u %0d, no core reset near",
+                            slip_read_label[i], start, start + 16, micro_at(start), micro_at(start + 16),
+                            cycle_at(edge7) - start));
+      check_quiet(sync_status_at(start + 17) == slip_read_expected[i][3:2],
+                  $sformatf("%s: the listed edges give bits 3 and 2 of %b in cycle %0d", slip_read_label[i],
+                            sync_status_at(start + 17), start + 17));
+
+      ring_send_at(edge7, 1'b0, 16'h0001, slip_read_expected[i], 1, slip_read_label[i], request);
+      requests.push_back(request);
+    end
+    if (granted) ring_release();
+
+    for (int i = 0; i < requests.size(); i++) begin
+      int request = requests[i];
+      if (request < 0) continue;
+      ring_wait(request);
+      check(ring_request_done[request] && ring_request_accepted[request] &&
+            ring_request_read[request] == slip_read_expected[i],
+            $sformatf("%s: STATUS 0x%08x, expected 0x%08x", slip_read_label[i], ring_request_read[request],
+                      slip_read_expected[i]));
+    end
+    slip_read_start.delete();
+    slip_read_expected.delete();
+    slip_read_label.delete();
+  endtask
+
+  // Edges a whole number of microseconds apart, a slip 150 cycles after the edge before it,
+  // and dac_sync held high with bit 3 at 0 and at 1
+  task automatic slip_sequence_microseconds();
+    int restart = slip_core_reset(abs_cycle + 40);
+    int first = restart + 415;
+    int second = first + 700;
+    int third = second + 100;
+    int fourth = third + 200;
+    int slip = fourth + 150;
+    note("STATUS bit 3 with edges a whole number of microseconds apart, then a slip 150 cycles on");
+
+    // First edge, read in the cycle after its 1, held high for six microseconds
+    slip_edge(first, 600);
+    slip_plan_read(restart + 300, 32'h3, "STATUS after a core reset, before any dac_sync edge");
+    slip_plan_read(restart + 400, 32'h7, "first edge after the core reset, read in the cycle after its 1 on dac_sync");
+    for (int k = 1; k <= 5; k += 2)
+      slip_plan_read(first + 2 + 100 * k, 32'h7, $sformatf("dac_sync held high since the first edge, %0d cycles on", 100 * k + 18));
+
+    // Edges 700, 100 and 200 cycles after the one before
+    slip_edge(second, 4);
+    slip_edge(third, 4);
+    slip_edge(fourth, 4);
+    slip_plan_read(second + 2, 32'h7, "edge 700 cycles after the one before, in the microsecond that it starts");
+    slip_plan_read(third + 2, 32'h7, "edge 100 cycles after the one before, in the microsecond that it starts");
+    slip_plan_read(third + 102, 32'h7, "edge 100 cycles after the one before, a microsecond later");
+    slip_plan_read(fourth + 2, 32'h7, "edge 200 cycles after the one before, in the microsecond that it starts");
+
+    // Slip, bracketed by the last window read before it and the first after it
+    slip_edge(slip, 400);
+    slip_plan_read(fourth + 102, 32'h7, "last window read before an edge 150 cycles after the one before");
+    slip_plan_read(slip + 2, 32'hf, "edge 150 cycles after the one before, in the microsecond that it starts");
+    for (int k = 1; k <= 3; k += 2)
+      slip_plan_read(slip + 2 + 100 * k, 32'hf, $sformatf("dac_sync held high since the slip, %0d cycles on", 100 * k + 18));
+
+    slip_send_reads("reads around edges a whole number of microseconds apart");
+    wait_until(slip + 420);
+  endtask
+
+  // Core reset after a slip, a first edge, a second 100 cycles later and a slip after that.
+  // A spacing of 18 modulo 100 puts the slip's read in the cycle of its 1 on dac_sync, and
+  // one of 17 in the cycle after it.
+  task automatic slip_sequence_exact(input int spacing);
+    int restart = slip_core_reset(abs_cycle + 40);
+    int first = restart + 415;
+    int middle = first + 100;
+    int slip = middle + spacing;
+    int executed = middle + 18 + 100 * (spacing / 100);
+    bit [31:0] expected = executed > slip ? 32'hf : 32'h7;
+    note($sformatf("STATUS bit 3 with a slip %0d cycles after the edge before it", spacing));
+    check_quiet(executed - slip == 0 || executed - slip == 1,
+                $sformatf("a slip %0d cycles after the edge before it can be read in the cycle of its 1 or the next", spacing));
+
+    slip_edge(first, 4);
+    slip_edge(middle, 4);
+    slip_edge(slip, 4);
+    slip_plan_read(restart + 300, 32'h3, "STATUS after a core reset that followed a slip");
+    slip_plan_read(restart + 400, 32'h7, "first edge after a core reset that followed a slip, read in the cycle after its 1 on dac_sync");
+    slip_plan_read(executed - 16, expected,
+                   $sformatf("edge %0d cycles after one 100 cycles after the first, a slip, read in the cycle %s its 1 on dac_sync",
+                             spacing, pick(executed > slip, "after", "of")));
+    slip_plan_read(slip + 102, 32'hf, $sformatf("a microsecond after the slip %0d cycles after the edge before it", spacing));
+
+    slip_send_reads($sformatf("reads around a slip %0d cycles after the edge before it", spacing));
+    wait_until(slip + 100);
+  endtask
+
+  // STATUS bit 3 at the cycles where dac_sync edges set it or would set it
+  task automatic epilogue_sync_slip();
+    note("after the case: STATUS bit 3 and dac_sync slips");
+    micro_watch = 1'b1;
+    slip_sequence_microseconds();
+    slip_sequence_exact(18);
+    slip_sequence_exact(17);
+    slip_sequence_exact(118);
+    slip_sequence_exact(117);
+    micro_watch = 1'b0;
+    check(micro_watched > 0 && micro_mismatches == 0,
+          $sformatf("u predicted from the listed edges and resets matched the count from the pins in %0d cycles (%0d mismatches)",
+                    micro_watched, micro_mismatches));
+  endtask
+
   task automatic run_epilogue();
     ring_passing_enable = 1'b1;
     case (test_name)
@@ -628,7 +834,10 @@
       "loopback": epilogue_hold_between_pulses();
       "loop_toggle": epilogue_loop_disabled();
       "ppm_fast", "ppm_slow": epilogue_trailing_replay();
-      "gate_zero": epilogue_sync_status();
+      "gate_zero": begin
+        epilogue_sync_status();
+        epilogue_sync_slip();
+      end
       default: ;
     endcase
   endtask
