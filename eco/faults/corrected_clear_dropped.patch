deliberate test bug: a write to ECC_CORRECTED holds the count instead of clearing it

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -30,7 +30,7 @@
      end else begin
 -      if (corrected_event) begin
 +      if (clear_ecc_corrected) begin
-+        ecc_corrected_count <= '0;
++        ecc_corrected_count <= ecc_corrected_count;
 +      end else if (corrected_event && (ecc_corrected_count != COUNT_LIMIT)) begin
          ecc_corrected_count <= ecc_corrected_count + 16'd1;
        end
