deliberate test bug: the read path takes the clear of ECC_UNCORRECTABLE for STRAY_BEATS

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -115,7 +115,7 @@
      .rd_issue_tag            (rd_issue_tag),
 +    .clear_ecc_corrected     (clear_ecc_corrected),
 +    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
-+    .clear_stray_beats       (clear_stray_beats),
++    .clear_stray_beats       (clear_ecc_uncorrectable),
      .buf_wr_en               (buf_wr_en),
      .buf_wr_tile             (buf_wr_tile),
      .buf_wr_addr             (buf_wr_addr),
