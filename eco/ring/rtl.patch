--- a/rtl/sld_ring.sv
+++ b/rtl/sld_ring.sv
@@ -20,32 +20,33 @@
   input  logic [ERROR_COUNT_W-1:0] error_count_gray
 );
 
-  // pixel-side levels
+  // pixel-side levels and status
+  // These synchronizers take no ring reset: the pixel side keeps its levels through a ring reset, so their copies
+  // stay current, and the first command taken after the release reads them.
   logic acknowledge_sync;
   logic reload_sync;
 
   sld_sync u_acknowledge_sync (
     .clk   (ring_clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (acknowledge),
     .q     (acknowledge_sync)
   );
 
   sld_sync u_reload_sync (
     .clk   (ring_clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (reload),
     .q     (reload_sync)
   );
 
-  // pixel-side status
   logic [2:0]               pixel_status_sync;
   logic [ERROR_COUNT_W-1:0] count_gray_sync;
 
   for (genvar i = 0; i < 3; i++) begin : g_status_sync
     sld_sync u_sync (
       .clk   (ring_clk),
-      .rst_n (rst_n),
+      .rst_n (1'b1),
       .d     (pixel_status[i]),
       .q     (pixel_status_sync[i])
     );
@@ -54,7 +55,7 @@
   for (genvar i = 0; i < ERROR_COUNT_W; i++) begin : g_count_sync
     sld_sync u_sync (
       .clk   (ring_clk),
-      .rst_n (rst_n),
+      .rst_n (1'b1),
       .d     (error_count_gray[i]),
       .q     (count_gray_sync[i])
     );
@@ -82,7 +83,8 @@
   assign command_capture = ring_shift & ring_update;
 
   assign busy = request | acknowledge_sync | reload_sync;
-  assign write_taken = command_write & ~busy;
+  // no command is accepted while the synchronized ring reset is active
+  assign write_taken = command_write & ~busy & rst_n;
   assign reload_taken = reload_sync & shadow_valid & ~request & ~acknowledge_sync;
 
   // status word
