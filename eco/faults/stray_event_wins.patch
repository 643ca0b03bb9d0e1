deliberate test bug: a stray beat wins over a clear of STRAY_BEATS in the same cycle

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -41,7 +41,7 @@
          ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
        end
 -      if (stray_event) begin
-+      if (clear_stray_beats) begin
++      if (clear_stray_beats && !stray_event) begin
 +        stray_beat_count <= '0;
 +      end else if (stray_event && (stray_beat_count != COUNT_LIMIT)) begin
          stray_beat_count <= stray_beat_count + 16'd1;
