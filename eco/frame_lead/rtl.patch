--- a/rtl/dac_tx.sv
+++ b/rtl/dac_tx.sv
@@ -24,7 +24,7 @@
     end else begin
       dac_data <= trimmed;
       frame_delay <= {frame_delay[11:0], step};
-      dac_frame <= frame_delay[12];
+      dac_frame <= frame_delay[11];
     end
   end
 
