deliberate test bug: the ring-side synchronizers of the pixel-side status, the error count and the reload level take
the ring reset again, so the first two commands after its release read them as 0, which the bench must report

--- a/build/ring/source/rtl/sld_ring.sv
+++ b/build/ring/source/rtl/sld_ring.sv
@@ -35,7 +35,7 @@
 
   sld_sync u_reload_sync (
     .clk   (ring_clk),
-    .rst_n (1'b1),
+    .rst_n (rst_n),
     .d     (reload),
     .q     (reload_sync)
   );
@@ -46,7 +46,7 @@
   for (genvar i = 0; i < 3; i++) begin : g_status_sync
     sld_sync u_sync (
       .clk   (ring_clk),
-      .rst_n (1'b1),
+      .rst_n (rst_n),
       .d     (pixel_status[i]),
       .q     (pixel_status_sync[i])
     );
@@ -55,7 +55,7 @@
   for (genvar i = 0; i < ERROR_COUNT_W; i++) begin : g_count_sync
     sld_sync u_sync (
       .clk   (ring_clk),
-      .rst_n (1'b1),
+      .rst_n (rst_n),
       .d     (error_count_gray[i]),
       .q     (count_gray_sync[i])
     );
