deliberate test bug: the register file's clear of ECC_UNCORRECTABLE is left unconnected

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -104,7 +104,7 @@
 -    .frames_gray             (frames_gray)
 +    .frames_gray             (frames_gray),
 +    .clear_ecc_corrected     (clear_ecc_corrected),
-+    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
++    .clear_ecc_uncorrectable (),
 +    .clear_stray_beats       (clear_stray_beats)
    );
  
