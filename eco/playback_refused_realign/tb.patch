--- a/tb/tfb_tb.sv
+++ b/tb/tfb_tb.sv
@@ -750,7 +750,8 @@
       if (aligned) saw_invalid = 1'b1;
       aligned = 1'b0;
       last_valid = 1'b0;
-      playback_on = 1'b0;
+      // A frame loaded ahead of the first played load leaves a playback that is still to come.
+      if (start - SOURCE_TO_FRAME >= playback_first_load) playback_on = 1'b0;
       return;
     end
 
@@ -762,12 +763,25 @@
 
     if (!aligned) begin
       lanes_in_flux = 1'b0;
-      check_first_valid(start, observed, count);
+      if (playback_on && start - SOURCE_TO_FRAME >= playback_first_load) begin
+        // Playback started in the clock after a realign takes the realign's first crossing. That
+        // frame counts on from the count the realign held instead of carrying 2, so its count is
+        // taken as it comes and only the slots are checked.
+        take_lags();
+        for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
+        alignments++;
+        if (verbose) $display("played first valid frame at %0d carries count %0d, count before %0d", start, count,
+                              model_count[3:0]);
+        model_count = {model_count[11:4], count} - 12'd1;
+        check_valid_frame(start, observed, count);
+      end else begin
+        check_first_valid(start, observed, count);
+        source_restart[start] = 1'b0;
+      end
       aligned = 1'b1;
       realign_expected = 1'b0;
       expected_first_valid = -1;
       invalid_deadline = -1;
-      source_restart[start] = 1'b0;
     end else begin
       check_valid_frame(start, observed, count);
     end
@@ -1995,6 +2009,145 @@
     print_latency();
   endtask
 
