diff --git a/rtl/ctm_read_path.sv b/rtl/ctm_read_path.sv
index 610a26e..2674b71 100644
--- a/rtl/ctm_read_path.sv
+++ b/rtl/ctm_read_path.sv
@@ -12,6 +12,10 @@ module ctm_read_path (
   input  logic        rd_issue,
   input  logic [15:0] rd_issue_tag,
 
+  input  logic        clear_ecc_corrected,
+  input  logic        clear_ecc_uncorrectable,
+  input  logic        clear_stray_beats,
+
   output logic        buf_wr_en,
   output logic        buf_wr_tile,
   output logic [9:0]  buf_wr_addr,
@@ -156,6 +160,10 @@ module ctm_read_path (
   // --------------------------------------------------------------------------
   // Error and stray beat counters
   // --------------------------------------------------------------------------
+  // Each counter holds at 16'hFFFF and is cleared by a register write. A
+  // clear wins over an event in the same cycle.
+
+  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -163,13 +171,19 @@ module ctm_read_path (
       ecc_uncorrectable_count <= '0;
       stray_beat_count        <= '0;
     end else begin
-      if (corrected_event) begin
+      if (clear_ecc_corrected) begin
+        ecc_corrected_count <= '0;
+      end else if (corrected_event && (ecc_corrected_count != COUNT_LIMIT)) begin
         ecc_corrected_count <= ecc_corrected_count + 16'd1;
       end
-      if (uncorrectable_event) begin
+      if (clear_ecc_uncorrectable) begin
+        ecc_uncorrectable_count <= '0;
+      end else if (uncorrectable_event && (ecc_uncorrectable_count != COUNT_LIMIT)) begin
         ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
       end
-      if (stray_event) begin
+      if (clear_stray_beats) begin
+        stray_beat_count <= '0;
+      end else if (stray_event && (stray_beat_count != COUNT_LIMIT)) begin
         stray_beat_count <= stray_beat_count + 16'd1;
       end
     end
diff --git a/rtl/ctm_regfile.sv b/rtl/ctm_regfile.sv
index b3f7f89..353721e 100644
--- a/rtl/ctm_regfile.sv
+++ b/rtl/ctm_regfile.sv
@@ -57,7 +57,11 @@ module ctm_regfile (
   input  logic [15:0] samples_dropped_gray,
   input  logic [15:0] lines_damaged_gray,
   input  logic [15:0] lines_cut_gray,
-  input  logic [15:0] frames_gray
+  input  logic [15:0] frames_gray,
+
+  output logic        clear_ecc_corrected,
+  output logic        clear_ecc_uncorrectable,
+  output logic        clear_stray_beats
 );
 
   // --------------------------------------------------------------------------
@@ -144,6 +148,18 @@ module ctm_regfile (
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Counter clears
+  // --------------------------------------------------------------------------
+  // A write of any value clears the counter. The clears cross into sys_clk
+  // as plain timed paths, because cfg_clk is sys_clk divided with aligned
+  // rising edges, and each stays high for the two sys_clk edges of the
+  // write cycle.
+
+  assign clear_ecc_corrected     = write_now && write_aligned && (write_index == ECC_CORRECTED);
+  assign clear_ecc_uncorrectable = write_now && write_aligned && (write_index == ECC_UNCORRECTABLE);
+  assign clear_stray_beats       = write_now && write_aligned && (write_index == STRAY_BEATS);
+
   // --------------------------------------------------------------------------
   // Staged registers
   // --------------------------------------------------------------------------
diff --git a/rtl/pelister_ctm.sv b/rtl/pelister_ctm.sv
index 876f06d..af91ffc 100644
--- a/rtl/pelister_ctm.sv
+++ b/rtl/pelister_ctm.sv
@@ -145,6 +145,9 @@ module pelister_ctm #(
   logic [15:0] ecc_corrected_count;
   logic [15:0] ecc_uncorrectable_count;
   logic [15:0] stray_beat_count;
+  logic        clear_ecc_corrected;
+  logic        clear_ecc_uncorrectable;
+  logic        clear_stray_beats;
   logic [15:0] apertures_in_count;
   logic [15:0] apertures_out_count;
   logic [15:0] samples_dropped_gray;
@@ -203,7 +206,10 @@ module pelister_ctm #(
     .samples_dropped_gray    (samples_dropped_gray),
     .lines_damaged_gray      (lines_damaged_gray),
     .lines_cut_gray          (lines_cut_gray),
-    .frames_gray             (frames_gray)
+    .frames_gray             (frames_gray),
+    .clear_ecc_corrected     (clear_ecc_corrected),
+    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
+    .clear_stray_beats       (clear_stray_beats)
   );
 
   ctm_control u_control (
@@ -426,6 +432,9 @@ module pelister_ctm #(
     .dfi_rddata_valid        (dfi_rddata_valid),
     .rd_issue                (rd_issue),
     .rd_issue_tag            (rd_issue_tag),
+    .clear_ecc_corrected     (clear_ecc_corrected),
+    .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
+    .clear_stray_beats       (clear_stray_beats),
     .buf_wr_en               (buf_wr_en),
     .buf_wr_tile             (buf_wr_tile),
     .buf_wr_addr             (buf_wr_addr),
