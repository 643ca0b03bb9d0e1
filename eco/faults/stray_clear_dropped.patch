deliberate test bug: a write to STRAY_BEATS holds the count instead of clearing it

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -42,7 +42,7 @@
        end
 -      if (stray_event) begin
 +      if (clear_stray_beats) begin
-+        stray_beat_count <= '0;
++        stray_beat_count <= stray_beat_count;
 +      end else if (stray_event && (stray_beat_count != COUNT_LIMIT)) begin
          stray_beat_count <= stray_beat_count + 16'd1;
        end
