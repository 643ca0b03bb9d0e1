// ============================================================================
// ctm_page_ctrl.sv    Page state, drain and half aperture count
// ============================================================================

module ctm_page_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        draining,
  input  logic        ingest_idle,
  input  logic        egress_empty,
  input  logic        write_idle,
  input  logic        read_busy,
  input  logic        enqueue_idle,

  input  logic        close,
  input  logic [11:0] close_lines,
  input  logic        read_done,

  output logic        write_page,
  output logic        write_layout,
  output logic        write_page_unread,
  output logic        read_page,
  output logic        read_layout,
  output logic [11:0] read_valid_lines,
  output logic        read_page_unread,

  output logic        restart,
  output logic        drained,
  output logic [15:0] apertures_in_count
);

  // --------------------------------------------------------------------------
  // Page state
  // --------------------------------------------------------------------------

  // page_layout is the layout of the data a page holds (0: R, 1: A),
  // page_written says whether it was filled since the last empty state, and
  // page_unread that its half aperture is closed and not yet fully read.
  logic [1:0]  page_unread;
  logic [1:0]  page_layout;
  logic [1:0]  page_written;
  logic [11:0] page_lines [2];

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      write_page   <= 1'b0;
      read_page    <= 1'b0;
      page_unread  <= 2'b00;
      page_layout  <= 2'b00;
      page_written <= 2'b00;
    end else begin
      if (close) begin
        write_page                <= ~write_page;
        page_unread[write_page]   <= 1'b1;
        page_layout[write_page]   <= write_layout;
        page_written[write_page]  <= 1'b1;
      end
      if (read_done) begin
        read_page              <= ~read_page;
        page_unread[read_page] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      page_lines[write_page] <= close_lines;
    end
  end

  // The first half aperture into a page after the empty state is in layout R
  assign write_layout      = page_layout[write_page] ^ page_written[write_page];
  assign write_page_unread = page_unread[write_page];

  assign read_layout      = page_layout[read_page];
  assign read_valid_lines = page_lines[read_page];
  assign read_page_unread = page_unread[read_page];

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  // Once everything has been read out the state returns to empty, and the
  // next half aperture is h = 0 again.
  assign restart = draining & ingest_idle & egress_empty & write_idle
                 & ~read_busy & enqueue_idle & (page_unread == 2'b00);

  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else begin
      drained <= restart;
    end
  end

  // --------------------------------------------------------------------------
  // Half apertures closed
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      apertures_in_count <= 16'd0;
    end else if (close) begin
      apertures_in_count <= apertures_in_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_close_free : assert property (@(posedge clk) disable iff (reset)
    close |-> ~page_unread[write_page]);

  a_read_closed : assert property (@(posedge clk) disable iff (reset)
    read_done |-> page_unread[read_page]);

endmodule
