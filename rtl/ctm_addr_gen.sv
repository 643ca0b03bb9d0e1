// ============================================================================
// ctm_addr_gen.sv    Address generator for the in-place corner turn
// ============================================================================

module ctm_addr_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  page_code,
  input  logic        running,
  input  logic        draining,

  input  logic        line_word_valid,
  output logic        line_word_ready,
  input  logic [63:0] line_word_data,
  input  logic        line_word_first,
  input  logic        line_word_frame,
  input  logic        fifo_clear,
  input  logic        ingest_idle,

  output logic        enq_valid,
  input  logic        enq_ready,
  output logic        enq_write,
  output logic [1:0]  enq_bank,
  output logic [12:0] enq_row,
  output logic [9:0]  enq_col,
  output logic [71:0] enq_wdata,
  output logic [15:0] enq_tag,

  input  logic        tile_free,
  output logic        tile_reserve,
  output logic        tile_reserve_first,
  output logic        tile_reserve_last,
  input  logic        egress_empty,

  output logic        drained,
  output logic [15:0] apertures_in_count
);

  // --------------------------------------------------------------------------
  // Page state
  // --------------------------------------------------------------------------

  logic        write_page;
  logic        write_layout;
  logic        write_page_unread;
  logic        read_page;
  logic        read_layout;
  logic [11:0] read_valid_lines;
  logic        read_page_unread;
  logic        restart;

  logic        close;
  logic [11:0] close_lines;
  logic        write_idle;
  logic        read_done;
  logic        read_busy;
  logic [8:0]  read_group;

  ctm_page_ctrl u_page_ctrl (
    .clk                (clk),
    .reset              (reset),
    .draining           (draining),
    .ingest_idle        (ingest_idle),
    .egress_empty       (egress_empty),
    .write_idle         (write_idle),
    .read_busy          (read_busy),
    .enqueue_idle       (~enq_valid),
    .close              (close),
    .close_lines        (close_lines),
    .read_done          (read_done),
    .write_page         (write_page),
    .write_layout       (write_layout),
    .write_page_unread  (write_page_unread),
    .read_page          (read_page),
    .read_layout        (read_layout),
    .read_valid_lines   (read_valid_lines),
    .read_page_unread   (read_page_unread),
    .restart            (restart),
    .drained            (drained),
    .apertures_in_count (apertures_in_count)
  );

  // --------------------------------------------------------------------------
  // Write sequence
  // --------------------------------------------------------------------------

  logic        write_grant;
  logic        write_valid;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [9:0]  write_column;
  logic [63:0] write_data;

  ctm_write_seq u_write_seq (
    .clk               (clk),
    .reset             (reset),
    .page_code         (page_code),
    .running           (running),
    .ingest_idle       (ingest_idle),
    .fifo_clear        (fifo_clear),
    .line_word_valid   (line_word_valid),
    .line_word_ready   (line_word_ready),
    .line_word_data    (line_word_data),
    .line_word_first   (line_word_first),
    .line_word_frame   (line_word_frame),
    .write_page        (write_page),
    .write_layout      (write_layout),
    .write_page_unread (write_page_unread),
    .read_page         (read_page),
    .read_group        (read_group),
    .write_grant       (write_grant),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_column      (write_column),
    .write_data        (write_data),
    .close             (close),
    .close_lines       (close_lines),
    .write_idle        (write_idle)
  );

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  logic        read_grant;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [12:0] read_row;
  logic [9:0]  read_column;
  logic [15:0] read_tag;

  ctm_read_seq u_read_seq (
    .clk                (clk),
    .reset              (reset),
    .restart            (restart),
    .page_code          (page_code),
    .read_page          (read_page),
    .read_layout        (read_layout),
    .read_valid_lines   (read_valid_lines),
    .read_page_unread   (read_page_unread),
    .tile_free          (tile_free),
    .tile_reserve       (tile_reserve),
    .tile_reserve_first (tile_reserve_first),
    .tile_reserve_last  (tile_reserve_last),
    .read_grant         (read_grant),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_column        (read_column),
    .read_tag           (read_tag),
    .read_group         (read_group),
    .read_done          (read_done),
    .read_busy          (read_busy)
  );

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------

  logic [7:0] write_check;

  ctm_ecc_encode u_ecc_encode (
    .data  (write_data),
    .check (write_check)
  );

  // --------------------------------------------------------------------------
  // Enqueue arbitration
  // --------------------------------------------------------------------------

  // A waiting write always goes first. The ingest has no back-pressure, while
  // the egress only loses time when its reads are held back.
  logic load;
  logic pick_write;

  assign load        = ~enq_valid | enq_ready;
  assign pick_write  = write_valid;
  assign write_grant = load & pick_write;
  assign read_grant  = load & read_valid & ~pick_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_valid      <= 1'b0;
      enq_write      <= 1'b0;
      enq_bank       <= 2'd0;
      enq_row        <= 13'd0;
      enq_col        <= 10'd0;
      enq_tag        <= 16'd0;
    end else if (load) begin
      enq_valid <= write_valid | read_valid;
      if (pick_write) begin
        enq_write      <= 1'b1;
        enq_bank       <= write_bank;
        enq_row        <= write_row;
        enq_col        <= write_column;
      end else if (read_valid) begin
        enq_write      <= 1'b0;
        enq_bank       <= read_bank;
        enq_row        <= read_row;
        enq_col        <= read_column;
        enq_tag        <= read_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      enq_wdata <= {write_check, write_data};
    end
  end

endmodule
