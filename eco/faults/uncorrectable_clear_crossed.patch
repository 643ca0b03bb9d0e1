deliberate test bug: the read path takes the clear of ECC_CORRECTED for ECC_UNCORRECTABLE

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -114,7 +114,7 @@
      .rd_issue                (rd_issue),
      .rd_issue_tag            (rd_issue_tag),
 +    .clear_ecc_corrected     (clear_ecc_corrected),
-+    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
++    .clear_ecc_uncorrectable (clear_ecc_corrected),
 +    .clear_stray_beats       (clear_stray_beats),
      .buf_wr_en               (buf_wr_en),
      .buf_wr_tile             (buf_wr_tile),
