deliberate test bug: the output stage no longer counts a saturated depth as not usable, so a saturated
pixel keeps its confidence and flag bit 0 stays low, which the bench must report

--- a/build/ring/source/rtl/sld_output.sv
+++ b/build/ring/source/rtl/sld_output.sv
@@ -62,7 +62,7 @@
     logic not_usable;
     logic corrected;
 
-    assign not_usable = |in_flags[lane][2:0] | saturated;
+    assign not_usable = |in_flags[lane][2:0];
     assign corrected = in_flags[lane][4] | in_flags[lane][5];
 
     always_ff @(posedge clk) begin
