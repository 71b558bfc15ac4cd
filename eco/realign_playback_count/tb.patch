--- a/tb/tfb_tb.sv
+++ b/tb/tfb_tb.sv
@@ -443,6 +443,8 @@
   logic saw_invalid = 1'b0;
   longint alignments = 0;
   longint last_first_valid = -1;
+  logic first_valid_played = 1'b0;
+  logic [3:0] first_valid_count = '0;
 
   // Slot maps
   slot_map_t old_map;
@@ -628,7 +630,32 @@
     model_count = 12'd2;
   endfunction
 
-  function automatic void check_valid_frame(longint start, frame_bytes_t observed [LINKS], logic [3:0] count);
+  // A playback started in the clock after a realign takes the realign's first crossing. The played
+  // frame must stand where the lanes' first valid crossing would, and carry count 2 as that would.
+  function automatic void check_first_played(longint start, logic [3:0] count);
+    longint crossing;
+    take_lags();
+    for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
+    alignments++;
+    crossing = crossing_ending(latest_lane, start - LATENCY);
+    $display("aligned: first valid frame at %0d is played in place of crossing %0d, count %0d, stretch %0d",
+             start, crossing, count, idle_since_realign);
+    last_stretch = idle_since_realign;
+    last_first_valid = crossing;
+    if (crossing < 0 || crossing % ORBIT != 2) begin
+      fail($sformatf("played first valid frame at %0d stands in place of crossing %0d, not two after a marker",
+                     start, crossing));
+    end
+    if (expected_first_valid >= 0 && crossing != expected_first_valid) begin
+      fail($sformatf("played first valid frame at %0d stands in place of crossing %0d, expected %0d", start,
+                     crossing, expected_first_valid));
+    end
+    if (count !== 4'd2) fail($sformatf("played first valid frame at %0d carries count %0d, expected 2", start, count));
+    if (idle_since_realign > 2) fail($sformatf("crossing stretched by %0d clocks", idle_since_realign));
+  endfunction
+
+  function automatic void check_valid_frame(longint start, frame_bytes_t observed [LINKS], logic [3:0] count,
+                                           logic first_played = 1'b0);
     logic [767:0] cells;
     logic [95:0] maybe_zero;
     logic [95:0] unchecked;
@@ -676,11 +703,12 @@
         end
       end
       if (verbose) $display("played frame %0d: slot %0d count %0d", start, slot, count);
-      restart_low = slot == playback_marker_slot;
+      restart_low = slot == playback_marker_slot && !first_played;
       restart_high = restart_low;
       source_cells[start] = cells;
       source_restart[start] = restart_low;
-      if (played_ok) check_count(count, restart_low, restart_high, start);
+      if (first_played) model_count = 12'd2;
+      else if (played_ok) check_count(count, restart_low, restart_high, start);
       else model_count = {model_count[11:4], count};
       return;
     end
@@ -763,17 +791,11 @@
 
     if (!aligned) begin
       lanes_in_flux = 1'b0;
-      if (playback_on && start - SOURCE_TO_FRAME >= playback_first_load) begin
-        // Playback started in the clock after a realign takes the realign's first crossing. That
-        // frame counts on from the count the realign held instead of carrying 2, so its count is
-        // taken as it comes and only the slots are checked.
-        take_lags();
-        for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
-        alignments++;
-        if (verbose) $display("played first valid frame at %0d carries count %0d, count before %0d", start, count,
-                              model_count[3:0]);
-        model_count = {model_count[11:4], count} - 12'd1;
-        check_valid_frame(start, observed, count);
+      first_valid_played = playback_on && start - SOURCE_TO_FRAME >= playback_first_load;
+      first_valid_count = count;
+      if (first_valid_played) begin
+        check_first_played(start, count);
+        check_valid_frame(start, observed, count, 1'b1);
       end else begin
         check_first_valid(start, observed, count);
         source_restart[start] = 1'b0;
@@ -2015,8 +2037,9 @@
   // the edge that samples fast_realign, and falls at last_write(marker) + 2, the edge after the one
   // that loads the top's copy of the latest marker_seen. A fast command sampled at edge E reaches
   // the capture unit in the clock after E, so E from realign_edge + 2 to last_write(marker) + 1
-  // meets the realign. The "before" and "after" pulses check both ends of that window.
-  task automatic realign_meets_fast(int which, string position, output longint command_edge);
+  // meets the realign. The "before" and "after" pulses check both ends of that window, and later
+  // moves the pulse that many clocks past the named position.
+  task automatic realign_meets_fast(int which, string position, output longint command_edge, input int later = 0);
     longint marker;
     longint realign_edge;
     longint first;
@@ -2033,10 +2056,11 @@
       "after": command_edge = last + 1;
       default: fail($sformatf("no realign position %s", position));
     endcase
+    command_edge += later;
     if (verbose) $display("realign sampled at %0d, seen from %0d to %0d, %s command at %0d", realign_edge, first,
                           last, which == 0 ? "fast_capture" : "fast_playback", command_edge);
     expect_realign(realign_edge + 30, marker + 2);
-    if (which == 1 && position == "after") begin
+    if (which == 1 && command_edge > last) begin
       playback_index = 0;
       playback_first_load = command_edge + PLAYBACK_START_DELAY;
       playback_stopping = 1'b0;
@@ -2176,6 +2200,76 @@
     print_latency();
   endtask
 
+  // fast_playback from the last clock of a realign to one clock past the load of its first crossing
+  // The pulse in the last clock is refused. One clock later it starts playback in the phase-0 clock
+  // that fetches for the realign's first crossing, so that frame is played and must carry count 2.
+  // From two clocks later on the first valid frame comes from the lanes. The lanes stay as they are,
+  // so these realigns do not move the strobe. After a move the first played load comes a crossing later.
+  task automatic test_playback_after_realign();
+    longint command_edge;
+    longint first_load;
+    longint played_before;
+    logic [31:0] marker_row;
+    logic [31:0] status;
+    logic expect_played;
+    int first_slot;
+    int length;
+
+    // Known captured slots, not starting at the marker slot
+    reg_read(ADDR_MARKER_ROW, marker_row);
+    first_slot = marker_row[8] && marker_row[7:0] == 8'd2 ? 3 : 2;
+    length = 0;
+    while (length < 8 && played_known(first_slot + length)) length++;
+    if (length < 4) fail($sformatf("only %0d captured slots from slot %0d", length, first_slot));
+    reg_write_check(ADDR_PLAYBACK_START, first_slot);
+    reg_write_check(ADDR_PLAYBACK_LENGTH, length);
+    playback_start_slot = first_slot;
+    playback_slots = length;
+    playback_marker_slot = marker_row[8] ? int'(marker_row[7:0]) : -1;
+
+    for (int later = 0; later <= 7; later++) begin
+      traffic(4);
+      played_before = played_frames;
+      realign_meets_fast(1, "last", command_edge, later);
+      wait_aligned(3 * 3 * ORBIT + 200, $sformatf("realign with fast_playback %0d clocks after its last clock",
+                                                  later));
+      first_load = end_edge(latest_lane, last_first_valid) + LATENCY - SOURCE_TO_FRAME;
+      expect_played = later > 0 && command_edge + PLAYBACK_START_DELAY <= first_load;
+      traffic(2 * length + 4);
+      reg_read(ADDR_STATUS, status);
+      $display("fast_playback at the realign's last clock + %0d (edge %0d): first valid load at %0d %s, count %0d, STATUS[6] %b, STATUS[9] %b",
+               later, command_edge, first_load, first_valid_played ? "played" : "live", first_valid_count,
+               status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED]);
+
+      // Source of the first valid frame, playback and its refused bit
+      if (first_valid_played !== expect_played) begin
+        fail($sformatf("fast_playback %0d clocks after a realign's last clock: first valid frame %s, expected %s",
+                       later, first_valid_played ? "played" : "live", expect_played ? "played" : "live"));
+      end
+      if (status[ST_PLAYBACK_RUNNING] !== (later > 0)) begin
+        fail($sformatf("STATUS bit %0d (playback running) is %b with fast_playback %0d clocks after a realign's last clock",
+                       ST_PLAYBACK_RUNNING, status[ST_PLAYBACK_RUNNING], later));
+      end
+      if (status[ST_PLAYBACK_REFUSED] !== (later == 0)) begin
+        fail($sformatf("STATUS bit %0d (playback refused) is %b with fast_playback %0d clocks after a realign's last clock",
+                       ST_PLAYBACK_REFUSED, status[ST_PLAYBACK_REFUSED], later));
+      end
+      if (later == 0) begin
+        reg_write_check(ADDR_STATUS, 32'd1 << ST_PLAYBACK_REFUSED);
+        status_check(ST_PLAYBACK_REFUSED, 1'b0, "playback refused after its clear, last clock of a realign");
+      end else begin
+        stop_playback_command();
+        status_check(ST_PLAYBACK_RUNNING, 1'b0, "playback after the stop command");
+        if (played_frames - played_before < 2 * length) begin
+          fail($sformatf("only %0d frames played with fast_playback %0d clocks after a realign's last clock",
+                         played_frames - played_before, later));
+        end
+      end
+    end
+    traffic(8);
+    print_latency();
+  endtask
+
   // Register port: requests in flight across a reset of one domain
   task automatic reset_request(logic main_domain, int offset_clocks, int parity);
     logic [31:0] rdata;
@@ -2557,6 +2651,7 @@
         test_realign();
         test_playback_realign(1'b0);
         test_realign_after_collection();
+        test_playback_after_realign();
       end
       "remap": test_remap();
       "capture": test_capture();
