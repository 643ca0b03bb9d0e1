deliberate test bug: STRAY_BEATS wraps past 16'hFFFF

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -43,7 +43,7 @@
 -      if (stray_event) begin
 +      if (clear_stray_beats) begin
 +        stray_beat_count <= '0;
-+      end else if (stray_event && (stray_beat_count != COUNT_LIMIT)) begin
++      end else if (stray_event) begin
          stray_beat_count <= stray_beat_count + 16'd1;
        end
      end
