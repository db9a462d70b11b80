diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 95924ca..391dd51 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -17,6 +17,7 @@ module reg_file #(
   input  logic                     access_window,
   input  logic                     echo_link_up,
   input  logic                     cal_link_up,
+  input  logic                     sync_rise,
 
   output logic                     bus_valid,
   output logic                     bus_write,
@@ -39,6 +40,7 @@ module reg_file #(
   logic        table_access;
   logic [31:0] own_read_data;
   logic [31:0] units_or;
+  logic        dac_synced;
 
   // Drive the bus from the bridge's held request
   assign bus_write = access_write;
@@ -82,6 +84,15 @@ module reg_file #(
     end
   end
 
+  // Note the first dac_sync edge after reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dac_synced <= 1'b0;
+    end else if (sync_rise) begin
+      dac_synced <= 1'b1;
+    end
+  end
+
   // Own registers, read from the held address in the collect cycle
   always_comb begin
     own_read_data = '0;
@@ -92,6 +103,7 @@ module reg_file #(
       STATUS_ADDRESS: begin
         own_read_data[0] = echo_link_up;
         own_read_data[1] = cal_link_up;
+        own_read_data[2] = dac_synced;
       end
       CONTROL_ADDRESS: begin
         own_read_data[TARGETS-1:0] = target_enable;
diff --git a/rtl/rtg.sv b/rtl/rtg.sv
index 2cc556a..bc53d26 100644
--- a/rtl/rtg.sv
+++ b/rtl/rtg.sv
@@ -500,6 +500,7 @@ module rtg #(
     .access_window     (access_window),
     .echo_link_up      (echo_link_up),
     .cal_link_up       (cal_link_up),
+    .sync_rise         (sync_rise),
     .bus_valid         (bus_valid),
     .bus_write         (bus_write),
     .bus_address       (bus_address),
