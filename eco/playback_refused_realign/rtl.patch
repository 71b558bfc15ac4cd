--- a/rtl/tfb_capture.sv
+++ b/rtl/tfb_capture.sv
@@ -101,7 +101,7 @@
                         && !playback_stop;
   assign play_blocked = (capture_running && (capture_triggered || capture_trigger)) || capture_start || port_busy;
   assign playback_begin = play_request && !play_blocked;
-  assign playback_refused = play_request && play_blocked;
+  assign playback_refused = (play_request && play_blocked) || (fast_playback && realigning);
   assign playback_end = playback_running && (playback_stop || realigning);
 
   assign capture_end = capture_running && (capture_stop || realigning || playback_begin);
