--- a/tb/rtg_tb_case.svh
+++ b/tb/rtg_tb_case.svh
@@ -77,6 +77,15 @@
     return 1'b1;
   endfunction
 
+  // Find the cases beside the bench's own sources, so that a patched copy reads its own
+  function automatic string case_root();
+    string file = `__FILE__;
+    string tail = "tb/rtg_tb_case.svh";
+    if (file.len() >= tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail)
+      return {file.substr(0, file.len() - tail.len() - 1), "tests/cases"};
+    return "tests/cases";
+  endfunction
+
   function automatic void case_load();
     bit [127:0] words [$];
     bit ok = 1'b1;
@@ -89,7 +98,7 @@
     bit [15:0] reads_address [$];
     bit [31:0] reads_data [$];
 
-    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
+    if (!$value$plusargs("cases=%s", case_dir)) case_dir = case_root();
     case_dir = {case_dir, "/", test_name};
     if (!case_read("header.hex", -1, words)) return;
     if (words.size() < 16 || words[0][31:0] != CASE_FORMAT) begin
--- a/tb/rtg_tb_dac.svh
+++ b/tb/rtg_tb_dac.svh
@@ -112,12 +112,12 @@
           check_quiet(1'b0, $sformatf("unknown bits on dac_data or dac_frame (frame %b)", dac_frame));
       end
 
-      // Frame marker, 14 cycles after u was 0
-      if (dac_frame !== (core_cycle >= 14 && micro_history[(core_cycle - 14) % 128] == 0)) begin
+      // Frame marker, 13 cycles after u was 0
+      if (dac_frame !== (core_cycle >= 13 && micro_history[(core_cycle - 13) % 128] == 0)) begin
         dac_frame_errors++;
         if (dac_frame_errors <= 5)
-          check_quiet(1'b0, $sformatf("dac_frame is %b in core cycle %0d, u 14 cycles earlier was %0d", dac_frame,
-                                      core_cycle, core_cycle >= 14 ? micro_history[(core_cycle - 14) % 128] : -1));
+          check_quiet(1'b0, $sformatf("dac_frame is %b in core cycle %0d, u 13 cycles earlier was %0d", dac_frame,
+                                      core_cycle, core_cycle >= 13 ? micro_history[(core_cycle - 13) % 128] : -1));
       end
     end else if (rst_core_n === 1'b0 && (dac_data !== '0 || dac_frame !== 1'b0)) begin
       dac_reset_errors++;
@@ -139,7 +139,7 @@
     check(total_matched == total_compared,
           $sformatf("dac_data matched the model in %0d of %0d window cycles", total_matched, total_compared));
     check(dac_frame_errors == 0,
-          $sformatf("dac_frame marked u = 0 with a 14-cycle delay in every core cycle (%0d errors)", dac_frame_errors));
+          $sformatf("dac_frame marked u = 0 with a 13-cycle delay in every core cycle (%0d errors)", dac_frame_errors));
     check(dac_reset_errors == 0,
           $sformatf("dac_data and dac_frame were 0 throughout every core reset (%0d errors)", dac_reset_errors));
     check(dac_unknown_errors == 0,
