--- a/rtl/tfb_capture.sv
+++ b/rtl/tfb_capture.sv
@@ -62,11 +62,15 @@
 );
 
   // Phase after the source load
+  // A playback fetch comes in the strobe's phase 0, which is phase 1 or 2 here in a crossing that a
+  // realign stretched, so the rows that it reads count their phases from the fetch.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= 2'd3;
     end else if (source_load) begin
       phase <= 2'd0;
+    end else if (fetch) begin
+      phase <= 2'd1;
     end else if (phase != 2'd3) begin
       phase <= phase + 1'b1;
     end
--- a/rtl/tfb_top.sv
+++ b/rtl/tfb_top.sv
@@ -495,11 +495,30 @@
     .read_data        (read_data)
   );
 
+  // Playback timing from the crossing strobe
+  // The sequencer fetches six clocks ahead of the load that takes its crossing, so it counts from
+  // the strobe that schedules that load. A realign that moves the strobe stretches the crossing in
+  // flight, and for three clocks after deskew_set the old phase's strobe_delay and source_load
+  // pulses still come; they are left out here. A fetch also waits while capture still writes the
+  // crossing that it took before playback stopped it, which only a stretched crossing allows. That
+  // write loads every SRAM's write register, and a register-port write loads one.
+  logic       strobe_settling;
+  logic       strobe_phase_0;
+  logic       strobe_phase_1;
+  logic [1:0] playback_phase;
+  logic       playback_load;
+
+  assign strobe_settling = aligned & ~crossing_valid;
+  assign strobe_phase_0 = (crossing_strobe | deskew_set) & ~(write_load[0] & write_load[1]);
+  assign strobe_phase_1 = source_load_next & ~deskew_set;
+  assign playback_phase = {~(strobe_phase_0 | strobe_phase_1), strobe_phase_1};
+  assign playback_load = source_load | (strobe_settling & ~deskew_set & ~source_load_next);
+
   tfb_playback u_playback (
     .clk                (clk),
     .rst_n              (main_rst_n),
-    .phase              (phase),
-    .source_load        (source_load),
+    .phase              (playback_phase),
+    .source_load        (playback_load),
     .playback_begin     (playback_begin),
     .playback_end       (playback_end),
     .playback_start_slot(playback_start_slot),
