deliberate test bug: ECC_CORRECTED wraps past 16'hFFFF

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -31,7 +31,7 @@
 -      if (corrected_event) begin
 +      if (clear_ecc_corrected) begin
 +        ecc_corrected_count <= '0;
-+      end else if (corrected_event && (ecc_corrected_count != COUNT_LIMIT)) begin
++      end else if (corrected_event) begin
          ecc_corrected_count <= ecc_corrected_count + 16'd1;
        end
 -      if (uncorrectable_event) begin
