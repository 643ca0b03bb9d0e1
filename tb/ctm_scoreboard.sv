`timescale 1ns/1ps
// ============================================================================
// ctm_scoreboard.sv    Expected azimuth output from the ingest stream
// ============================================================================

module ctm_scoreboard (
  input  logic        ing_clock,
  input  logic        rst_ing_n,
  input  logic [31:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_line,
  input  logic        ing_frame,
  input  logic        sys_clk,
  input  logic        rst_sys_n,
  input  logic [31:0] egr_data,
  input  logic        egr_valid,
  input  logic        egr_ready,
  input  logic        egr_first,
  input  logic        egr_last
);

  localparam int GROUP_NONE  = 0;
  localparam int GROUP_ALONE = -1;

  typedef struct packed {
    longint first_line;
    int     lines;
    int     words;
    int     index;
  } aperture_t;

  // --------------------------------------------------------------------------
  // Settings and results
  // --------------------------------------------------------------------------
  // words is N, the words of a line and the lines of a half aperture.
  // Lines begun while damage_window is set may lose a tail of samples
  // (ingest overflow); reset_tail_lines is how many complete lines before an
  // ingest reset may still be lost with the line in progress.

  bit     check_enable      = 1'b0;
  int     words             = 256;
  bit     damage_window     = 1'b0;
  int     reset_tail_lines  = 8;
  int     errors            = 0;

  // Ingest release
  // Samples at the first release_ignored edges after rst_ing_n rises are not
  // taken. With rearm_at_release the model takes the first frame after that.
  int     release_ignored   = 0;
  bit     rearm_at_release  = 1'b0;
  int     release_edges     = 0;

  // Line start number drop_whole_line (counted in line_starts) finds the
  // descriptor FIFO full. It is lost whole, and its frame mark moves to the
  // next line taken.
  longint drop_whole_line   = -1;
  longint line_starts       = 0;

  int     apertures_closed  = 0;
  int     apertures_output  = 0;
  int     frames_accepted   = 0;
  int     lines_cut         = 0;
  int     lines_damaged     = 0;
  longint samples_dropped   = 0;
  longint samples_accepted  = 0;
  longint samples_output    = 0;
  int     corrupted_words   = 0;

  realtime in_first  [int];
  realtime in_last   [int];
  realtime out_first [int];
  realtime out_last  [int];

  // --------------------------------------------------------------------------
  // Stored lines, each exactly 2N samples after padding
  // --------------------------------------------------------------------------

  int unsigned samples    [$];
  int          line_sent  [$];
  int          line_group [$];
  int          line_cut   [$];
  longint      line_base  = 0;
  longint      line_count = 0;

  aperture_t closed [$];
  bit        open_active     = 1'b0;
  longint    open_first_line = 0;
  int        open_lines      = 0;
  int        open_index      = 0;
  int        next_index      = 0;
  int        group_serial    = 0;

  // --------------------------------------------------------------------------
  // Ingest port model
  // --------------------------------------------------------------------------

  bit          armed        = 1'b0;
  bit          in_frame     = 1'b0;
  bit          line_open    = 1'b0;
  bit          line_full    = 1'b0;
  bit          cut_counted  = 1'b0;
  bit          line_lost    = 1'b0;
  bit          frame_moved  = 1'b0;
  int          line_mark    = GROUP_NONE;
  int unsigned current [$];

  logic [63:0] corruption      [logic [63:0]];
  bit          corruption_seen [logic [63:0]];

  // --------------------------------------------------------------------------
  // Egress state
  // --------------------------------------------------------------------------

  longint      out_position   = 0;
  int          reset_cycles   = 0;
  int          run_cycles     = 0;
  logic        last_valid     = 1'b0;
  logic        last_ready     = 1'b0;
  logic [31:0] last_data      = '0;
  logic        last_first     = 1'b0;
  logic        last_last      = 1'b0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR scoreboard (%0t): %s", $time, message);
  endfunction

  function automatic void restart_numbering();
    next_index = 0;
  endfunction

  function automatic void open_aperture();
    if (open_active)
      return;
    open_active     = 1'b1;
    open_first_line = line_count;
    open_lines      = 0;
    open_index      = next_index;
    next_index++;
    in_first[open_index] = $realtime;
  endfunction

  function automatic void close_aperture();
    if (open_active && open_lines > 0) begin
      closed.push_back('{first_line: open_first_line, lines: open_lines,
                         words: words, index: open_index});
      apertures_closed++;
    end
    open_active = 1'b0;
  endfunction

  function automatic void begin_line();
    open_aperture();
    current.delete();
    line_open   = 1'b1;
    line_full   = 1'b0;
    cut_counted = 1'b0;
    line_mark   = damage_window ? GROUP_ALONE : GROUP_NONE;
  endfunction

  function automatic void end_line();
    int length;
    if (!line_open)
      return;
    length = current.size();
    for (int i = 0; i < 2 * words; i++)
      samples.push_back(i < length ? current[i] : 32'd0);
    line_sent.push_back(length);
    line_group.push_back(line_mark);
    line_cut.push_back(-1);
    line_count++;
    open_lines++;
    line_open = 1'b0;
    line_full = length == 2 * words;
    current.delete();
    if (open_lines == words)
      close_aperture();
  endfunction

  function automatic void arm();
    armed       = 1'b1;
    in_frame    = 1'b0;
    line_lost   = 1'b0;
    frame_moved = 1'b0;
  endfunction

  // Stop: the line in progress is closed as a short line, then the half
  // aperture.
  function automatic void stop();
    end_line();
    close_aperture();
    armed     = 1'b0;
    in_frame  = 1'b0;
    line_full = 1'b0;
  endfunction

  // Ingest reset: the line in progress and up to reset_tail_lines complete
  // lines before it may be lost from any sample on, in stream order, and the
  // half aperture closes with what is left.
  function automatic void ingest_reset();
    if (armed && in_frame && open_active) begin
      longint first;
      group_serial++;
      if (line_open)
        line_mark = group_serial;
      first = line_count - reset_tail_lines;
      if (first < open_first_line)
        first = open_first_line;
      for (longint line = first; line < line_count; line++) begin
        int slot;
        slot = int'(line - line_base);
        line_group[slot] = group_serial;
      end
      end_line();
      close_aperture();
    end
    armed     = 1'b0;
    in_frame  = 1'b0;
    line_open = 1'b0;
    line_full = 1'b0;
  endfunction

  function automatic void system_reset();
    armed       = 1'b0;
    in_frame    = 1'b0;
    line_open   = 1'b0;
    line_full   = 1'b0;
    open_active = 1'b0;
    closed.delete();
    samples.delete();
    line_sent.delete();
    line_group.delete();
    line_cut.delete();
    line_base        = line_count;
    out_position     = 0;
    next_index       = 0;
    apertures_closed = 0;
    apertures_output = 0;
  endfunction

  function automatic void accept(input logic [31:0] data, input logic line_mark_in,
                                 input logic frame_mark_in);
    if (!armed)
      return;
    if (!in_frame) begin
      if (!(line_mark_in && frame_mark_in))
        return;
      in_frame = 1'b1;
    end
    if (line_mark_in) begin
      end_line();
      line_starts++;
      line_lost = line_starts == drop_whole_line;
      if (frame_mark_in)
        frames_accepted++;
      if (line_lost) begin
        frame_moved |= frame_mark_in;
        lines_damaged++;
        samples_dropped++;
        return;
      end
      if (frame_mark_in || frame_moved) begin
        close_aperture();
        frame_moved = 1'b0;
      end
      begin_line();
    end else if (line_lost) begin
      samples_dropped++;
      return;
    end else if (!line_open) begin
      if (line_full && !cut_counted) begin
        lines_cut++;
        cut_counted = 1'b1;
      end
      return;
    end
    current.push_back(data);
    samples_accepted++;
    in_last[open_index] = $realtime;
    if (current.size() == 2 * words)
      end_line();
  endfunction

  // The port counters restart with an ingest reset.
  always @(posedge ing_clock) begin
    if (check_enable) begin
      if (rst_ing_n !== 1'b1) begin
        if (armed)
          ingest_reset();
        frames_accepted = 0;
        lines_cut       = 0;
        lines_damaged   = 0;
        samples_dropped = 0;
        release_edges   = 0;
      end else begin
        if (release_edges < 1_000_000)
          release_edges++;
        if (release_edges == 1 && rearm_at_release) begin
          arm();
          rearm_at_release = 1'b0;
        end
        if (ing_valid === 1'b1 && release_edges > release_ignored)
          accept(ing_data, ing_line, ing_frame);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Egress check
  // --------------------------------------------------------------------------

  function automatic void note_corruption(input logic [63:0] original,
                                          input logic [63:0] delivered);
    corruption[original] = delivered;
  endfunction

  function automatic longint pending_samples();
    longint total;
    total = 0;
    foreach (closed[i])
      total += 2 * longint'(closed[i].words) * closed[i].words;
    return total - out_position;
  endfunction

  // Damaged lines whose cut has been seen in the output so far
  function automatic void damage_seen(output int lines, output longint dropped);
    lines   = 0;
    dropped = 0;
    foreach (line_group[slot])
      if (line_group[slot] == GROUP_ALONE && line_cut[slot] >= 0) begin
        lines++;
        dropped += line_sent[slot] - line_cut[slot];
      end
  endfunction

  function automatic bit ingest_open();
    return open_active || line_open;
  endfunction

  function automatic int unsigned stored(input longint line, input int bin, input int line_words);
    int index;
    index = int'(line - line_base) * 2 * line_words + bin;
    return samples[index];
  endfunction

  // Lines of a reset group must form a prefix of the stream; a lone damaged
  // line keeps a prefix of its own samples.
  function automatic void finish_aperture(input aperture_t record);
    int  group;
    bit  broken;
    int  kept;
    if (record.first_line != line_base)
      error($sformatf("half aperture %0d does not start at the oldest stored line", record.index));
    for (int line = 0; line < record.lines; line++) begin
      int slot;
      slot = int'(record.first_line + line - line_base);
      kept = line_cut[slot] < 0 ? line_sent[slot] : line_cut[slot];
      if (line_group[slot] == GROUP_ALONE && kept < line_sent[slot]) begin
        lines_damaged++;
        samples_dropped += line_sent[slot] - kept;
      end
    end
    for (int line = 0; line < record.lines; line++) begin
      int slot;
      slot  = int'(record.first_line + line - line_base);
      group = line_group[slot];
      if (group <= 0)
        continue;
      broken = 1'b0;
      for (int other = line; other < record.lines; other++) begin
        int other_slot;
        other_slot = int'(record.first_line + other - line_base);
        if (line_group[other_slot] != group)
          continue;
        kept = line_cut[other_slot] < 0 ? line_sent[other_slot] : line_cut[other_slot];
        if (broken && kept != 0)
          error($sformatf("half aperture %0d line %0d has data after an earlier line was cut by the reset",
                          record.index, other));
        if (kept < line_sent[other_slot])
          broken = 1'b1;
        line_group[other_slot] = GROUP_NONE;
      end
    end
    for (int line = 0; line < record.lines; line++) begin
      for (int i = 0; i < 2 * record.words; i++)
        void'(samples.pop_front());
      void'(line_sent.pop_front());
      void'(line_group.pop_front());
      void'(line_cut.pop_front());
      line_base++;
    end
    apertures_output++;
  endfunction

  function automatic void check_output(input logic [31:0] data, input logic first,
                                       input logic last);
    aperture_t   record;
    longint      total;
    int          bin;
    int          line;
    int          slot;
    int unsigned expected;

    if (closed.size() == 0) begin
      error($sformatf("output sample %h with no half aperture closed", data));
      return;
    end
    record = closed[0];
    total  = 2 * longint'(record.words) * record.words;

    // Order: word group, egress tile, line within the tile, bin
    line = int'((out_position / 2048) % (record.words / 256)) * 256 + int'((out_position / 8) % 256);
    bin  = int'(out_position / (8 * record.words)) * 8 + int'(out_position % 8);

    expected = 32'd0;
    if (line < record.lines) begin
      slot     = int'(record.first_line + line - line_base);
      expected = stored(record.first_line + line, bin, record.words);
      if (line_group[slot] != GROUP_NONE) begin
        if (line_cut[slot] >= 0) begin
          expected = 32'd0;
        end else if (data === 32'd0 && expected != 32'd0) begin
          line_cut[slot] = bin;
          expected       = 32'd0;
        end
      end
      if (data !== expected && expected != 32'd0) begin
        logic [63:0] word;
        int          even;
        even        = bin & ~1;
        word[31:0]  = stored(record.first_line + line, even, record.words);
        word[63:32] = stored(record.first_line + line, even + 1, record.words);
        if (corruption.exists(word)) begin
          logic [63:0] delivered;
          delivered = corruption[word];
          expected  = bin[0] ? delivered[63:32] : delivered[31:0];
          if (!corruption_seen.exists(word)) begin
            corruption_seen[word] = 1'b1;
            corrupted_words++;
          end
        end
      end
    end

    if (data !== expected)
      error($sformatf("half aperture %0d line %0d bin %0d: output %h, expected %h",
                      record.index, line, bin, data, expected));
    if (first !== (out_position == 0))
      error($sformatf("half aperture %0d sample %0d: egr_first %b", record.index,
                      out_position, first));
    if (last !== (out_position == total - 1))
      error($sformatf("half aperture %0d sample %0d: egr_last %b", record.index,
                      out_position, last));

    if (out_position == 0)
      out_first[record.index] = $realtime;
    out_last[record.index] = $realtime;
    samples_output++;
    out_position++;
    if (out_position == total) begin
      finish_aperture(record);
      void'(closed.pop_front());
      out_position = 0;
    end
  endfunction

  always @(posedge sys_clk) begin
    if (rst_sys_n !== 1'b1) begin
      reset_cycles++;
      run_cycles = 0;
      armed      = 1'b0;
      if (reset_cycles == 3)
        system_reset();
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end

    if (check_enable) begin
      if ((reset_cycles >= 4 || run_cycles == 1) && egr_valid !== 1'b0)
        error("egr_valid high while the system domain is in reset");
      if (reset_cycles == 0 && run_cycles > 1) begin
        if ($isunknown({egr_valid, egr_first, egr_last}))
          error("egress control outputs unknown");
        if (last_valid && !last_ready &&
            (egr_valid !== 1'b1 || egr_data !== last_data || egr_first !== last_first ||
             egr_last !== last_last))
          error("egress sample changed or withdrawn before it was taken");
      end
      if (reset_cycles < 3 && egr_valid === 1'b1 && egr_ready === 1'b1)
        check_output(egr_data, egr_first, egr_last);
    end

    last_valid = egr_valid === 1'b1 && reset_cycles == 0;
    last_ready = egr_ready;
    last_data  = egr_data;
    last_first = egr_first;
    last_last  = egr_last;
  end

  function automatic void summary();
    $display("scoreboard: %0d samples in, %0d out, %0d half apertures closed, %0d output, %0d frames, %0d lines cut, %0d lines damaged, %0d samples dropped, %0d corrupted words seen",
             samples_accepted, samples_output, apertures_closed, apertures_output,
             frames_accepted, lines_cut, lines_damaged, samples_dropped, corrupted_words);
  endfunction

endmodule