+  // Fast commands against a realign
+  // A register read takes about 60 clocks, too long for STATUS[1] to place a pulse, so the window
+  // comes from the bench's own marker timing. realigning rises at the capture unit two clocks after
+  // the edge that samples fast_realign, and falls at last_write(marker) + 2, the edge after the one
+  // that loads the top's copy of the latest marker_seen. A fast command sampled at edge E reaches
+  // the capture unit in the clock after E, so E from realign_edge + 2 to last_write(marker) + 1
+  // meets the realign. The "before" and "after" pulses check both ends of that window.
+  task automatic realign_meets_fast(int which, string position, output longint command_edge);
+    longint marker;
+    longint realign_edge;
+    longint first;
+    longint last;
+    marker = next_marker_after(cycle + 30);
+    realign_edge = first_write(marker) - 14;
+    first = realign_edge + 2;
+    last = last_write(marker) + 1;
+    case (position)
+      "before": command_edge = first - 1;
+      "first": command_edge = first;
+      "middle": command_edge = (first + last) / 2;
+      "last": command_edge = last;
+      "after": command_edge = last + 1;
+      default: fail($sformatf("no realign position %s", position));
+    endcase
+    if (verbose) $display("realign sampled at %0d, seen from %0d to %0d, %s command at %0d", realign_edge, first,
+                          last, which == 0 ? "fast_capture" : "fast_playback", command_edge);
+    expect_realign(realign_edge + 30, marker + 2);
+    if (which == 1 && position == "after") begin
+      playback_index = 0;
+      playback_first_load = command_edge + PLAYBACK_START_DELAY;
+      playback_stopping = 1'b0;
+      playback_on = 1'b1;
+    end
+
+    // Both pulses from one loop, since fast_pulse would clear the other command's pulse
+    @(negedge clk);
+    while (cycle < command_edge) begin
+      fast_realign = cycle == realign_edge - 1;
+      if (which == 0) fast_capture = cycle == command_edge - 1;
+      else fast_playback = cycle == command_edge - 1;
+      @(negedge clk);
+    end
+    fast_realign = 1'b0;
+    fast_capture = 1'b0;
+    fast_playback = 1'b0;
+  endtask
+
+  // After another test (fresh = 0) the lanes are aligned already, so the start is left out.
+  task automatic test_playback_realign(bit fresh);
+    longint trigger_start;
+    longint start_request;
+    longint first_captured;
+    longint command_edge;
+    longint played_before;
+    longint marker;
+    logic [31:0] marker_row;
+    int first_slot;
+    int length;
+    string positions [3] = '{"first", "middle", "last"};
+    if (fresh) begin
+      randomize_lanes($urandom_range(1, 24), $urandom_range(0, LANE_COUNT - 1));
+      random_start();
+      align_lanes();
+    end
+    traffic(4);
+
+    // fast_capture in the first clock of a realign that stops a capture
+    command(CMD_CAPTURE_START);
+    traffic(6);
+    realign_meets_fast(0, "first", command_edge);
+    wait_aligned(3 * 3 * ORBIT + 200, "realign with fast_capture");
+    status_check(ST_CAPTURE_RUNNING, 1'b0, "capture after the realign");
+    status_check(ST_CAPTURE_DONE, 1'b1, "capture done after the realign");
+    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused after fast_capture in a realign");
+
+    // Known rows for the playback at the end
+    capture_around_trigger(20, 24, trigger_start, start_request);
+    traffic(26);
+    status_check(ST_CAPTURE_DONE, 1'b1, "capture done");
+    check_capture(trigger_start, 20, start_request, trigger_start, first_captured);
+
+    // fast_playback in the clock before the realign starts playback, which the realign stops
+    traffic(4);
+    realign_meets_fast(1, "before", command_edge);
+    wait_aligned(3 * 3 * ORBIT + 200, "realign after fast_playback");
+    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the realign");
+    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused by fast_playback before a realign");
+
+    // fast_playback in the first, a middle and the last clock of a realign
+    foreach (positions[i]) begin
+      traffic(4);
+      realign_meets_fast(1, positions[i], command_edge);
+      wait_aligned(3 * 3 * ORBIT + 200, $sformatf("realign with fast_playback in its %s clock", positions[i]));
+      status_check(ST_PLAYBACK_RUNNING, 1'b0,
+                   $sformatf("playback after fast_playback in the %s clock of a realign", positions[i]));
+      status_check(ST_PLAYBACK_REFUSED, 1'b1,
+                   $sformatf("playback refused by fast_playback in the %s clock of a realign", positions[i]));
+      reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
+      status_check(ST_PLAYBACK_REFUSED, 1'b0,
+                   $sformatf("playback refused after its clear, %s clock", positions[i]));
+    end
+
+    // A register playback start during a realign is refused and sets the bit as well. This realign
+    // is armed just after the lanes' markers, so it runs for an orbit and the request meets it.
+    marker = next_marker_after(cycle + 30);
+    expect_realign(last_write(marker) + 30, marker + ORBIT + 2);
+    fast_pulse(2, last_write(marker) + 2);
+    command(CMD_PLAYBACK_START, 1'b1);
+    wait_aligned(3 * 4 * ORBIT + 200, "realign with a register playback start");
+    status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after a register start in a realign");
+    status_check(ST_PLAYBACK_REFUSED, 1'b1, "playback refused by a register start in a realign");
+    reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
+
+    // fast_playback in the clock after the realign is taken
+    reg_read(ADDR_MARKER_ROW, marker_row);
+    first_slot = 2;
+    length = 0;
+    while (length < 8 && played_known(first_slot + length)) length++;
+    if (length < 4) fail($sformatf("only %0d captured slots from slot %0d", length, first_slot));
+    reg_write_check(ADDR_PLAYBACK_START, first_slot);
+    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
+    playback_start_slot = first_slot;
+    playback_slots = length;
+    playback_marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
+    played_before = played_frames;
+    traffic(4);
+    realign_meets_fast(1, "after", command_edge);
+    wait_aligned(3 * 3 * ORBIT + 200, "realign before fast_playback");
+    traffic(2 * length + 4);
+    status_check(ST_PLAYBACK_RUNNING, 1'b1, "playback after fast_playback in the clock after a realign");
+    status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused by fast_playback after a realign");
+    stop_playback_command();
+    if (played_frames - played_before < 2 * length) begin
+      fail($sformatf("only %0d frames played after the realign", played_frames - played_before));
+    end
+    traffic(8);
+    print_latency();
+  endtask
+
   // Register port: requests in flight across a reset of one domain
   task automatic reset_request(logic main_domain, int offset_clocks, int parity);
     logic [31:0] rdata;
@@ -2372,7 +2525,10 @@
       "workload": test_workload();
       "latency": test_latency();
       "deskew": test_deskew();
-      "realign": test_realign();
+      "realign": begin
+        test_realign();
+        test_playback_realign(1'b0);
+      end
       "remap": test_remap();
       "capture": test_capture();
       "sram_rules": test_sram_rules();
