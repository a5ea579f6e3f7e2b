--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "sld_decoder",
   "files": [
-    "rtl/sld_pkg.sv",
-    "rtl/sld_sync.sv",
-    "rtl/sld_reset_sync.sv",
-    "rtl/sld_sram_256x32.sv",
-    "rtl/sld_ring.sv",
-    "rtl/sld_config.sv",
-    "rtl/sld_input.sv",
-    "rtl/sld_binarizer.sv",
-    "rtl/sld_phase.sv",
-    "rtl/sld_row_buffer.sv",
-    "rtl/sld_flush.sv",
-    "rtl/sld_fix.sv",
-    "rtl/sld_window.sv",
-    "rtl/sld_stepper.sv",
-    "rtl/sld_triangulate.sv",
-    "rtl/sld_output.sv",
-    "rtl/sld_decoder.sv"
+    "build/eco/source/rtl/sld_pkg.sv",
+    "build/eco/source/rtl/sld_sync.sv",
+    "build/eco/source/rtl/sld_reset_sync.sv",
+    "build/eco/source/rtl/sld_sram_256x32.sv",
+    "build/eco/source/rtl/sld_ring.sv",
+    "build/eco/source/rtl/sld_config.sv",
+    "build/eco/source/rtl/sld_input.sv",
+    "build/eco/source/rtl/sld_binarizer.sv",
+    "build/eco/source/rtl/sld_phase.sv",
+    "build/eco/source/rtl/sld_row_buffer.sv",
+    "build/eco/source/rtl/sld_flush.sv",
+    "build/eco/source/rtl/sld_fix.sv",
+    "build/eco/source/rtl/sld_window.sv",
+    "build/eco/source/rtl/sld_stepper.sv",
+    "build/eco/source/rtl/sld_triangulate.sv",
+    "build/eco/source/rtl/sld_output.sv",
+    "build/eco/source/rtl/sld_decoder.sv"
   ],
   "inc": [],
   "clocks": [
@@ -28,15 +28,24 @@
   "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "sld_decoder_tb",
-    "files": ["tb/sld_decoder_tb.sv"],
+    "files": ["build/eco/source/tb/sld_decoder_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco/source/tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=gaps", "+test=config", "+test=markers", "+test=wrap", "+test=crossterm",
-                 "+test=thresholds", "+test=horner", "+test=reset_pixel", "+test=reset_ring", "+test=reset_both"]
+    "plusargs": ["+test=workload +cases=build/eco/source/tests/cases",
+                 "+test=gaps +cases=build/eco/source/tests/cases",
+                 "+test=config +cases=build/eco/source/tests/cases",
+                 "+test=markers +cases=build/eco/source/tests/cases",
+                 "+test=wrap +cases=build/eco/source/tests/cases",
+                 "+test=crossterm +cases=build/eco/source/tests/cases",
+                 "+test=thresholds +cases=build/eco/source/tests/cases",
+                 "+test=horner +cases=build/eco/source/tests/cases",
+                 "+test=reset_pixel +cases=build/eco/source/tests/cases",
+                 "+test=reset_ring +cases=build/eco/source/tests/cases",
+                 "+test=reset_both +cases=build/eco/source/tests/cases"]
   },
   "spec": "doc/specification.rst",
-  "model": "model/sld_model.py",
+  "model": "build/eco/source/model/sld_model.py",
   "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
   "platform": "sky130hd",
   "flow": {"config": "Makefile", "sdc": ["flow/sdc/sld_decoder_func.sdc"]},
--- a/tb/sld_decoder_tb.sv
+++ b/tb/sld_decoder_tb.sv
@@ -208,6 +208,8 @@
   int expect_frame = 0;
   int expect_row = 0;
   int expect_index = 0;
+  int saturated_low[2] = '{0, 0};
+  int saturated_high[2] = '{0, 0};
   frame_expect_t frame_queue[$];
   frame_expect_t frame_now;
   bit frame_active = 1'b0;
@@ -267,6 +269,11 @@
         mismatches++;
         fail_repeat($sformatf("%s column %0d: expected %s got %s", place, 2 * expect_index + lane,
                               pixel_fields(want, lane), pixel_fields(got, lane)), mismatches, 12);
+      end else if (want[48 + 4 * lane + 3]) begin
+        if (want[16 * lane +: 16] == 16'h0000)
+          saturated_low[lane]++;
+        else if (want[16 * lane +: 16] == 16'hffff)
+          saturated_high[lane]++;
       end
     end
     if (want[57] || want[58]) begin
@@ -746,7 +753,7 @@
   int sof_beats[$];
 
   task automatic load_case(string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = "tests/cases";
     int file;
     string key;
     int value;
@@ -754,6 +761,8 @@
     logic [CONFIG_BITS-1:0] vector;
     logic [63:0] output_word;
 
+    void'($value$plusargs("cases=%s", folder));
+    folder = {folder, "/", name, "/"};
     file = $fopen({folder, "meta.txt"}, "r");
     if (file == 0) begin
       fail({"cannot open ", folder, "meta.txt"});
@@ -1038,6 +1047,16 @@
     if (out_count != expected.size())
       fail($sformatf("%0d output beats, expected %0d", out_count, expected.size()));
 
+    // fail when a lane has no matched saturated pixel at an end, because the flags and confidence of a saturated
+    // pixel would then go untested there
+    for (int lane = 0; lane < 2; lane++) begin
+      $display("case %s: lane %0d saturated pixels matched, %0d at 0 and %0d at 65535", name, lane,
+               saturated_low[lane], saturated_high[lane]);
+      if (saturated_low[lane] == 0 || saturated_high[lane] == 0)
+        fail($sformatf("lane %0d has no matched saturated pixel at %s", lane,
+                       saturated_low[lane] == 0 ? "0" : "65535"));
+    end
+
     if (track_latency) begin
       $display("FIGURE stall_cycles %0d", stall_cycles);
       $display("FIGURE latency_cycles %0d", latency_max);
