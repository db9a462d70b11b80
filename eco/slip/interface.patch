diff --git a/doc/interface.rst b/doc/interface.rst
index a93146e..4bf048f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -171,6 +171,24 @@ edge of ``dac_sync`` after the reset, with the pin 1 in cycle ``n``, sets it to
 until the next core reset, and later edges leave it 1. A read of ``STATUS``
 executed in cycle ``c`` returns the value that bit 2 has in cycle ``c + 1``.
 
+``STATUS`` bit 3 (DAC sync slip) tells you whether the sync source has moved
+against the block's microsecond since the first edge after the reset. It is 0
+after a core reset. A rising edge with the pin 1 in cycle ``n`` is a slip when
+bit 2 is already 1 in cycle ``n + 1`` and ``u(n + 1)`` is not 99, that is,
+when ``u`` would not have been 0 in cycle ``n + 2`` without the edge. The
+first slip after the reset sets bit 3 to 1 in cycle ``n + 2``, and it stays 1
+until the next core reset. The first edge after a reset is never a slip, and
+neither is an edge a whole number of microseconds (a multiple of 100 cycles)
+after the one before. An edge less than 100 cycles after the one before
+breaks the rule above and is a slip. A read of ``STATUS`` executed in cycle
+``c`` returns the value that bit 3 has in cycle ``c + 1``.
+
+The edge detector holds 0 through a core reset, so ``dac_sync`` high in cycle
+0 counts as a rising edge in cycle 0, the first after the reset. A sync source
+that keeps its own phase then makes its next edge a slip unless it falls a
+whole number of microseconds after cycle 0. Hold ``dac_sync`` low until the
+core reset has ended to avoid that.
+
 ``dac_frame`` is 1 in every cycle ``n`` in which ``u(n - 13)`` was 0, so it
 marks the cycle before the first output sample of each microsecond. It is 0 in
 cycles 0 to 12.
@@ -482,10 +500,10 @@ among them, is unsigned.
    * - 0x0001
      - ``STATUS``
      - RO
-     - 2:0
+     - 3:0
      - 0
      - Bit 0 echo link up, bit 1 calibration link up, bit 2 DAC
-       synchronized
+       synchronized, bit 3 DAC sync slip
    * - 0x0002
      - ``CONTROL``
      - RW
