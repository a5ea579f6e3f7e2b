deliberate test bug: a write command is taken while the ring's synchronized reset is active, so a write sampled
during ring_rst_n copies the cleared shift register into the shadow, which the bench must report

--- a/build/ring/source/rtl/sld_ring.sv
+++ b/build/ring/source/rtl/sld_ring.sv
@@ -83,8 +83,7 @@
   assign command_capture = ring_shift & ring_update;
 
   assign busy = request | acknowledge_sync | reload_sync;
-  // no command is accepted while the synchronized ring reset is active
-  assign write_taken = command_write & ~busy & rst_n;
+  assign write_taken = command_write & ~busy;
   assign reload_taken = reload_sync & shadow_valid & ~request & ~acknowledge_sync;
 
   // status word
