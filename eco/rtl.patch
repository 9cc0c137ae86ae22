--- a/rtl/tld_control.sv
+++ b/rtl/tld_control.sv
@@ -22,7 +22,7 @@
   output logic         apb_pslverr
 );
 
-  localparam logic [31:0] ID = 32'h544C_0100 + 32'(D);
+  localparam logic [31:0] ID = 32'h544C_0200 + 32'(D);
 
   typedef enum logic [1:0] {
     IDLE,
@@ -47,16 +47,21 @@
   logic        acknowledge_sync;
   logic        request;
   logic        hold_clear;              // held for the core side
+  logic        hold_write;
+  logic        hold_freeze;
   logic        hold_time;
   logic [4:0]  hold_index;
   logic [15:0] time_high;
+  logic        freeze_sync;
 
   logic        request_sync;
   logic        acknowledge;
   logic        access_start;
   logic        access_done;
+  logic        access_taken;            // free clock, follows access_start
   logic [47:0] core_read_data;
   logic        clear_counters;
+  logic        freeze;
   logic [127:0] increment;
   logic [31:0] counter [32];
 
@@ -76,7 +81,7 @@
     if (select_id) begin
       local_data = ID;
     end else if (select_status) begin
-      local_data = {31'd0, core_in_reset};
+      local_data = {30'd0, freeze_sync, core_in_reset};
     end else begin
       local_data = {16'd0, time_high};
     end
@@ -95,6 +100,12 @@
     .sync_out (core_in_reset)
   );
 
+  tld_sync u_freeze_sync (
+    .clk      (apb_clk),
+    .async_in (freeze),
+    .sync_out (freeze_sync)
+  );
+
   // APB TRANSFER
   // A core access waits in REQUEST until the previous handshake has fully
   // returned to zero. While the core domain is seen in reset, a core access
@@ -171,6 +182,8 @@
   always_ff @(posedge apb_clk) begin
     if (state == IDLE & setup) begin
       hold_clear <= apb_pwrite & apb_pwdata[0];
+      hold_write <= apb_pwrite;
+      hold_freeze <= apb_pwdata[1];
       hold_time  <= select_time_low;
       hold_index <= {apb_paddr[9], apb_paddr[5:2]};
     end
@@ -185,11 +198,13 @@
 
   assign access_start = request_sync & ~acknowledge & ~access_done;
 
-  // The read data is loaded one cycle before the acknowledge rises, and it
-  // holds until the next access, which cannot start before the acknowledge
-  // has fallen.
+  // The read data is loaded one cycle before the acknowledge rises and holds
+  // until the request has fallen, because the APB side loads it without a
+  // synchronizer. A core reset therefore clears the handshake only while the
+  // request is low: an access that the reset meets is taken once and keeps
+  // its acknowledge, and its read data is not loaded again.
   always_ff @(posedge control_clk) begin
-    if (rst) begin
+    if (rst & ~request_sync) begin
       access_done <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
@@ -212,12 +227,33 @@
     end
   end
 
+  // CLEAR AND FREEZE
+  // Both are taken on the free clock in the first cycle of an access, so
+  // that they act at the end of that cycle even where the control region's
+  // gate is still closed, which would otherwise hold access_start for a
+  // second cycle. The region is clocked in the next cycle, because the open
+  // handshake counts as control busy.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      access_taken   <= 1'b0;
+      clear_counters <= 1'b0;
+      freeze         <= 1'b0;
+    end else begin
+      access_taken   <= access_start;
+      clear_counters <= access_start & ~access_taken & hold_clear;
+      if (access_start & ~access_taken & hold_write) begin
+        freeze <= hold_freeze;
+      end
+    end
+  end
+
   // COUNT EVENTS
   // Every count event is registered here before it is added, so the adders
   // stay local. The enable logic keeps this region clocked for two edges
-  // after every edge of a region that sends events.
+  // after every edge of a region that sends events. While frozen the
+  // register loads 0, so the counters hold and the events are lost.
   always_ff @(posedge control_clk) begin
-    if (rst) begin
+    if (rst | freeze) begin
       increment <= '0;
     end else begin
       increment <= {count_b_inc, count_a_inc};
@@ -227,14 +263,6 @@
   // COUNTERS
   // The low four bits take the increment and the rest counts their carry.
   // The all-ones terms are AND trees, which synthesis keeps shallow.
-  always_ff @(posedge control_clk) begin
-    if (rst) begin
-      clear_counters <= 1'b0;
-    end else begin
-      clear_counters <= access_start & hold_clear;
-    end
-  end
-
   for (genvar n = 0; n < 32; n++) begin : g_counter
     logic [4:0]  low_sum;
     logic [27:0] lower_ones;
