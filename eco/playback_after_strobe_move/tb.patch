--- a/tb/tfb_tb.sv
+++ b/tb/tfb_tb.sv
@@ -467,6 +467,26 @@
   logic [767:0] source_cells [longint];
   logic source_restart [longint];
 
+  // Playback trials after a strobe move
+  // While a trial watches, the frames from the load before the realign's first crossing on bypass the
+  // frame checks and are recorded for the trial's own judgement, so that a miss is reported and the
+  // next trial still runs.
+  localparam int TRIAL_FRAMES = 16;
+  localparam int FROM_LANES = -1;
+  localparam int FROM_NEITHER = -2;
+  localparam int FROM_NOTHING = -3;
+  logic trial_watch = 1'b0;
+  longint trial_first_load = -1;
+  int trial_start_slot = 0;
+  int trial_length = 1;
+  longint trial_first_start = -1;
+  int trial_first_source = FROM_NOTHING;
+  logic [3:0] trial_first_count = '0;
+  longint trial_first_played = -1;
+  int trial_off_grid = 0;
+  int trial_seen_slot [TRIAL_FRAMES];
+  logic [3:0] trial_seen_count [TRIAL_FRAMES];
+
   longint alignments_before = 0;
 
   function automatic void expect_realign(longint deadline, longint first_valid);
@@ -749,10 +769,67 @@
     check_count(count, restart_low, restart_high, start);
   endfunction
 
