// ============================================================================
// ctm_write_seq.sv    Ingest word positions and write addresses
// ============================================================================

module ctm_write_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  page_code,
  input  logic        running,
  input  logic        ingest_idle,
  input  logic        fifo_clear,

  input  logic        line_word_valid,
  output logic        line_word_ready,
  input  logic [63:0] line_word_data,
  input  logic        line_word_first,
  input  logic        line_word_frame,

  input  logic        write_page,
  input  logic        write_layout,
  input  logic        write_page_unread,
  input  logic        read_page,
  input  logic [8:0]  read_group,

  input  logic        write_grant,
  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [12:0] write_row,
  output logic [9:0]  write_column,
  output logic [63:0] write_data,

  output logic        close,
  output logic [11:0] close_lines,
  output logic        write_idle
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // Two entries keep line_word_ready a plain register at full rate.
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_first;
  logic [1:0]  buffer_frame;
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_push;
  logic        buffer_pop;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_first;
  logic        head_frame;

  assign buffer_push = line_word_valid & line_word_ready;

  always_comb begin
    buffer_count_next = buffer_count;
    if (buffer_push & ~buffer_pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end
    if (buffer_pop & ~buffer_push) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_tail]  <= line_word_data;
      buffer_first[buffer_tail] <= line_word_first;
      buffer_frame[buffer_tail] <= line_word_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_head     <= 1'b0;
      buffer_tail     <= 1'b0;
      buffer_count    <= 2'd0;
      line_word_ready <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= ~buffer_tail;
      end
      if (buffer_pop) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count    <= buffer_count_next;
      line_word_ready <= buffer_count_next != 2'd2;
    end
  end

  assign head_valid = buffer_count != 2'd0;
  assign head_data  = buffer_data[buffer_head];
  assign head_first = buffer_first[buffer_head];
  assign head_frame = buffer_frame[buffer_head];

  // --------------------------------------------------------------------------
  // Page size
  // --------------------------------------------------------------------------

  logic [10:0] last_word;
  logic [11:0] page_lines;

  assign last_word  = {page_code == 2'd3, page_code[1], page_code != 2'd0, 8'hFF};
  assign page_lines = {1'b0, last_word} + 12'd1;

  // --------------------------------------------------------------------------
  // Close and interlock decisions
  // --------------------------------------------------------------------------

  logic [10:0] word_count;
  logic [11:0] line_count;
  logic        clear_pending;
  logic        stage_valid;

  logic        page_full;
  logic        at_boundary;
  logic        frame_start;
  logic        stop_seen;
  logic        close_wanted;
  logic        line_allowed;
  logic        stage_free;
  logic        advance;

  assign page_full   = line_count == page_lines;
  assign at_boundary = (word_count == 11'd0) & ~page_full;
  assign frame_start = head_valid & head_first & head_frame;
  assign stop_seen   = ~running & ingest_idle;

  assign close_wanted = page_full
                      | (at_boundary & (line_count != 12'd0)
                         & (frame_start | (~head_valid & (clear_pending | stop_seen))));

  // Close only once the last write has left the stage and the page's previous
  // half aperture has been read, so that the page state is free to take it.
  assign close       = close_wanted & ~stage_valid & ~write_page_unread;
  assign close_lines = line_count;

  // Line l of the page may be written once word group l/4 of its old
  // contents has been read.
  assign line_allowed = ~write_page_unread
                      | ((read_page == write_page) & (read_group > line_count[10:2]));

  assign stage_free = ~stage_valid | write_grant;
  assign advance    = head_valid & ~close_wanted & line_allowed & stage_free;
  assign buffer_pop = advance;

  // --------------------------------------------------------------------------
  // Word and line position
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 11'd0;
      line_count <= 12'd0;
    end else if (close) begin
      line_count <= 12'd0;
    end else if (advance) begin
      if (word_count == last_word) begin
        word_count <= 11'd0;
        line_count <= line_count + 12'd1;
      end else begin
        word_count <= word_count + 11'd1;
      end
    end
  end

  // A fifo_clear pulse follows the last word of its line, so it is held
  // until that word has been placed and then closes at the line boundary.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end else if (fifo_clear) begin
      clear_pending <= 1'b1;
    end else if (at_boundary & (head_valid | (line_count == 12'd0) | close)) begin
      clear_pending <= 1'b0;
    end
  end

  assign write_idle = ~head_valid & ~stage_valid & ~clear_pending
                    & (word_count == 11'd0) & (line_count == 12'd0);

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  logic [1:0]  mapped_bank;
  logic [12:0] mapped_row;
  logic [9:0]  mapped_column;

  ctm_addr_map u_write_map (
    .page_code (page_code),
    .page      (write_page),
    .layout    (write_layout),
    .line      (line_count[10:0]),
    .word      (word_count),
    .bank      (mapped_bank),
    .row       (mapped_row),
    .column    (mapped_column)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= 1'b1;
    end else if (write_grant) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      write_data   <= head_data;
      write_bank   <= mapped_bank;
      write_row    <= mapped_row;
      write_column <= mapped_column;
    end
  end

  assign write_valid = stage_valid;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Every line arrives as exactly N words with the first one marked
  a_line_start : assert property (@(posedge clk) disable iff (reset)
    advance |-> (head_first == (word_count == 11'd0)));

  a_grant_valid : assert property (@(posedge clk) disable iff (reset)
    write_grant |-> stage_valid);

endmodule
