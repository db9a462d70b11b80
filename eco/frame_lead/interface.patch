--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -161,8 +161,9 @@
 before the edge is found. Holding ``dac_sync`` high has no further effect.
 Rising edges of ``dac_sync`` must be at least 100 cycles apart.
 
-``dac_frame`` is 1 in every cycle ``n`` in which ``u(n - 14)`` was 0, so it
-marks the first output sample of each microsecond. It is 0 in cycles 0 to 13.
+``dac_frame`` is 1 in every cycle ``n`` in which ``u(n - 13)`` was 0, so it
+marks the cycle before the first output sample of each microsecond. It is 0 in
+cycles 0 to 12.
 
 Every microsecond, in the cycle where ``u`` is 0, each target's trajectory
 registers take one step (see `Trajectory`_). Table lookups use the cycles where
