// ============================================================================
// ctm_ingest_fifo.sv    Ingest sample FIFO from ing_clk to sys_clk
// ============================================================================

module ctm_ingest_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  output logic        fifo_full,
  input  logic        desc_start,
  input  logic        desc_end,
  input  logic [12:0] desc_count,
  input  logic        desc_frame,
  output logic        desc_full,
  output logic        write_side_ready,
  input  logic        port_stopped,

  input  logic        rd_clk,
  input  logic        rd_reset,
  input  logic [1:0]  page_code,
  output logic        line_word_valid,
  input  logic        line_word_ready,
  output logic [63:0] line_word_data,
  output logic        line_word_first,
  output logic        line_word_frame,
  output logic        fifo_clear,
  output logic        ingest_idle
);

  localparam int WORD_DEPTH = 4;

  // ----------------------------------------------------------------------------
  // Clear handshake
  // ----------------------------------------------------------------------------

  logic write_zero;
  logic read_running;
  logic read_flush;
  logic read_zero;
  logic flush_done;

  ctm_fifo_clear u_clear (
    .write_clk     (wr_clk),
    .write_rst_n   (wr_rst_n),
    .write_zero    (write_zero),
    .write_running (write_side_ready),
    .read_clk      (rd_clk),
    .read_reset    (rd_reset),
    .flush_done    (flush_done),
    .read_running  (read_running),
    .read_flush    (read_flush),
    .read_zero     (read_zero),
    .fifo_clear    (fifo_clear)
  );

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  logic        write_push;
  logic [12:0] write_count;
  logic [12:0] write_gray;
  logic [12:0] write_gray_held;
  logic [12:0] write_gray_published;
  logic [12:0] read_gray;
  logic [12:0] read_gray_at_write;
  logic [12:0] read_count_at_write;
  logic [12:0] write_fill;
  logic [3:0]  write_enable;

  assign write_push = push_valid && write_side_ready;

  ctm_gray_counter #(
    .WIDTH (13)
  ) u_write_pointer (
    .clk       (wr_clk),
    .clear     (write_zero),
    .increment (write_push),
    .count     (write_count),
    .gray      (write_gray)
  );

  // Publish the pointer two cycles late
  // The sample after a short line is written in the same cycle as the entry
  // that ends the line, and both pointers cross in their own synchronisers.
  // The read side takes samples of an open line until it sees the end entry,
  // so the entry must be seen first. Both crossings are bounded to 10 ns, and
  // two ing_clk cycles (20.8 ns at 96 MHz) exceed that bound plus the setup
  // and hold window. Every sys_clk edge that can capture the data pointer
  // change then comes after the edge that surely captures the entry pointer.
  always_ff @(posedge wr_clk) begin
    if (write_zero) begin
      write_gray_held      <= '0;
      write_gray_published <= '0;
    end else begin
      write_gray_held      <= write_gray;
      write_gray_published <= write_gray_held;
    end
  end

  ctm_sync #(
    .WIDTH (13)
  ) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  ctm_gray_decode #(
    .WIDTH (13)
  ) u_read_pointer_decode (
    .gray   (read_gray_at_write),
    .binary (read_count_at_write)
  );

  // One push is already on its way from the port when it looks at full
  assign write_fill = write_count - read_count_at_write;
  assign fifo_full  = write_fill >= 13'd4095;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_enable[i] = write_push && write_count[11:10] == 2'(i);
    end
  end

  // Stopped trails the published data pointer by two cycles, so the read
  // side has both pointers of the last line before it sees the stop
  logic stopped_held;
  logic stopped_delayed;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      stopped_held    <= 1'b1;
      stopped_delayed <= 1'b1;
    end else begin
      stopped_held    <= port_stopped;
      stopped_delayed <= stopped_held;
    end
  end

  // ----------------------------------------------------------------------------
  // Descriptor FIFO
  // ----------------------------------------------------------------------------

  logic        desc_pop;
  logic [15:0] desc_entry;
  logic        desc_available;
  logic        head_start;
  logic        head_end;
  logic [12:0] head_count;
  logic        head_frame;

  ctm_desc_fifo #(
    .WIDTH (16)
  ) u_desc_fifo (
    .write_clk  (wr_clk),
    .write_zero (write_zero),
    .push       ((desc_start || desc_end) && write_side_ready),
    .push_data  ({desc_start, desc_end, desc_count, desc_frame}),
    .full       (desc_full),
    .read_clk   (rd_clk),
    .read_zero  (read_zero),
    .pop        (desc_pop),
    .pop_data   (desc_entry),
    .available  (desc_available)
  );

  assign {head_start, head_end, head_count, head_frame} = desc_entry;

  // ----------------------------------------------------------------------------
  // Sample memory
  // ----------------------------------------------------------------------------

  logic [3:0]  read_enable;
  logic [9:0]  read_address;
  logic [31:0] read_data [4];

  ctm_sram_2p_1024x32 ram0 (
    .write_clk     (wr_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_count[9:0]),
    .write_data    (push_data),
    .read_clk      (rd_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0])
  );

  ctm_sram_2p_1024x32 ram1 (
    .write_clk     (wr_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_count[9:0]),
    .write_data    (push_data),
    .read_clk      (rd_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1])
  );

  ctm_sram_2p_1024x32 ram2 (
    .write_clk     (wr_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_count[9:0]),
    .write_data    (push_data),
    .read_clk      (rd_clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2])
  );

  ctm_sram_2p_1024x32 ram3 (
    .write_clk     (wr_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_count[9:0]),
    .write_data    (push_data),
    .read_clk      (rd_clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[3])
  );

  // ----------------------------------------------------------------------------
  // Read pointers
  // ----------------------------------------------------------------------------

  logic        sample_read;
  logic [12:0] read_count;
  logic [12:0] write_gray_at_read;
  logic [12:0] write_count_decoded;
  logic [12:0] write_count_at_read;
  logic        data_available;

  ctm_gray_counter #(
    .WIDTH (13)
  ) u_read_pointer (
    .clk       (rd_clk),
    .clear     (read_zero),
    .increment (sample_read),
    .count     (read_count),
    .gray      (read_gray)
  );

  ctm_sync #(
    .WIDTH (13)
  ) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray_published),
    .q   (write_gray_at_read)
  );

  ctm_gray_decode #(
    .WIDTH (13)
  ) u_write_pointer_decode (
    .gray   (write_gray_at_read),
    .binary (write_count_decoded)
  );

  always_ff @(posedge rd_clk) begin
    write_count_at_read <= write_count_decoded;
  end

  assign data_available = read_count != write_count_at_read;

  // ----------------------------------------------------------------------------
  // Line sequencer
  // ----------------------------------------------------------------------------

  logic [12:0] line_samples;
  logic        line_active;
  logic        line_frame;
  logic [12:0] position;
  logic        position_last;
  logic        end_known;
  logic        sample_from_fifo;
  logic        sample_issue;
  logic        line_begin;
  logic        line_finish;
  logic        line_chain;
  logic        next_start;
  logic [2:0]  words_committed;
  logic        word_room;
  logic        word_pop;

  assign line_samples  = 13'd512 << page_code;
  assign position_last = position == line_samples - 13'd1;
  assign word_room     = position[0] || words_committed != 3'(WORD_DEPTH);

  // While a line is open the head entry is either its end or, once the line
  // has 2N samples, the start of the next line. Without an end in view the
  // line streams samples as they arrive.
  assign end_known        = desc_available && head_end;
  assign sample_from_fifo = !read_flush && !(end_known && position >= head_count);

  // In a flush the rest of the line goes out as zeros and no new line starts
  always_comb begin
    sample_issue = 1'b0;
    if (line_active && word_room && (read_running || read_flush)) begin
      sample_issue = !sample_from_fifo || data_available;
    end
  end

  assign sample_read = sample_issue && sample_from_fifo;

  // Line start and end
  assign line_begin  = read_running && !line_active && desc_available;
  assign line_finish = sample_issue && position_last;
  assign line_chain  = line_finish && read_running && desc_available;
  assign desc_pop    = line_begin || line_chain;
  assign next_start  = line_begin || (line_chain && head_start);

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      line_active <= 1'b0;
    end else if (read_zero) begin
      line_active <= 1'b0;
    end else if (next_start) begin
      line_active <= 1'b1;
    end else if (line_finish) begin
      line_active <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (next_start) begin
      line_frame <= head_frame;
      position   <= '0;
    end else if (sample_issue) begin
      position   <= position + 13'd1;
    end
  end

  // An idle read side only ever finds a start entry at the head
  always @(posedge rd_clk) begin
    if (!rd_reset && line_begin) begin
      idle_head_is_start : assert (head_start);
    end
  end

  // ----------------------------------------------------------------------------
  // Memory read pipeline
  // ----------------------------------------------------------------------------

  // Address, enable and tag are registered together; the data appears at
  // the wrapper capture flops two cycles later
  logic       issue_valid;
  logic       issue_zero;
  logic [1:0] issue_macro;
  logic       issue_high;
  logic       issue_first;
  logic       issue_frame;
  logic       access_valid;
  logic       access_zero;
  logic [1:0] access_macro;
  logic       access_high;
  logic       access_first;
  logic       access_frame;
  logic       capture_valid;
  logic       capture_zero;
  logic [1:0] capture_macro;
  logic       capture_high;
  logic       capture_first;
  logic       capture_frame;

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      issue_valid   <= 1'b0;
      access_valid  <= 1'b0;
      capture_valid <= 1'b0;
      read_enable   <= '0;
    end else begin
      issue_valid   <= sample_issue;
      access_valid  <= issue_valid;
      capture_valid <= access_valid;
      for (int i = 0; i < 4; i++) begin
        read_enable[i] <= sample_read && read_count[11:10] == 2'(i);
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    read_address  <= read_count[9:0];
    issue_zero    <= !sample_from_fifo;
    issue_macro   <= read_count[11:10];
    issue_high    <= position[0];
    issue_first   <= position == 13'd0;
    issue_frame   <= line_frame;
    access_zero   <= issue_zero;
    access_macro  <= issue_macro;
    access_high   <= issue_high;
    access_first  <= issue_first;
    access_frame  <= issue_frame;
    capture_zero  <= access_zero;
    capture_macro <= access_macro;
    capture_high  <= access_high;
    capture_first <= access_first;
    capture_frame <= access_frame;
  end

  // ----------------------------------------------------------------------------
  // Word assembly
  // ----------------------------------------------------------------------------

  logic [31:0] sample;
  logic [31:0] low_sample;
  logic        low_first;
  logic        low_frame;
  logic        word_push;

  assign sample    = capture_zero ? 32'd0 : read_data[capture_macro];
  assign word_push = capture_valid && capture_high;

  always_ff @(posedge rd_clk) begin
    if (capture_valid && !capture_high) begin
      low_sample <= sample;
      low_first  <= capture_first;
      low_frame  <= capture_frame;
    end
  end

  // ----------------------------------------------------------------------------
  // Word buffer
  // ----------------------------------------------------------------------------

  // Words are committed at issue, so the buffer never overflows and the
  // pipeline needs no stall
  logic [65:0] word_entries [WORD_DEPTH];
  logic [1:0]  word_write_index;
  logic [1:0]  word_read_index;
  logic [2:0]  word_fill;

  assign word_pop = line_word_valid && line_word_ready;

  always_ff @(posedge rd_clk) begin
    if (word_push) begin
      word_entries[word_write_index] <= {low_frame, low_first, sample, low_sample};
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      word_write_index <= '0;
      word_read_index  <= '0;
      word_fill        <= '0;
      words_committed  <= '0;
    end else begin
      if (word_push) begin
        word_write_index <= word_write_index + 2'd1;
      end
      if (word_pop) begin
        word_read_index <= word_read_index + 2'd1;
      end
      word_fill       <= word_fill + 3'(word_push) - 3'(word_pop);
      words_committed <= words_committed + 3'(sample_issue && !position[0]) - 3'(word_pop);
    end
  end

  assign line_word_valid = word_fill != 3'd0;
  assign line_word_data  = word_entries[word_read_index][63:0];
  assign line_word_first = word_entries[word_read_index][64];
  assign line_word_frame = word_entries[word_read_index][65];

  // ----------------------------------------------------------------------------
  // Flush and idle
  // ----------------------------------------------------------------------------

  logic stopped_at_read;
  logic stopped_settled;

  ctm_sync u_stopped_sync (
    .clk (rd_clk),
    .d   (stopped_delayed),
    .q   (stopped_at_read)
  );

  always_ff @(posedge rd_clk) begin
    stopped_settled <= stopped_at_read;
  end

  assign flush_done = read_flush && !line_active && words_committed == 3'd0;

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      ingest_idle <= 1'b0;
    end else begin
      ingest_idle <= stopped_settled && (read_zero || (read_running && !line_active && !desc_available && !data_available && words_committed == 3'd0));
    end
  end

endmodule
