--- a/rtl/sld_output.sv
+++ b/rtl/sld_output.sv
@@ -62,7 +62,7 @@
     logic not_usable;
     logic corrected;
 
-    assign not_usable = |in_flags[lane][2:0];
+    assign not_usable = |in_flags[lane][2:0] | saturated;
     assign corrected = in_flags[lane][4] | in_flags[lane][5];
 
     always_ff @(posedge clk) begin
