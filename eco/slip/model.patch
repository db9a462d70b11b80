diff --git a/model/rtg_model.py b/model/rtg_model.py
index cbd1cd5..1118ddb 100644
--- a/model/rtg_model.py
+++ b/model/rtg_model.py
@@ -11,6 +11,7 @@ END_MARKER = 1 << 24
 
 # dac_sync is registered at the pin before its edge is found, so u restarts two cycles on
 SYNC_DELAY = 2
+LAST_MICROSECOND = 99
 
 # register word addresses
 ID = 0x0000
@@ -285,6 +286,8 @@ class RtgModel:
         self.started_now = {}
         self.dac_synced = False
         self.sync_found = False
+        self.dac_slip = False
+        self.slip_found = False
 
     # register file
 
@@ -292,8 +295,10 @@ class RtgModel:
         if address == ID:
             return 0x52544700 + self.targets
         if address == STATUS:
-            # A read returns bit 2 as it stands in the following cycle
-            return 3 | (4 if self.dac_synced or self.sync_found else 0)
+            # A read returns bits 2 and 3 as they stand in the following cycle
+            synced = 4 if self.dac_synced or self.sync_found else 0
+            slip = 8 if self.dac_slip or self.slip_found else 0
+            return 3 | synced | slip
         if address == CONTROL:
             return self.control
         if address == BLANK_THRESHOLD:
@@ -553,11 +558,15 @@ class Run:
                 model.u = 0
                 fresh = False
             elif cycle - SYNC_DELAY in sync_set:
+                # A slip is judged on bit 2 and u of the cycle before the restart
+                if model.dac_synced and model.u != LAST_MICROSECOND:
+                    model.dac_slip = True
                 model.u = 0
                 model.dac_synced = True
             else:
                 model.u = (model.u + 1) % 100
             model.sync_found = cycle + 1 - SYNC_DELAY in sync_set and cycle + 1 not in resets
+            model.slip_found = model.sync_found and model.dac_synced and model.u != LAST_MICROSECOND
             if landing.get(cycle) and not 16 <= model.u <= 99:
                 raise ModelError(f"write lands in cycle {cycle} with u {model.u}")
             if model.u == 16:
diff --git a/tests/test_model.py b/tests/test_model.py
index 9f50493..7ea0fa3 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -129,13 +129,80 @@ def test_status_dac_synchronized():
     assert run.read_values[(351, rtg.STATUS)] == {3}
     assert run.read_values[(352, rtg.STATUS)] == {3, 7}
     assert run.read_value(552, rtg.STATUS) == 7
-    assert run.read_value(1002, rtg.STATUS) == 7
+
+    # The second edge comes 450 cycles after the first, so it is a slip
+    assert run.read_value(1002, rtg.STATUS) == 15
 
     # Cleared by the core reset, set again by the next edge
     assert run.read_value(1222, rtg.STATUS) == 3
     assert run.read_value(1452, rtg.STATUS) == 7
 
 
+def status_in(cycle, syncs, core_resets=()):
+    """STATUS as a read executed in a cycle returns it"""
+    scenario = rtg.Scenario(cycle + 1, [], [], list(syncs), list(core_resets))
+    return rtg.Run(scenario).model.read(rtg.STATUS)
+
+
+def status_around(edge, syncs, core_resets=()):
+    """STATUS read in the cycle of an edge's 1 on dac_sync and in the cycle after"""
+    return status_in(edge, syncs, core_resets), status_in(edge + 1, syncs, core_resets)
+
+
+def test_status_sync_slip_first_edge():
+    print("checking that the first dac_sync edge sets bit 2 and leaves bit 3")
+    assert status_around(450, [450]) == (3, 7)
+    assert status_in(1400, [450]) == 7
+
+
+def test_status_sync_slip_whole_microseconds():
+    print("checking edges 100, 200 and 300 cycles after the one before")
+    syncs = [450, 550, 750, 1050]
+    for edge in syncs[1:]:
+        assert status_around(edge, syncs) == (7, 7), f"edge {edge}"
+    assert status_in(1400, syncs) == 7
+
+
+def test_status_sync_slip_between_microseconds():
+    print("checking an edge 150 cycles after the one before")
+    syncs = [450, 600]
+    assert status_around(600, syncs) == (7, 15)
+    assert status_in(1400, syncs) == 15
+
+    # One cycle either side of a whole microsecond is a slip
+    for later in (649, 651):
+        assert status_around(later, [450, later]) == (7, 15), f"edge {later}"
+    assert status_around(650, [450, 650]) == (7, 7)
+
+
+def test_status_sync_slip_short_interval():
+    print("checking edges less than 100 cycles after the one before")
+    assert status_around(468, [450, 468]) == (7, 15)
+    assert status_around(467, [450, 467]) == (7, 15)
+    syncs = [450, 550, 568, 700]
+    assert status_around(568, syncs) == (7, 15)
+    assert status_in(1400, syncs) == 15
+
+
+def test_status_sync_slip_no_further_edge():
+    print("checking STATUS over a long time with no further edge")
+    # A level held high on dac_sync makes no edge, so the scenario lists the rising edge alone
+    assert {status_in(cycle, [450]) for cycle in range(452, 1300, 37)} == {7}
+    assert {status_in(cycle, [450, 600]) for cycle in range(602, 1300, 37)} == {15}
+    assert rtg.microsecond_starts(1300, [450, 600], []) == [0, 100, 200, 300, 400, 452, 552, 602, 702, 802,
+                                                          902, 1002, 1102, 1202]
+
+
+def test_status_sync_slip_core_reset():
+    print("checking that a core reset clears bit 3 and makes the next edge a first edge")
+    resets = [(700, 720)]
+    syncs = [450, 600, 910, 960]
+    assert status_in(690, syncs, resets) == 15
+    assert status_in(800, syncs, resets) == 3
+    assert status_around(910, syncs, resets) == (3, 7)
+    assert status_around(960, syncs, resets) == (7, 15)
+
+
 def test_lookup_takes_effect_at_sixteen():
     print("checking that a table write shows from the next microsecond")
     writes = single_target_writes()
