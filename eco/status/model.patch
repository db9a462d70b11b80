diff --git a/model/rtg_model.py b/model/rtg_model.py
index a7979ed..cbd1cd5 100644
--- a/model/rtg_model.py
+++ b/model/rtg_model.py
@@ -283,6 +283,8 @@ class RtgModel:
         self.capture_id = 0
         self.write_now = None
         self.started_now = {}
+        self.dac_synced = False
+        self.sync_found = False
 
     # register file
 
@@ -290,7 +292,8 @@ class RtgModel:
         if address == ID:
             return 0x52544700 + self.targets
         if address == STATUS:
-            return 3
+            # A read returns bit 2 as it stands in the following cycle
+            return 3 | (4 if self.dac_synced or self.sync_found else 0)
         if address == CONTROL:
             return self.control
         if address == BLANK_THRESHOLD:
@@ -551,8 +554,10 @@ class Run:
                 fresh = False
             elif cycle - SYNC_DELAY in sync_set:
                 model.u = 0
+                model.dac_synced = True
             else:
                 model.u = (model.u + 1) % 100
+            model.sync_found = cycle + 1 - SYNC_DELAY in sync_set and cycle + 1 not in resets
             if landing.get(cycle) and not 16 <= model.u <= 99:
                 raise ModelError(f"write lands in cycle {cycle} with u {model.u}")
             if model.u == 16:
diff --git a/tests/test_model.py b/tests/test_model.py
index d4db25f..9f50493 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -117,6 +117,25 @@ def test_frame_and_sync():
     assert rtg.microsecond_starts(500, [250], []) == [0, 100, 200, 252, 352, 452]
 
 
+def test_status_dac_synchronized():
+    print("checking STATUS bit 2 around dac_sync edges and a core reset")
+    scenario = rtg.Scenario(1600, [], [], [450, 900, 1350], [(1100, 1120)])
+    reads = [(300, rtg.STATUS), (351, rtg.STATUS), (352, rtg.STATUS), (552, rtg.STATUS),
+             (1002, rtg.STATUS), (1222, rtg.STATUS), (1452, rtg.STATUS)]
+    run = rtg.Run(scenario, read_requests=reads)
+    assert run.read_value(300, rtg.STATUS) == 3
+
+    # The edge is found in cycle 451, so a read there returns bit 2 of cycle 452
+    assert run.read_values[(351, rtg.STATUS)] == {3}
+    assert run.read_values[(352, rtg.STATUS)] == {3, 7}
+    assert run.read_value(552, rtg.STATUS) == 7
+    assert run.read_value(1002, rtg.STATUS) == 7
+
+    # Cleared by the core reset, set again by the next edge
+    assert run.read_value(1222, rtg.STATUS) == 3
+    assert run.read_value(1452, rtg.STATUS) == 7
+
+
 def test_lookup_takes_effect_at_sixteen():
     print("checking that a table write shows from the next microsecond")
     writes = single_target_writes()
