deliberate test bug: ECC_UNCORRECTABLE is cleared in the cfg_clk cycles after the write response rises

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -77,7 +77,7 @@
 +  // write cycle.
 +
 +  assign clear_ecc_corrected     = write_now && write_aligned && (write_index == ECC_CORRECTED);
-+  assign clear_ecc_uncorrectable = write_now && write_aligned && (write_index == ECC_UNCORRECTABLE);
++  assign clear_ecc_uncorrectable = axi_bvalid && write_aligned && (write_index == ECC_UNCORRECTABLE);
 +  assign clear_stray_beats       = write_now && write_aligned && (write_index == STRAY_BEATS);
 +
    // --------------------------------------------------------------------------
