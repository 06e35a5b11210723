Release 1.2.1: bit 2 of the splitter node's CONTROL, the hold limit, and the gate after seq_ready's register.

diff -ruN base/rtl/vsu.v work/rtl/vsu.v
--- a/rtl/vsu.v
+++ b/rtl/vsu.v
@@ -697,7 +697,8 @@
     .ring_out_addr   (node_addr),
     .ring_out_data   (node_data),
     .ring_out_done   (node_done),
-    .ring_out_error  (node_error)
+    .ring_out_error  (node_error),
+    .hold_limit      ()
   );
 
   // a packet that no node has done is an error, and reads as 0
diff -ruN base/rtl/vsu_ring_node.v work/rtl/vsu_ring_node.v
--- a/rtl/vsu_ring_node.v
+++ b/rtl/vsu_ring_node.v
@@ -1,6 +1,8 @@
 `include "vsu_config.vh"
 
-module vsu_ring_node (
+module vsu_ring_node #(
+  parameter HOLD_LIMIT = 0
+) (
   input  wire        clk,
   input  wire        rst_sync_n,
   input  wire        ring_clk,
@@ -18,7 +20,8 @@
   output reg  [7:0]  ring_out_addr,
   output reg  [31:0] ring_out_data,
   output reg         ring_out_done,
-  output reg         ring_out_error
+  output reg         ring_out_error,
+  output wire        hold_limit
 );
 
   localparam [3:0] LANES = `VSU_LANES;
@@ -136,6 +139,24 @@
       counters_run <= ring_out_data[0];
   end
 
+  // hold limit, bit 2 of the control register where the parameter gives it
+  generate
+    if (HOLD_LIMIT) begin : g_hold_limit
+      reg limit_set;
+
+      always @(posedge clk) begin
+        if (!rst_sync_n)
+          limit_set <= 1'b0;
+        else if (control_write)
+          limit_set <= ring_out_data[2];
+      end
+
+      assign hold_limit = limit_set;
+    end else begin : g_no_hold_limit
+      assign hold_limit = 1'b0;
+    end
+  endgenerate
+
   // event counters
   always @(posedge clk) begin
     if (!rst_sync_n)
@@ -161,7 +182,7 @@
   // read data, held while the acknowledge is high
   always @(*) begin
     case (ring_out_addr[2:0])
-      3'd1: register_value = {31'd0, counters_run};
+      3'd1: register_value = {29'd0, hold_limit, 1'b0, counters_run};
       3'd2: register_value = count[0];
       3'd3: register_value = count[1];
       3'd4: register_value = count[2];
diff -ruN base/rtl/vsu_slice.v work/rtl/vsu_slice.v
--- a/rtl/vsu_slice.v
+++ b/rtl/vsu_slice.v
@@ -298,7 +298,8 @@
     .ring_out_addr   (ring_out_addr),
     .ring_out_data   (ring_out_data),
     .ring_out_done   (ring_out_done),
-    .ring_out_error  (ring_out_error)
+    .ring_out_error  (ring_out_error),
+    .hold_limit      ()
   );
 
   // latency budget checks
diff -ruN base/rtl/vsu_splitter.v work/rtl/vsu_splitter.v
--- a/rtl/vsu_splitter.v
+++ b/rtl/vsu_splitter.v
@@ -136,7 +136,8 @@
   reg         seq_ready_q;
   reg         kill_mode;
 
-  wire        take = seq_valid & seq_ready_q;
+  wire        hold_limit;
+  wire        take = seq_valid & seq_ready;
   wire [5:0]  held_next = held + {5'd0, take} - {5'd0, flt_valid};
 
   reg         fault_load;
@@ -198,7 +199,9 @@
     end
   end
 
-  assign seq_ready = seq_ready_q;
+  // The hold limit acts after seq_ready's register, so the take path from
+  // seq_valid keeps its cells, and holds every load of it from four held.
+  assign seq_ready = seq_ready_q & ~(hold_limit & (held >= 6'd4));
 
   // store and index beat registers, two entries each
 
@@ -1512,7 +1515,9 @@
 
   wire [3:0] count_event = {fb_valid_q, ptw_req_valid_q, bc_valid_q, take};
 
-  vsu_ring_node u_ring_node (
+  vsu_ring_node #(
+    .HOLD_LIMIT (1)
+  ) u_ring_node (
     .clk             (clk),
     .rst_sync_n      (rst_sync_n),
     .ring_clk        (ring_clk),
@@ -1530,7 +1535,8 @@
     .ring_out_addr   (ring_out_addr),
     .ring_out_data   (ring_out_data),
     .ring_out_done   (ring_out_done),
-    .ring_out_error  (ring_out_error)
+    .ring_out_error  (ring_out_error),
+    .hold_limit      (hold_limit)
   );
 
   // latency budget checks
