deliberate test bug: ECC_CORRECTED is cleared by a write to ECC_UNCORRECTABLE

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -76,7 +76,7 @@
 +  // rising edges, and each stays high for the two sys_clk edges of the
 +  // write cycle.
 +
-+  assign clear_ecc_corrected     = write_now && write_aligned && (write_index == ECC_CORRECTED);
++  assign clear_ecc_corrected     = write_now && write_aligned && (write_index == ECC_UNCORRECTABLE);
 +  assign clear_ecc_uncorrectable = write_now && write_aligned && (write_index == ECC_UNCORRECTABLE);
 +  assign clear_stray_beats       = write_now && write_aligned && (write_index == STRAY_BEATS);
 +
