deliberate test bug: the read path takes the clear of STRAY_BEATS for ECC_CORRECTED

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -113,7 +113,7 @@
      .dfi_rddata_valid        (dfi_rddata_valid),
      .rd_issue                (rd_issue),
      .rd_issue_tag            (rd_issue_tag),
-+    .clear_ecc_corrected     (clear_ecc_corrected),
++    .clear_ecc_corrected     (clear_stray_beats),
 +    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
 +    .clear_stray_beats       (clear_stray_beats),
      .buf_wr_en               (buf_wr_en),
