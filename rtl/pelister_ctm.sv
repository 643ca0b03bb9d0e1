// ============================================================================
// pelister_ctm.sv    Corner-turn memory controller, top level
// ============================================================================

module pelister_ctm #(
  parameter int QUEUE_DEPTH = 37
) (
  input  logic        sys_clk,
  input  logic        cfg_clk,
  input  logic        smp_clk_s,
  input  logic        smp_clk_w,
  input  logic        scan_clk,
  input  logic        rst_sys_n,
  input  logic        rst_cfg_n,
  input  logic        rst_ing_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic [12:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic [71:0] dfi_wrdata,
  output logic        dfi_wrdata_en,
  output logic        dfi_rddata_en,
  input  logic [71:0] dfi_rddata,
  input  logic        dfi_rddata_valid,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,

  output logic [31:0] egr_data,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic        egr_first,
  output logic        egr_last,

  input  logic [31:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_line,
  input  logic        ing_frame,

  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_sys;
  logic clk_cfg;
  logic clk_ing;
  logic reset_sys;
  logic reset_cfg;
  logic ing_rst_n;
  logic ing_clk_source;

  logic ingest_select;

  // Chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

  ctm_clock_reset u_clock_reset (
    .sys_clk        (sys_clk),
    .cfg_clk        (cfg_clk),
    .smp_clk_s      (smp_clk_s),
    .smp_clk_w      (smp_clk_w),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .rst_sys_n      (rst_sys_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_ing_n      (rst_ing_n),
    .ingest_select  (ingest_select),
    .clk_sys        (clk_sys),
    .clk_cfg        (clk_cfg),
    .clk_ing        (clk_ing),
    .reset_sys      (reset_sys),
    .reset_cfg      (reset_cfg),
    .ing_rst_n      (ing_rst_n),
    .ing_clk_source (ing_clk_source)
  );

  // --------------------------------------------------------------------------
  // Registers and working copies
  // --------------------------------------------------------------------------

  logic        staged_ingest_select;
  logic [1:0]  staged_page_code;
  logic [4:0]  staged_t_rcd;
  logic [4:0]  staged_t_rp;
  logic [4:0]  staged_t_ras;
  logic [4:0]  staged_t_rc;
  logic [4:0]  staged_t_wr;
  logic [4:0]  staged_t_rrd;
  logic [4:0]  staged_t_rfc;
  logic [2:0]  staged_cas_latency;
  logic [15:0] staged_refresh_interval;
  logic [15:0] staged_init_wait;
  logic        cmd_apply_toggle;
  logic        cmd_start_toggle;
  logic        cmd_stop_toggle;
  logic [2:0]  cmd_seen_toggle;

  logic [1:0]  page_code;
  logic [4:0]  t_rcd;
  logic [4:0]  t_rp;
  logic [4:0]  t_ras;
  logic [4:0]  t_rc;
  logic [4:0]  t_wr;
  logic [4:0]  t_rrd;
  logic [4:0]  t_rfc;
  logic [2:0]  cas_latency;
  logic [15:0] refresh_interval;
  logic [15:0] init_wait;
  logic        config_valid;
  logic        apply_pulse;
  logic        running;
  logic        draining;
  logic        idle;
  logic        apply_error;
  logic        sdram_ready;
  logic        drained;

  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrectable_count;
  logic [15:0] stray_beat_count;
  logic [15:0] apertures_in_count;
  logic [15:0] apertures_out_count;
  logic [15:0] samples_dropped_gray;
  logic [15:0] lines_damaged_gray;
  logic [15:0] lines_cut_gray;
  logic [15:0] frames_gray;

  ctm_regfile u_regfile (
    .clk                     (clk_cfg),
    .reset                   (reset_cfg),
    .axi_awaddr              (axi_awaddr),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (axi_awready),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (axi_wready),
    .axi_bresp               (axi_bresp),
    .axi_bvalid              (axi_bvalid),
    .axi_bready              (axi_bready),
    .axi_araddr              (axi_araddr),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (axi_arready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .axi_rvalid              (axi_rvalid),
    .axi_rready              (axi_rready),
    .staged_ingest_select    (staged_ingest_select),
    .staged_page_code        (staged_page_code),
    .staged_t_rcd            (staged_t_rcd),
    .staged_t_rp             (staged_t_rp),
    .staged_t_ras            (staged_t_ras),
    .staged_t_rc             (staged_t_rc),
    .staged_t_wr             (staged_t_wr),
    .staged_t_rrd            (staged_t_rrd),
    .staged_t_rfc            (staged_t_rfc),
    .staged_cas_latency      (staged_cas_latency),
    .staged_refresh_interval (staged_refresh_interval),
    .staged_init_wait        (staged_init_wait),
    .cmd_apply_toggle        (cmd_apply_toggle),
    .cmd_start_toggle        (cmd_start_toggle),
    .cmd_stop_toggle         (cmd_stop_toggle),
    .cmd_seen_toggle         (cmd_seen_toggle),
    .config_valid            (config_valid),
    .sdram_ready             (sdram_ready),
    .running                 (running),
    .draining                (draining),
    .idle                    (idle),
    .apply_error             (apply_error),
    .ing_clk_source          (ing_clk_source),
    .ecc_corrected_count     (ecc_corrected_count),
    .ecc_uncorrectable_count (ecc_uncorrectable_count),
    .stray_beat_count        (stray_beat_count),
    .apertures_in_count      (apertures_in_count),
    .apertures_out_count     (apertures_out_count),
    .samples_dropped_gray    (samples_dropped_gray),
    .lines_damaged_gray      (lines_damaged_gray),
    .lines_cut_gray          (lines_cut_gray),
    .frames_gray             (frames_gray)
  );

  ctm_control u_control (
    .clk                     (clk_sys),
    .reset                   (reset_sys),
    .staged_ingest_select    (staged_ingest_select),
    .staged_page_code        (staged_page_code),
    .staged_t_rcd            (staged_t_rcd),
    .staged_t_rp             (staged_t_rp),
    .staged_t_ras            (staged_t_ras),
    .staged_t_rc             (staged_t_rc),
    .staged_t_wr             (staged_t_wr),
    .staged_t_rrd            (staged_t_rrd),
    .staged_t_rfc            (staged_t_rfc),
    .staged_cas_latency      (staged_cas_latency),
    .staged_refresh_interval (staged_refresh_interval),
    .staged_init_wait        (staged_init_wait),
    .cmd_apply_toggle        (cmd_apply_toggle),
    .cmd_start_toggle        (cmd_start_toggle),
    .cmd_stop_toggle         (cmd_stop_toggle),
    .cmd_seen_toggle         (cmd_seen_toggle),
    .sdram_ready             (sdram_ready),
    .drained                 (drained),
    .ingest_select           (ingest_select),
    .page_code               (page_code),
    .t_rcd                   (t_rcd),
    .t_rp                    (t_rp),
    .t_ras                   (t_ras),
    .t_rc                    (t_rc),
    .t_wr                    (t_wr),
    .t_rrd                   (t_rrd),
    .t_rfc                   (t_rfc),
    .cas_latency             (cas_latency),
    .refresh_interval        (refresh_interval),
    .init_wait               (init_wait),
    .config_valid            (config_valid),
    .apply_pulse             (apply_pulse),
    .running                 (running),
    .draining                (draining),
    .idle                    (idle),
    .apply_error             (apply_error)
  );

  // --------------------------------------------------------------------------
  // Ingest port and FIFO
  // --------------------------------------------------------------------------

  logic        push_valid;
  logic [31:0] push_data;
  logic        fifo_full;
  logic        desc_start;
  logic        desc_end;
  logic [12:0] desc_count;
  logic        desc_frame;
  logic        desc_full;
  logic        write_side_ready;
  logic        port_stopped;

  logic        line_word_valid;
  logic        line_word_ready;
  logic [63:0] line_word_data;
  logic        line_word_first;
  logic        line_word_frame;
  logic        fifo_clear;
  logic        ingest_idle;

  ctm_ingest_port u_ingest_port (
    .clk                  (clk_ing),
    .rst_n                (ing_rst_n),
    .ing_data             (ing_data),
    .ing_valid            (ing_valid),
    .ing_line             (ing_line),
    .ing_frame            (ing_frame),
    .running              (running),
    .page_code            (page_code),
    .push_valid           (push_valid),
    .push_data            (push_data),
    .fifo_full            (fifo_full),
    .desc_start           (desc_start),
    .desc_end             (desc_end),
    .desc_count           (desc_count),
    .desc_frame           (desc_frame),
    .desc_full            (desc_full),
    .write_side_ready     (write_side_ready),
    .port_stopped         (port_stopped),
    .samples_dropped_gray (samples_dropped_gray),
    .lines_damaged_gray   (lines_damaged_gray),
    .lines_cut_gray       (lines_cut_gray),
    .frames_gray          (frames_gray)
  );

  ctm_ingest_fifo u_ingest_fifo (
    .wr_clk           (clk_ing),
    .wr_rst_n         (ing_rst_n),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .fifo_full        (fifo_full),
    .desc_start       (desc_start),
    .desc_end         (desc_end),
    .desc_count       (desc_count),
    .desc_frame       (desc_frame),
    .desc_full        (desc_full),
    .write_side_ready (write_side_ready),
    .port_stopped     (port_stopped),
    .rd_clk           (clk_sys),
    .rd_reset         (reset_sys),
    .page_code        (page_code),
    .line_word_valid  (line_word_valid),
    .line_word_ready  (line_word_ready),
    .line_word_data   (line_word_data),
    .line_word_first  (line_word_first),
    .line_word_frame  (line_word_frame),
    .fifo_clear       (fifo_clear),
    .ingest_idle      (ingest_idle)
  );

  // --------------------------------------------------------------------------
  // Address generator, SDRAM controller, read path
  // --------------------------------------------------------------------------

  logic        enq_valid;
  logic        enq_ready;
  logic        enq_write;
  logic [1:0]  enq_bank;
  logic [12:0] enq_row;
  logic [9:0]  enq_col;
  logic [71:0] enq_wdata;
  logic [15:0] enq_tag;

  logic        tile_free;
  logic        tile_reserve;
  logic        tile_reserve_first;
  logic        tile_reserve_last;
  logic        egress_empty;

  logic        rd_issue;
  logic [15:0] rd_issue_tag;

  logic        buf_wr_en;
  logic        buf_wr_tile;
  logic [9:0]  buf_wr_addr;
  logic [63:0] buf_wr_data;

  ctm_addr_gen u_addr_gen (
    .clk                (clk_sys),
    .reset              (reset_sys),
    .page_code          (page_code),
    .running            (running),
    .draining           (draining),
    .line_word_valid    (line_word_valid),
    .line_word_ready    (line_word_ready),
    .line_word_data     (line_word_data),
    .line_word_first    (line_word_first),
    .line_word_frame    (line_word_frame),
    .fifo_clear         (fifo_clear),
    .ingest_idle        (ingest_idle),
    .enq_valid          (enq_valid),
    .enq_ready          (enq_ready),
    .enq_write          (enq_write),
    .enq_bank           (enq_bank),
    .enq_row            (enq_row),
    .enq_col            (enq_col),
    .enq_wdata          (enq_wdata),
    .enq_tag            (enq_tag),
    .tile_free          (tile_free),
    .tile_reserve       (tile_reserve),
    .tile_reserve_first (tile_reserve_first),
    .tile_reserve_last  (tile_reserve_last),
    .egress_empty       (egress_empty),
    .drained            (drained),
    .apertures_in_count (apertures_in_count)
  );

  ctm_sdram_ctrl #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sdram_ctrl (
    .clk               (clk_sys),
    .reset             (reset_sys),
    .t_rcd             (t_rcd),
    .t_rp              (t_rp),
    .t_ras             (t_ras),
    .t_rc              (t_rc),
    .t_wr              (t_wr),
    .t_rrd             (t_rrd),
    .t_rfc             (t_rfc),
    .cas_latency       (cas_latency),
    .refresh_interval  (refresh_interval),
    .init_wait         (init_wait),
    .config_valid      (config_valid),
    .apply_pulse       (apply_pulse),
    .sdram_ready       (sdram_ready),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_write         (enq_write),
    .enq_bank          (enq_bank),
    .enq_row           (enq_row),
    .enq_col           (enq_col),
    .enq_wdata         (enq_wdata),
    .enq_tag           (enq_tag),
    .rd_issue          (rd_issue),
    .rd_issue_tag      (rd_issue_tag),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete)
  );

  ctm_read_path u_read_path (
    .clk                     (clk_sys),
    .reset                   (reset_sys),
    .dfi_rddata              (dfi_rddata),
    .dfi_rddata_valid        (dfi_rddata_valid),
    .rd_issue                (rd_issue),
    .rd_issue_tag            (rd_issue_tag),
    .buf_wr_en               (buf_wr_en),
    .buf_wr_tile             (buf_wr_tile),
    .buf_wr_addr             (buf_wr_addr),
    .buf_wr_data             (buf_wr_data),
    .ecc_corrected_count     (ecc_corrected_count),
    .ecc_uncorrectable_count (ecc_uncorrectable_count),
    .stray_beat_count        (stray_beat_count)
  );

  // --------------------------------------------------------------------------
  // Egress buffer and stream
  // --------------------------------------------------------------------------

  logic        out_word_valid;
  logic        out_word_ready;
  logic [63:0] out_word_data;
  logic        out_word_first;
  logic        out_word_last;

  ctm_egress_buffer u_egress_buffer (
    .clk                (clk_sys),
    .reset              (reset_sys),
    .buf_wr_en          (buf_wr_en),
    .buf_wr_tile        (buf_wr_tile),
    .buf_wr_addr        (buf_wr_addr),
    .buf_wr_data        (buf_wr_data),
    .tile_free          (tile_free),
    .tile_reserve       (tile_reserve),
    .tile_reserve_first (tile_reserve_first),
    .tile_reserve_last  (tile_reserve_last),
    .egress_empty       (egress_empty),
    .out_word_valid     (out_word_valid),
    .out_word_ready     (out_word_ready),
    .out_word_data      (out_word_data),
    .out_word_first     (out_word_first),
    .out_word_last      (out_word_last)
  );

  ctm_egress_stream u_egress_stream (
    .clk                 (clk_sys),
    .reset               (reset_sys),
    .out_word_valid      (out_word_valid),
    .out_word_ready      (out_word_ready),
    .out_word_data       (out_word_data),
    .out_word_first      (out_word_first),
    .out_word_last       (out_word_last),
    .egr_data            (egr_data),
    .egr_valid           (egr_valid),
    .egr_ready           (egr_ready),
    .egr_first           (egr_first),
    .egr_last            (egr_last),
    .apertures_out_count (apertures_out_count)
  );

endmodule
