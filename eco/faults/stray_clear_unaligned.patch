deliberate test bug: a write to a byte address inside STRAY_BEATS that is not a multiple of four clears it

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -78,7 +78,7 @@
 +
 +  assign clear_ecc_corrected     = write_now && write_aligned && (write_index == ECC_CORRECTED);
 +  assign clear_ecc_uncorrectable = write_now && write_aligned && (write_index == ECC_UNCORRECTABLE);
-+  assign clear_stray_beats       = write_now && write_aligned && (write_index == STRAY_BEATS);
++  assign clear_stray_beats       = write_now && (write_index == STRAY_BEATS);
 +
    // --------------------------------------------------------------------------
    // Staged registers