+  // Captured slot that a trial frame plays, FROM_LANES or FROM_NEITHER
+  function automatic int frame_source(longint start, frame_bytes_t observed [LINKS]);
+    logic [767:0] cells;
+    logic [95:0] maybe_zero;
+    logic [95:0] unchecked;
+    int markers_low;
+    int markers_high;
+    int enabled_low;
+    int enabled_high;
+    longint crossing;
+    int slot;
+    for (int j = 0; j < trial_length; j++) begin
+      slot = (trial_start_slot + j) % CAPTURE_SLOTS;
+      if (!played_known(slot)) continue;
+      if (compare_slots(observed, played_cells(slot), '0, '0, reference.active_map, 1'b0) == 0) return slot;
+    end
+    if (live_source(start, cells, maybe_zero, unchecked, markers_low, markers_high, enabled_low, enabled_high,
+                    crossing) &&
+        compare_slots(observed, cells, maybe_zero, unchecked, reference.active_map, 1'b0) == 0) begin
+      return FROM_LANES;
+    end
+    return FROM_NEITHER;
+  endfunction
+
+  function automatic void take_trial_alignment();
+    take_lags();
+    for (int n = 0; n < LANE_COUNT; n++) content_any[n] = 1'b0;
+    alignments++;
+    last_stretch = idle_since_realign;
+  endfunction
+
+  // Frames off the crossing grid of the new phase are only counted. The count is followed, so that
+  // the frame checks take over after the trial.
+  function automatic void note_trial_frame(longint start, frame_bytes_t observed [LINKS], logic [3:0] count);
+    longint load;
+    longint index;
+    int source;
+    load = start - SOURCE_TO_FRAME;
+    source = frame_source(start, observed);
+    model_count = {model_count[11:4], count};
+    if (trial_first_start < 0) begin
+      trial_first_start = start;
+      trial_first_source = source;
+      trial_first_count = count;
+    end
+    if (source >= 0 && trial_first_played < 0) trial_first_played = load;
+    if ((load - trial_first_load) % 3 != 0) begin
+      trial_off_grid++;
+      return;
+    end
+    index = (load - trial_first_load) / 3;
+    if (index < 0 || index >= TRIAL_FRAMES) return;
+    trial_seen_slot[index] = source;
+    trial_seen_count[index] = count;
+  endfunction
+
   function automatic void check_frame(longint start, int idle_before);
     frame_bytes_t observed [LINKS];
     logic valid;
     logic [3:0] count;
+    logic in_trial;
     frames_seen++;
     if (verbose) $display("frame %0d: %012h %012h %012h", start, words[1][0], words[1][1], words[1][2]);
     for (int l = 0; l < LINKS; l++) begin
@@ -789,11 +866,15 @@
       invalid_deadline = -1;
     end
 
+    in_trial = trial_watch && start - SOURCE_TO_FRAME >= trial_first_load - 3;
     if (!aligned) begin
       lanes_in_flux = 1'b0;
       first_valid_played = playback_on && start - SOURCE_TO_FRAME >= playback_first_load;
       first_valid_count = count;
-      if (first_valid_played) begin
+      if (in_trial) begin
+        take_trial_alignment();
+        note_trial_frame(start, observed, count);
+      end else if (first_valid_played) begin
         check_first_played(start, count);
         check_valid_frame(start, observed, count, 1'b1);
       end else begin
@@ -804,6 +885,8 @@
       realign_expected = 1'b0;
       expected_first_valid = -1;
       invalid_deadline = -1;
+    end else if (in_trial) begin
+      note_trial_frame(start, observed, count);
     end else begin
       check_valid_frame(start, observed, count);
     end
@@ -2204,7 +2287,7 @@
   // The pulse in the last clock is refused. One clock later it starts playback in the phase-0 clock
   // that fetches for the realign's first crossing, so that frame is played and must carry count 2.
   // From two clocks later on the first valid frame comes from the lanes. The lanes stay as they are,
-  // so these realigns do not move the strobe. After a move the first played load comes a crossing later.
+  // so these realigns do not move the strobe.
   task automatic test_playback_after_realign();
     longint command_edge;
     longint first_load;
@@ -2270,6 +2353,186 @@
     print_latency();
   endtask
 
+  // fast_playback after a realign that moves the strobe
+  // Lanes 5, 6 and 7 end 30, 29 and 28 clocks late, so the enable set chooses the latest lane and
+  // with it the move. A latest lane one clock earlier than before moves the strobe by 2, and one two
+  // clocks earlier by 1. The realign's first crossing is loaded at last_write(marker) + 8 whatever the
+  // move, and fast_playback sampled at last_write(marker) + 1 + later plays from the first load six
+  // or more clocks after it.
+  function automatic int strobe_move_to(logic [23:0] mask);
+    return ((lane_clock_delay(latest_of(mask)) - lane_clock_delay(latest_lane)) % 3 + 3) % 3;
+  endfunction
+
+  function automatic string trial_entry(int source, logic [3:0] count);
+    case (source)
+      FROM_NOTHING: return "-";
+      FROM_LANES: return $sformatf("L:%0d", count);
+      FROM_NEITHER: return $sformatf("?:%0d", count);
+      default: return $sformatf("s%0d:%0d", source, count);
+    endcase
+  endfunction
+
+  function automatic string source_name(int source);
+    case (source)
+      FROM_NOTHING: return "none";
+      FROM_LANES: return "lanes";
+      FROM_NEITHER: return "neither";
+      default: return $sformatf("played slot %0d", source);
+    endcase
+  endfunction
+
+  task automatic playback_move_trial(int trial, int move, int later, int start_slot, int length, int marker_slot,
+                                     inout int missed, inout string missed_trials);
+    logic [23:0] masks [3];
+    logic [23:0] mask;
+    longint marker;
+    longint expected_edge;
+    longint command_edge;
+    longint first_load;
+    longint played_load;
+    longint load;
+    logic [31:0] status;
+    int frames;
+    int expect_slot [TRIAL_FRAMES];
+    logic [3:0] expect_count [TRIAL_FRAMES];
+    logic [3:0] count;
+    logic restart;
+    logic miss;
+    string expected_frames;
+    string seen_frames;
+    string slot_note;
+
+    // Enable set for the move
+    masks = '{24'hFF_FFFF, 24'hFF_FFFF & ~(24'd1 << 5), 24'hFF_FFFF & ~(24'd3 << 5)};
+    mask = enabled_lanes;
+    if (move != 0) begin
+      foreach (masks[i]) begin
+        if (strobe_move_to(masks[i]) == move) mask = masks[i];
+      end
+    end
+    if (strobe_move_to(mask) != move) fail($sformatf("no enable set gives a strobe move of %0d", move));
+    if (mask != enabled_lanes) lane_enable_write(mask);
+    traffic(4);
+
+    // Expected frames, from the marker that realign_meets_fast takes in this same clock
+    marker = next_marker_after(cycle + 30);
+    expected_edge = last_write(marker) + 1 + later;
+    first_load = end_edge(latest_of(enabled_lanes), marker + 2) + LATENCY - SOURCE_TO_FRAME;
+    played_load = first_load;
+    while (played_load < expected_edge + PLAYBACK_START_DELAY) played_load += 3;
+    frames = 2 * length + 2;
+    count = 4'd2;
+    for (int k = 0; k < frames; k++) begin
+      load = first_load + 3 * k;
+      if (load >= played_load) begin
+        expect_slot[k] = (start_slot + int'((load - played_load) / 3) % length) % CAPTURE_SLOTS;
+        restart = expect_slot[k] == marker_slot;
+      end else begin
+        expect_slot[k] = FROM_LANES;
+        restart = is_marker_crossing(marker + 2 + k);
+      end
+      if (k > 0) count = restart ? 4'd0 : count + 4'd1;
+      expect_count[k] = count;
+    end
+
+    // Realign and fast_playback, with the trial watching the frames
+    trial_first_load = first_load;
+    trial_start_slot = start_slot;
+    trial_length = length;
+    trial_first_start = -1;
+    trial_first_source = FROM_NOTHING;
+    trial_first_played = -1;
+    trial_off_grid = 0;
+    for (int k = 0; k < TRIAL_FRAMES; k++) trial_seen_slot[k] = FROM_NOTHING;
+    playback_start_slot = start_slot;
+    playback_slots = length;
+    playback_marker_slot = marker_slot;
+    trial_watch = 1'b1;
+    realign_meets_fast(1, "last", command_edge, later);
+    if (command_edge != expected_edge) begin
+      fail($sformatf("playback trial %0d: fast_playback sampled at %0d, planned for %0d", trial, command_edge,
+                     expected_edge));
+    end
+    wait_aligned(3 * 3 * ORBIT + 200, $sformatf("playback trial %0d", trial));
+    wait_edge(first_load + 3 * frames + 6);
+    reg_read(ADDR_STATUS, status);
+    command(CMD_PLAYBACK_STOP);
+    traffic(8);
+    trial_watch = 1'b0;
+    playback_on = 1'b0;
+
+    // Judgement
+    miss = last_stretch != move || trial_first_start != first_load + SOURCE_TO_FRAME ||
+           trial_first_source != expect_slot[0] || trial_first_count !== 4'd2 || trial_first_played != played_load ||
+           trial_off_grid != 0 || status[ST_PLAYBACK_RUNNING] !== 1'b1 || status[ST_PLAYBACK_REFUSED] !== 1'b0;
+    expected_frames = "";
+    seen_frames = "";
+    for (int k = 0; k < frames; k++) begin
+      expected_frames = {expected_frames, " ", trial_entry(expect_slot[k], expect_count[k])};
+      seen_frames = {seen_frames, " ", trial_entry(trial_seen_slot[k], trial_seen_count[k])};
+      if (trial_seen_slot[k] != expect_slot[k] || trial_seen_count[k] !== expect_count[k]) miss = 1'b1;
+    end
+    slot_note = "";
+    if (start_slot == marker_slot) slot_note = " (marker slot)";
+    $display("playback trial %0d: move %0d, fast_playback at %0d (realign's last clock + %0d), start slot %0d%s, length %0d | expected: first played load %0d, first valid frame at %0d from %s, count 2, frames%s | seen: move %0d, first played load %0d, first valid frame at %0d from %s, count %0d, frames%s, %0d off the grid, STATUS[6] %b [9] %b | %s",
+             trial, move, command_edge, later, start_slot, slot_note, length,
+             played_load, first_load + SOURCE_TO_FRAME, source_name(expect_slot[0]), expected_frames,
+             last_stretch, trial_first_played, trial_first_start, source_name(trial_first_source), trial_first_count,
+             seen_frames, trial_off_grid, status[ST_PLAYBACK_RUNNING], status[ST_PLAYBACK_REFUSED],
+             miss ? "MISS" : "pass");
+    if (miss) begin
+      missed++;
+      missed_trials = {missed_trials, $sformatf(" %0d", trial)};
+    end
+  endtask
+
+  // Nine trials start playback at a slot that is not the marker slot and nine at the marker slot,
+  // where a played first crossing must carry 2 and the counter restart at the slot's next turn.
+  task automatic test_playback_after_strobe_move();
+    longint trigger_start;
+    longint start_request;
+    longint first_captured;
+    logic [31:0] marker_row;
+    int marker_slot;
+    int start_slot;
+    int length;
+    int trial;
+    int missed;
+    string missed_trials;
+
+    // Every slot captured, and the marker row
+    traffic(4);
+    capture_around_trigger(169, 6, trigger_start, start_request);
+    traffic(180);
+    status_check(ST_CAPTURE_DONE, 1'b1, "capture done before the strobe move trials");
+    check_capture(trigger_start, 169, start_request, trigger_start, first_captured);
+    reg_read(ADDR_MARKER_ROW, marker_row);
+    if (marker_row[8] !== 1'b1) fail($sformatf("MARKER_ROW %03h after a wrapped capture", marker_row[8:0]));
+    marker_slot = int'(marker_row[7:0]);
+
+    trial = 0;
+    missed = 0;
+    missed_trials = "";
+    for (int at_marker = 0; at_marker < 2; at_marker++) begin
+      start_slot = at_marker ? marker_slot : (marker_slot + 5) % CAPTURE_SLOTS;
+      length = at_marker ? 4 : 6;
+      reg_write_check(ADDR_PLAYBACK_START, start_slot);
+      reg_write_check(ADDR_PLAYBACK_LENGTH, length);
+      for (int later = 1; later <= 3; later++) begin
+        for (int move = 0; move < 3; move++) begin
+          trial++;
+          playback_move_trial(trial, move, later, start_slot, length, marker_slot, missed, missed_trials);
+        end
+      end
+    end
+    if (missed > 0) begin
+      fail($sformatf("playback after a strobe move: %0d of %0d trials missed (trials%s)", missed, trial,
+                     missed_trials));
+    end
+    traffic(8);
+    print_latency();
+  endtask
+
   // Register port: requests in flight across a reset of one domain
   task automatic reset_request(logic main_domain, int offset_clocks, int parity);
     logic [31:0] rdata;
@@ -2652,6 +2915,7 @@
         test_playback_realign(1'b0);
         test_realign_after_collection();
         test_playback_after_realign();
+        test_playback_after_strobe_move();
       end
       "remap": test_remap();
       "capture": test_capture();
