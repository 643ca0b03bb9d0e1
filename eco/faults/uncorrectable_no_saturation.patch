deliberate test bug: ECC_UNCORRECTABLE wraps past 16'hFFFF

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -37,7 +37,7 @@
 -      if (uncorrectable_event) begin
 +      if (clear_ecc_uncorrectable) begin
 +        ecc_uncorrectable_count <= '0;
-+      end else if (uncorrectable_event && (ecc_uncorrectable_count != COUNT_LIMIT)) begin
++      end else if (uncorrectable_event) begin
          ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
        end
 -      if (stray_event) begin
