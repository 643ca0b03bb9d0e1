deliberate test bug: the register file's clear of ECC_CORRECTED is left unconnected

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -103,7 +103,7 @@
      .lines_cut_gray          (lines_cut_gray),
 -    .frames_gray             (frames_gray)
 +    .frames_gray             (frames_gray),
-+    .clear_ecc_corrected     (clear_ecc_corrected),
++    .clear_ecc_corrected     (),
 +    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
 +    .clear_stray_beats       (clear_stray_beats)
    );
