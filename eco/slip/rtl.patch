diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 391dd51..7b33485 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -18,6 +18,7 @@ module reg_file #(
   input  logic                     echo_link_up,
   input  logic                     cal_link_up,
   input  logic                     sync_rise,
+  input  logic                     last_microsecond,
 
   output logic                     bus_valid,
   output logic                     bus_write,
@@ -41,6 +42,7 @@ module reg_file #(
   logic [31:0] own_read_data;
   logic [31:0] units_or;
   logic        dac_synced;
+  logic        dac_slip;
 
   // Drive the bus from the bridge's held request
   assign bus_write = access_write;
@@ -93,6 +95,15 @@ module reg_file #(
     end
   end
 
+  // Note an edge after the first that restarts the microsecond before its end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dac_slip <= 1'b0;
+    end else if (sync_rise && dac_synced && !last_microsecond) begin
+      dac_slip <= 1'b1;
+    end
+  end
+
   // Own registers, read from the held address in the collect cycle
   always_comb begin
     own_read_data = '0;
@@ -104,6 +115,7 @@ module reg_file #(
         own_read_data[0] = echo_link_up;
         own_read_data[1] = cal_link_up;
         own_read_data[2] = dac_synced;
+        own_read_data[3] = dac_slip;
       end
       CONTROL_ADDRESS: begin
         own_read_data[TARGETS-1:0] = target_enable;
diff --git a/rtl/rtg.sv b/rtl/rtg.sv
index bc53d26..c465673 100644
--- a/rtl/rtg.sv
+++ b/rtl/rtg.sv
@@ -63,6 +63,7 @@ module rtg #(
   logic        access_window;
   logic        coefficient_load;
   logic        sync_rise;
+  logic        last_microsecond;
 
   // Echo path
   logic        echo_link_up;
@@ -233,6 +234,7 @@ module rtg #(
     .rst_n                    (core_rst_n),
     .sync_rise                (sync_rise),
     .microsecond              (),
+    .last_microsecond         (last_microsecond),
     .step                     (step),
     .access_window            (access_window),
     .coefficient_load         (coefficient_load),
@@ -501,6 +503,7 @@ module rtg #(
     .echo_link_up      (echo_link_up),
     .cal_link_up       (cal_link_up),
     .sync_rise         (sync_rise),
+    .last_microsecond  (last_microsecond),
     .bus_valid         (bus_valid),
     .bus_write         (bus_write),
     .bus_address       (bus_address),
diff --git a/rtl/trajectory.sv b/rtl/trajectory.sv
index 7ff295d..94229cc 100644
--- a/rtl/trajectory.sv
+++ b/rtl/trajectory.sv
@@ -7,6 +7,7 @@ module trajectory #(
   input  logic                     rst_n,
   input  logic                     sync_rise,
   output logic [6:0]               microsecond,
+  output logic                     last_microsecond,
   output logic                     step,
   output logic                     access_window,
   output logic                     coefficient_load,
@@ -70,6 +71,8 @@ module trajectory #(
     return value[11:0];
   endfunction
 
+  assign last_microsecond = microsecond == LAST_MICROSECOND;
+
   // Count the microsecond, restarting on a dac_sync rising edge
   always_comb begin
     if (sync_rise || microsecond == LAST_MICROSECOND) begin
