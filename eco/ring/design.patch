--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "sld_decoder",
   "files": [
-    "build/eco/source/rtl/sld_pkg.sv",
-    "build/eco/source/rtl/sld_sync.sv",
-    "build/eco/source/rtl/sld_reset_sync.sv",
-    "build/eco/source/rtl/sld_sram_256x32.sv",
-    "build/eco/source/rtl/sld_ring.sv",
-    "build/eco/source/rtl/sld_config.sv",
-    "build/eco/source/rtl/sld_input.sv",
-    "build/eco/source/rtl/sld_binarizer.sv",
-    "build/eco/source/rtl/sld_phase.sv",
-    "build/eco/source/rtl/sld_row_buffer.sv",
-    "build/eco/source/rtl/sld_flush.sv",
-    "build/eco/source/rtl/sld_fix.sv",
-    "build/eco/source/rtl/sld_window.sv",
-    "build/eco/source/rtl/sld_stepper.sv",
-    "build/eco/source/rtl/sld_triangulate.sv",
-    "build/eco/source/rtl/sld_output.sv",
-    "build/eco/source/rtl/sld_decoder.sv"
+    "build/ring/source/rtl/sld_pkg.sv",
+    "build/ring/source/rtl/sld_sync.sv",
+    "build/ring/source/rtl/sld_reset_sync.sv",
+    "build/ring/source/rtl/sld_sram_256x32.sv",
+    "build/ring/source/rtl/sld_ring.sv",
+    "build/ring/source/rtl/sld_config.sv",
+    "build/ring/source/rtl/sld_input.sv",
+    "build/ring/source/rtl/sld_binarizer.sv",
+    "build/ring/source/rtl/sld_phase.sv",
+    "build/ring/source/rtl/sld_row_buffer.sv",
+    "build/ring/source/rtl/sld_flush.sv",
+    "build/ring/source/rtl/sld_fix.sv",
+    "build/ring/source/rtl/sld_window.sv",
+    "build/ring/source/rtl/sld_stepper.sv",
+    "build/ring/source/rtl/sld_triangulate.sv",
+    "build/ring/source/rtl/sld_output.sv",
+    "build/ring/source/rtl/sld_decoder.sv"
   ],
   "inc": [],
   "clocks": [
@@ -28,24 +28,25 @@
   "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "sld_decoder_tb",
-    "files": ["build/eco/source/tb/sld_decoder_tb.sv"],
+    "files": ["build/ring/source/tb/sld_decoder_tb.sv"],
     "inc": [],
-    "data": ["build/eco/source/tests/cases"],
+    "data": ["build/ring/source/tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=workload +cases=build/eco/source/tests/cases",
-                 "+test=gaps +cases=build/eco/source/tests/cases",
-                 "+test=config +cases=build/eco/source/tests/cases",
-                 "+test=markers +cases=build/eco/source/tests/cases",
-                 "+test=wrap +cases=build/eco/source/tests/cases",
-                 "+test=crossterm +cases=build/eco/source/tests/cases",
-                 "+test=thresholds +cases=build/eco/source/tests/cases",
-                 "+test=horner +cases=build/eco/source/tests/cases",
-                 "+test=reset_pixel +cases=build/eco/source/tests/cases",
-                 "+test=reset_ring +cases=build/eco/source/tests/cases",
-                 "+test=reset_both +cases=build/eco/source/tests/cases"]
+    "plusargs": ["+test=workload +cases=build/ring/source/tests/cases",
+                 "+test=gaps +cases=build/ring/source/tests/cases",
+                 "+test=config +cases=build/ring/source/tests/cases",
+                 "+test=markers +cases=build/ring/source/tests/cases",
+                 "+test=wrap +cases=build/ring/source/tests/cases",
+                 "+test=crossterm +cases=build/ring/source/tests/cases",
+                 "+test=thresholds +cases=build/ring/source/tests/cases",
+                 "+test=horner +cases=build/ring/source/tests/cases",
+                 "+test=reset_pixel +cases=build/ring/source/tests/cases",
+                 "+test=reset_ring +cases=build/ring/source/tests/cases",
+                 "+test=reset_both +cases=build/ring/source/tests/cases",
+                 "+test=ring_reset +cases=build/ring/source/tests/cases"]
   },
   "spec": "doc/specification.rst",
-  "model": "build/eco/source/model/sld_model.py",
+  "model": "build/ring/source/model/sld_model.py",
   "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
   "platform": "sky130hd",
   "flow": {"config": "Makefile", "sdc": ["flow/sdc/sld_decoder_func.sdc"]},
