--- a/model/rtg_model.py
+++ b/model/rtg_model.py
@@ -560,9 +560,9 @@
 
             # output registers
             model.u_history.append(model.u)
-            if len(model.u_history) > 15:
+            if len(model.u_history) > 14:
                 model.u_history.pop(0)
-            if model.cycle >= 14 and model.u_history[0] == 0:
+            if model.cycle >= 13 and model.u_history[0] == 0:
                 self.frame[cycle] = 1
             self.dac[cycle] = pack_dac(model.outputs.pop(model.cycle, (0,) * 6))
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -113,7 +113,7 @@
     print("checking dac_frame with a dac_sync edge")
     run = run_scenario(500, [], [], syncs=[250])
     frames = [cycle for cycle in range(500) if run.frame[cycle]]
-    assert frames == [14, 114, 214, 266, 366, 466]
+    assert frames == [13, 113, 213, 265, 365, 465]
     assert rtg.microsecond_starts(500, [250], []) == [0, 100, 200, 252, 352, 452]
 
 
