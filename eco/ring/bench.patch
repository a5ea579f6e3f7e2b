--- a/tb/sld_decoder_tb.sv
+++ b/tb/sld_decoder_tb.sv
@@ -123,13 +123,17 @@
     end
   end
 
+  // a slip set in the high phase lengthens the next low phase once, which moves every later ring edge
+  real ring_slip = 0.0;
+
   initial begin
     #(RING_START);
     forever begin
       ring_clk = 1'b1;
       #(RING_PERIOD / 2.0);
       ring_clk = 1'b0;
-      #(RING_PERIOD / 2.0);
+      #(RING_PERIOD / 2.0 + ring_slip);
+      ring_slip = 0.0;
     end
   end
 
@@ -1476,6 +1480,238 @@
              first_offset, first_offset + START_SWEEP_STEPS - 1, fresh_from);
   endtask
 
+  // ring reset against a waiting transfer, the status word and the reload level
+  localparam int COMMAND_HOLD = 0;
+  localparam int COMMAND_SHIFT = 1;
+  localparam int COMMAND_WRITE = 2;
+  localparam int OPEN_BEATS = 24;
+  localparam int RELOAD_RESET_CYCLES = 48;
+
+  task automatic random_command();
+    int pick = $urandom_range(3);
+    ring_command(pick[0], pick[1], 1'($urandom));
+  endtask
+
+  // the two-row frame holds the write in its freeze window until the pixel side takes it, 14 edges after row 1
+  // starts, and a slip of ring_clk places edge R take_after ahead of that take
+  task automatic reset_at_write(input int gap, input real take_after, input real reset_lead, input int command,
+                                input int reset_cycles);
+    logic [13:0] status;
+    logic [13:0] released_status;
+    status_expect_t want;
+    int previous = decoder_config;
+    int fresh = previous == CONFIG_A ? CONFIG_B : CONFIG_A;
+    int first;
+    int lead_edges;
+    real edge_ns;
+    real assert_ns;
+    real release_ns;
+    string outcome;
+    string command_name = command == COMMAND_WRITE ? "write" : command == COMMAND_SHIFT ? "shift" : "hold";
+    string label = $sformatf("ring_rst_n %0.1f ns before a %s at R, take %0.1f ns after R, row 1 after %0d idle cycles",
+                             reset_lead, command_name, take_after, gap);
+
+    shift_config(config_vector[fresh]);
+    first = beats.size();
+    push_frame(2, BEATS_PER_ROW, previous, -1, label);
+    beats[first + BEATS_PER_ROW][255:244] = 12'(gap);
+    push_frame(1, BEATS_PER_ROW, fresh, previous, {label, ", next frame"});
+
+    wait_accepted(first + 48);
+    ring_write();
+    writes++;
+    read_status(status);
+    want = any_status();
+    want.shadow_valid = 1;
+    want.busy = 1;
+    want.refused = 0;
+    want.pending_full = 0;
+    want.frame_open = 1;
+    check_status({label, ": capture while the transfer waits"}, status, want);
+
+    // edge R
+    wait_accepted(first + BEATS_PER_ROW + 1);
+    if (accepted != first + BEATS_PER_ROW + 1)
+      fail($sformatf("%s: the bench saw row 1 start %0d beats late", label, accepted - first - BEATS_PER_ROW - 1));
+    edge_ns = $realtime + 14 * period_ns - take_after;
+    assert_ns = edge_ns - reset_lead;
+    release_ns = edge_ns + reset_cycles * RING_PERIOD + RING_PERIOD / 2.0;
+    @(posedge ring_clk);
+    lead_edges = int'($floor((edge_ns - $realtime) / RING_PERIOD)) - 1;
+    ring_slip = edge_ns - $realtime - RING_PERIOD * (lead_edges + 1);
+
+    fork
+      begin
+        #(assert_ns - $realtime);
+        ring_rst_n = 1'b0;
+        #(release_ns - assert_ns);
+        ring_rst_n = 1'b1;
+        ring_released = 1'b1;
+      end
+      begin
+        ring_idle(lead_edges);
+        ring_command(command == COMMAND_SHIFT, command == COMMAND_WRITE, 1'($urandom));
+        if ($realtime - 1.0 - edge_ns > 0.01 || edge_ns - ($realtime - 1.0) > 0.01)
+          fail($sformatf("%s: edge R came at %0.3f ns, planned at %0.3f ns", label, $realtime - 1.0, edge_ns));
+
+        // writes at the other edges of the reset
+        ring_command(1'b0, 1'b1, 1'b0);
+        repeat (reset_cycles + 1)
+          random_command();
+      end
+    join
+    read_status(released_status);
+    want = any_status();
+    want.shadow_valid = 0;
+    want.busy = 0;
+    want.refused = 0;
+    want.frame_open = 1;
+    want.marker_error = 0;
+    want.count = 0;
+    check_status({label, ": capture at the third ring edge after the release"}, released_status, want);
+
+    wait_idle();
+    if (last_choice >= 0 && released_status[ST_PENDING_FULL] !== (last_choice == fresh))
+      fail($sformatf("%s: pending_full read %b after the release, but the next frame ran on configuration %s", label,
+                     released_status[ST_PENDING_FULL], config_name(last_choice)));
+    read_status(status);
+    want = any_status();
+    want.shadow_valid = 0;
+    want.busy = 0;
+    want.refused = 0;
+    want.pending_full = 0;
+    want.frame_open = 0;
+    want.marker_error = 0;
+    want.count = 0;
+    check_status({label, ": after the next frame"}, status, want);
+
+    outcome = last_choice == fresh ? "taken" : last_choice == previous ? "cancelled" : "no configuration";
+    $display("%s: next frame on configuration %s (%s)", label, config_name(last_choice), outcome);
+
+    // a fresh write restores a known configuration after a frame that matched none
+    if (last_choice >= 0)
+      decoder_config = last_choice;
+    else
+      write_and_check(fresh, {label, ": write after a frame that matched no configuration"});
+  endtask
+
+  // five short rows and a frame left open in row 1 with a configuration taken set every pixel-side bit
+  task automatic status_after_reset();
+    logic [13:0] status;
+    status_expect_t want;
+    int first;
+
+    for (int frame = 0; frame < 5; frame++)
+      push_frame(1, 41, decoder_config, -1, $sformatf("short row %0d", frame));
+    wait_idle();
+
+    first = beats.size();
+    push_frame(2, BEATS_PER_ROW, decoder_config, -1, "open frame");
+    while (beats.size() > first + BEATS_PER_ROW + OPEN_BEATS)
+      void'(beats.pop_back());
+    wait_accepted(first + BEATS_PER_ROW + OPEN_BEATS);
+
+    want = any_status();
+    want.shadow_valid = 1;
+    want.busy = 0;
+    want.refused = 0;
+    want.pending_full = 1;
+    want.frame_open = 1;
+    want.marker_error = 1;
+    want.count = 5;
+    write_and_settle(config_vector[decoder_config == CONFIG_A ? CONFIG_B : CONFIG_A], "write with a frame open", want);
+    writes++;
+
+    want.shadow_valid = 0;
+    for (int edge_number = 3; edge_number <= 7; edge_number++) begin
+      @(posedge ring_clk);
+      #(5.0 * edge_number);
+      ring_reset(2);
+      repeat (edge_number - 1)
+        @(posedge ring_clk);
+      read_status(status);
+      check_status($sformatf("capture at ring edge %0d after the release", edge_number), status, want);
+    end
+  endtask
+
+  // rst_n is held low past the capture to keep the pixel side's reload level high
+  task automatic reload_in_reset(input int write_edge, input int capture_edge, input bit valid_before);
+    logic [13:0] status;
+    status_expect_t want;
+    string label = write_edge > 0 ? $sformatf("write at ring edge %0d after a ring reset inside rst_n", write_edge)
+                                  : "ring reset inside rst_n";
+
+    if (valid_before) begin
+      want = any_status();
+      want.shadow_valid = 1;
+      want.busy = 0;
+      want.refused = 0;
+      write_and_settle(config_vector[CONFIG_A], {label, ": write before the resets"}, want);
+      writes++;
+    end
+
+    @(posedge clk);
+    #(period_ns * 0.4);
+    fork
+      pixel_reset(RELOAD_RESET_CYCLES);
+      begin
+        @(posedge ring_clk);
+        #12.0;
+        ring_reset(2);
+        for (int edge_number = 1; edge_number < capture_edge; edge_number++)
+          ring_command(1'b0, edge_number == write_edge, 1'b0);
+        read_status(status);
+      end
+    join
+    want = any_status();
+    want.shadow_valid = 0;
+    want.busy = 1;
+    want.refused = write_edge > 0;
+    want.pending_full = 0;
+    want.frame_open = 0;
+    want.marker_error = 0;
+    want.count = 0;
+    check_status($sformatf("%s: capture at ring edge %0d with rst_n low", label, capture_edge), status, want);
+
+    ring_idle(6);
+    read_status(status);
+    want.busy = 0;
+    check_status({label, ": after the release of rst_n"}, status, want);
+  endtask
+
+  task automatic run_ring_reset();
+    reset_prologue(1'b0);
+    watchdog_cycles = cycle + 200000;
+
+    reset_at_write(0, 2.0, 1.2, COMMAND_WRITE, 2);
+    reset_at_write(1, 4.5, 5.0, COMMAND_WRITE, 3);
+    reset_at_write(2, 7.2, 2.0, COMMAND_WRITE, 2);
+    reset_at_write(3, 9.5, 4.2, COMMAND_WRITE, 2);
+    reset_at_write(4, 13.0, 1.2, COMMAND_WRITE, 3);
+    reset_at_write(5, 16.0, 5.0, COMMAND_WRITE, 2);
+    reset_at_write(6, 19.7, 5.0, COMMAND_WRITE, 2);
+    reset_at_write(7, 20.0, 3.0, COMMAND_WRITE, 3);
+
+    // no write at edge R
+    reset_at_write(0, 2.0, 5.0, COMMAND_HOLD, 2);
+    reset_at_write(3, 19.7, 1.2, COMMAND_SHIFT, 3);
+    reset_at_write(6, 11.0, 1.2, COMMAND_HOLD, 2);
+
+    status_after_reset();
+
+    reload_in_reset(0, 3, 1'b1);
+    reload_in_reset(0, 4, 1'b0);
+    reload_in_reset(3, 4, 1'b1);
+    reload_in_reset(4, 5, 1'b0);
+
+    // no write taken since the last reset
+    decoder_config = CONFIG_ZERO;
+    push_frame(1, BEATS_PER_ROW, CONFIG_ZERO, -1, "after the reload cases");
+    wait_idle();
+    expect_outcome("frame after the reload cases", CONFIG_ZERO);
+    $display("ring_reset: %0d frames checked, %0d writes", frames_checked, writes);
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     $display("test %s, pixel clock %0.3f ns, ring clock %0.1f ns", test_name, period_ns, RING_PERIOD);
@@ -1494,6 +1730,7 @@
       "reset_pixel": run_reset(0);
       "reset_ring": run_reset(1);
       "reset_both": run_reset(2);
+      "ring_reset": run_ring_reset();
       default: fail({"unknown test ", test_name});
     endcase
     finish_bench();
