deliberate test bug: an ECC_UNCORRECTABLE event wins over a clear in the same cycle

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -35,7 +35,7 @@
          ecc_corrected_count <= ecc_corrected_count + 16'd1;
        end
 -      if (uncorrectable_event) begin
-+      if (clear_ecc_uncorrectable) begin
++      if (clear_ecc_uncorrectable && !uncorrectable_event) begin
 +        ecc_uncorrectable_count <= '0;
 +      end else if (uncorrectable_event && (ecc_uncorrectable_count != COUNT_LIMIT)) begin
          ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
