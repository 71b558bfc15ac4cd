--- a/rtl/tfb_source_register.sv
+++ b/rtl/tfb_source_register.sv
@@ -129,7 +129,7 @@
       loaded <= source_load;
       if (source_load) begin
         source_valid <= play_load | crossing_valid;
-        source_first <= ~play_load & crossing_first;
+        source_first <= crossing_first;
         source_played <= play_load;
       end
     end
