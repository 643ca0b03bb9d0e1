// ============================================================================
// ctm_ingest_port.sv    Ingest stream port, line framing and counters
// ============================================================================

module ctm_ingest_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_line,
  input  logic        ing_frame,
  input  logic        running,
  input  logic [1:0]  page_code,
  output logic        push_valid,
  output logic [31:0] push_data,
  input  logic        fifo_full,
  output logic        desc_start,
  output logic        desc_end,
  output logic [12:0] desc_count,
  output logic        desc_frame,
  input  logic        desc_full,
  input  logic        write_side_ready,
  output logic        port_stopped,
  output logic [15:0] samples_dropped_gray,
  output logic [15:0] lines_damaged_gray,
  output logic [15:0] lines_cut_gray,
  output logic [15:0] frames_gray
);

  // ----------------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------------

  logic [31:0] in_data;
  logic        in_valid;
  logic        in_line;
  logic        in_frame;

  always_ff @(posedge clk) begin
    in_data <= ing_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_line  <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= ing_valid;
      in_line  <= ing_line;
      in_frame <= ing_frame;
    end
  end

  // ----------------------------------------------------------------------------
  // Run flag
  // ----------------------------------------------------------------------------

  logic running_at_port;

  ctm_sync u_running_sync (
    .clk (clk),
    .d   (running),
    .q   (running_at_port)
  );

  // ----------------------------------------------------------------------------
  // Line decisions
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LINE_NONE,
    LINE_OPEN,
    LINE_COMPLETE
  } line_state_t;

  line_state_t line_state;
  logic        accepting;
  logic        in_sync;
  logic        frame_pending;
  logic        line_keep;
  logic        line_dropping;
  logic        line_cut_seen;
  logic [12:0] position;
  logic [12:0] written;
  logic [12:0] line_samples;

  logic        new_line;
  logic        line_start;
  logic        line_sample;
  logic        extra_sample;
  logic        sample_taken;
  logic        sample_keep;
  logic        sample_dropping;
  logic        sample_push;
  logic        sample_lost;
  logic [12:0] sample_position;
  logic [12:0] written_before;
  logic [12:0] written_after;
  logic        sample_last;
  logic        close_previous;
  logic        close_complete;
  logic        start_entry;
  logic        end_entry;

  // page_code only changes while the ingest is stopped
  assign line_samples = 13'd512 << page_code;
  assign accepting    = running_at_port && write_side_ready;

  assign new_line     = in_valid && in_line;
  assign line_start   = new_line && accepting && (in_sync || in_frame);
  assign line_sample  = in_valid && !in_line && accepting && line_state == LINE_OPEN;
  assign extra_sample = in_valid && !in_line && accepting && line_state == LINE_COMPLETE;

  // A line with no descriptor room is dropped whole
  assign sample_taken    = line_start || line_sample;
  assign sample_keep     = line_start ? !desc_full : line_keep;
  assign sample_dropping = line_start ? 1'b0 : line_dropping;
  assign sample_push     = sample_taken && sample_keep && !sample_dropping && !fifo_full;
  assign sample_lost     = sample_taken && !sample_push;
  assign sample_position = line_start ? 13'd0 : position;
  assign written_before  = line_start ? 13'd0 : written;
  assign written_after   = written_before + 13'(sample_push);
  assign sample_last     = sample_taken && sample_position == line_samples - 13'd1;

  // A stop closes the open line at once as a short line
  assign close_previous = line_state == LINE_OPEN && (new_line || !running_at_port) && write_side_ready;
  assign close_complete = sample_last && sample_keep;

  // Descriptor entries
  // A line that reaches 2N written samples needs no end entry, because the
  // read side stops there by itself. The end of a short line and the start
  // of the line that closes it share one entry.
  assign start_entry = line_start && sample_keep;
  assign end_entry   = (close_previous && line_keep) || (close_complete && written_after != line_samples);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state    <= LINE_NONE;
      in_sync       <= 1'b0;
      frame_pending <= 1'b0;
      line_keep     <= 1'b0;
      line_dropping <= 1'b0;
      line_cut_seen <= 1'b0;
      position      <= '0;
      written       <= '0;
    end else if (!accepting) begin
      line_state    <= LINE_NONE;
      in_sync       <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      if (line_start) begin
        line_state    <= LINE_OPEN;
        line_keep     <= sample_keep;
        line_cut_seen <= 1'b0;
        if (in_frame) begin
          in_sync <= 1'b1;
        end
        if (sample_keep) begin
          frame_pending <= 1'b0;
        end else if (in_frame) begin
          frame_pending <= 1'b1;
        end
      end else if (new_line) begin
        line_state <= LINE_NONE;
      end
      if (sample_taken) begin
        position      <= sample_position + 13'd1;
        written       <= written_after;
        line_dropping <= sample_dropping || sample_lost;
        if (sample_last) begin
          line_state <= LINE_COMPLETE;
        end
      end
      if (extra_sample) begin
        line_cut_seen <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // FIFO outputs
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    push_data  <= in_data;
    desc_frame <= in_frame || frame_pending;
    if (close_previous) begin
      desc_count <= written;
    end else begin
      desc_count <= written_after;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      desc_start <= 1'b0;
      desc_end   <= 1'b0;
    end else begin
      push_valid <= sample_push;
      desc_start <= start_entry;
      desc_end   <= end_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_stopped <= 1'b1;
    end else begin
      port_stopped <= !running_at_port && line_state != LINE_OPEN && !desc_start && !desc_end;
    end
  end

  // ----------------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------------

  logic damaged_event;
  logic cut_event;
  logic frame_event;

  assign damaged_event = sample_lost && (line_start || !line_dropping);
  assign cut_event     = extra_sample && !line_cut_seen;
  assign frame_event   = line_start && in_frame;

  ctm_event_counter u_samples_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (sample_lost),
    .gray      (samples_dropped_gray)
  );

  ctm_event_counter u_lines_damaged (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (damaged_event),
    .gray      (lines_damaged_gray)
  );

  ctm_event_counter u_lines_cut (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (cut_event),
    .gray      (lines_cut_gray)
  );

  ctm_event_counter u_frames (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (frame_event),
    .gray      (frames_gray)
  );

endmodule
