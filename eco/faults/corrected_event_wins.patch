deliberate test bug: an ECC_CORRECTED event wins over a clear in the same cycle

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -29,7 +29,7 @@
        stray_beat_count        <= '0;
      end else begin
 -      if (corrected_event) begin
-+      if (clear_ecc_corrected) begin
++      if (clear_ecc_corrected && !corrected_event) begin
 +        ecc_corrected_count <= '0;
 +      end else if (corrected_event && (ecc_corrected_count != COUNT_LIMIT)) begin
          ecc_corrected_count <= ecc_corrected_count + 16'd1;
