deliberate test bug: a write to ECC_UNCORRECTABLE holds the count instead of clearing it

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -36,7 +36,7 @@
        end
 -      if (uncorrectable_event) begin
 +      if (clear_ecc_uncorrectable) begin
-+        ecc_uncorrectable_count <= '0;
++        ecc_uncorrectable_count <= ecc_uncorrectable_count;
 +      end else if (uncorrectable_event && (ecc_uncorrectable_count != COUNT_LIMIT)) begin
          ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
        end
