--- a/rtl/sample_registers.sv
+++ b/rtl/sample_registers.sv
@@ -23,6 +23,7 @@
   input  logic             seed_pending,
   input  logic             search_accepted,
   input  logic [3:0]       search_accepted_index,
+  input  logic [15:0]      lane_lock,
 
   // MEMORY BIST
   input  logic             bist_clear,
@@ -193,6 +194,24 @@
     end
   end
 
+  // LOST LOCK
+  logic [15:0] lock_history;
+  logic        lock_lost;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_history <= '0;
+      lock_lost <= 1'b0;
+    end else begin
+      lock_history <= lane_lock;
+      if (|(lock_history & ~lane_lock)) begin
+        lock_lost <= 1'b1;
+      end else if (status_read) begin
+        lock_lost <= 1'b0;
+      end
+    end
+  end
+
   // REGISTER READ
   logic [31:0] register_rdata;
 
@@ -227,7 +246,8 @@
         register_rdata = {16'd0, lane_enable};
       end
       REG_EST_STATUS: begin
-        register_rdata = {11'd0, accepted_flag, accepted_index, 7'd0, seed_pending, 3'd0, locked_lanes};
+        // Bit 21 is 0 in write responses, so the response register takes the flag only on the read that clears it.
+        register_rdata = {10'd0, lock_lost && !access_write, accepted_flag, accepted_index, 7'd0, seed_pending, 3'd0, locked_lanes};
       end
       default: begin
       end
--- a/rtl/asfe.sv
+++ b/rtl/asfe.sv
@@ -404,6 +404,7 @@
     .seed_pending          (seed_pending),
     .search_accepted       (search_accepted),
     .search_accepted_index (search_accepted_index),
+    .lane_lock             (sts_lock),
     .bist_clear            (bist_clear),
     .bist_hold             (bist_hold),
     .gs_access             (gs_access),
--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -35,7 +35,7 @@
   input  logic [8:0]  bist_fail
 );
 
-  localparam logic [31:0] ID_VALUE = 32'hA5FE0001;
+  localparam logic [31:0] ID_VALUE = 32'hA5FE0002;
 
   typedef enum logic [2:0] {
     IDLE,
