diff --git a/doc/interface.rst b/doc/interface.rst
index 1214b72..a93146e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -165,6 +165,12 @@ because the pin is registered before the edge is found. Holding ``dac_sync``
 high has no further effect. Rising edges of ``dac_sync`` must be at least
 100 cycles apart.
 
+``STATUS`` bit 2 (DAC synchronized) is 0 after a core reset. The first rising
+edge of ``dac_sync`` after the reset, with the pin 1 in cycle ``n``, sets it to
+1 in cycle ``n + 2``, the cycle in which that edge makes ``u`` 0. It stays 1
+until the next core reset, and later edges leave it 1. A read of ``STATUS``
+executed in cycle ``c`` returns the value that bit 2 has in cycle ``c + 1``.
+
 ``dac_frame`` is 1 in every cycle ``n`` in which ``u(n - 13)`` was 0, so it
 marks the cycle before the first output sample of each microsecond. It is 0 in
 cycles 0 to 12.
@@ -476,9 +482,10 @@ among them, is unsigned.
    * - 0x0001
      - ``STATUS``
      - RO
-     - 1:0
+     - 2:0
      - 0
-     - Bit 0 echo link up, bit 1 calibration link up
+     - Bit 0 echo link up, bit 1 calibration link up, bit 2 DAC
+       synchronized
    * - 0x0002
      - ``CONTROL``
      - RW
