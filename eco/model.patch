--- a/model/sld_model.py
+++ b/model/sld_model.py
@@ -397,7 +397,7 @@
     fixed = np.array(fixed, dtype=np.int64)
     absolute = fixed & 0x3FFFF
     depth, saturated = horner(np.array(lane_coefficients, dtype=np.int64), absolute)
-    not_usable = (fixed >> FLAG_PADDING) & 7 != 0
+    not_usable = ((fixed >> FLAG_PADDING) & 7 != 0) | saturated
     confidence = np.where(not_usable, 0, (fixed >> 18) & 0xFF)
     flags = (not_usable.astype(np.int64) * OUT_NOT_USABLE
              | (((fixed >> FLAG_CORRECTED_UP) & 3) != 0) * OUT_CORRECTED
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -587,7 +587,8 @@
 
 
 def summary(outputs):
-    counts = dict(not_usable=0, corrected=0, refused=0, saturated_low=0, saturated_high=0)
+    counts = dict(not_usable=0, corrected=0, refused=0)
+    lane_counts = dict(saturated_low=[0, 0], saturated_high=[0, 0])
     for beat in outputs:
         for lane in range(2):
             flags = (beat.flags >> (4 * lane)) & 0xF
@@ -596,8 +597,10 @@
             counts["corrected"] += flags & model.OUT_CORRECTED != 0
             counts["refused"] += flags & model.OUT_REFUSED != 0
             saturated = flags & model.OUT_SATURATED != 0
-            counts["saturated_low"] += saturated and depth == 0
-            counts["saturated_high"] += saturated and depth == 65535
+            lane_counts["saturated_low"][lane] += saturated and depth == 0
+            lane_counts["saturated_high"][lane] += saturated and depth == 65535
+    for key, (lane0, lane1) in lane_counts.items():
+        counts[key] = f"{lane0}/{lane1}"
     return counts
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -267,6 +267,31 @@
     assert model.Config.from_vector(vector, 3) == config
 
 
+# output
+
+def constant_depth_config(depth):
+    fields = [[0] * 6 for _ in range(3)]
+    fields[0][0] = depth << 22
+    return model.Config(0, 0, 512, fields)
+
+
+def lane_outputs(outputs):
+    return [(beat.depth >> 16 * lane & 0xFFFF, beat.conf >> 8 * lane & 0xFF, beat.flags >> 4 * lane & 0xF)
+            for beat in outputs for lane in range(2)]
+
+
+@pytest.mark.parametrize("depth, clamped", [(70000, 65535), (-100, 0)])
+def test_saturated_pixel_not_usable(depth, clamped):
+    frame = beats_of_row(BEATS, sof=True, seed=7) + beats_of_row(BEATS, eof=True, seed=8)
+    in_range = lane_outputs(model.run(frame, [constant_depth_config(30000)]).outputs)
+    saturated = lane_outputs(model.run(frame, [constant_depth_config(depth)]).outputs)
+    assert any(flags & model.OUT_NOT_USABLE == 0 and conf > 0 for _, conf, flags in in_range)
+    assert all(flags & model.OUT_SATURATED == 0 for _, _, flags in in_range)
+    for (_, _, plain_flags), (value, conf, flags) in zip(in_range, saturated):
+        assert value == clamped and conf == 0
+        assert flags == plain_flags | model.OUT_SATURATED | model.OUT_NOT_USABLE
+
+
 # case stimulus
 
 def test_threshold_sweeps_reach_every_bit():
