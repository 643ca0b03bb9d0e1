// ============================================================================
// ctm_read_path.sv    DFI read data correction into the egress buffer
// ============================================================================

module ctm_read_path (
  input  logic        clk,
  input  logic        reset,

  input  logic [71:0] dfi_rddata,
  input  logic        dfi_rddata_valid,

  input  logic        rd_issue,
  input  logic [15:0] rd_issue_tag,

  output logic        buf_wr_en,
  output logic        buf_wr_tile,
  output logic [9:0]  buf_wr_addr,
  output logic [63:0] buf_wr_data,

  output logic [15:0] ecc_corrected_count,
  output logic [15:0] ecc_uncorrectable_count,
  output logic [15:0] stray_beat_count
);

  // Reads are issued at least four cycles apart, so a depth of 16 covers a
  // PHY that returns the last beat of a read up to 60 cycles after rd_issue.
  localparam int TAG_DEPTH = 16;
  localparam int TAG_BITS  = 4;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic [71:0] port_data;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_data <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dfi_rddata_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Tag FIFO
  // --------------------------------------------------------------------------

  logic [15:0]         tag_memory [TAG_DEPTH];
  logic [TAG_BITS-1:0] tag_write_pointer;
  logic [TAG_BITS-1:0] tag_read_pointer;
  logic [TAG_BITS:0]   tag_count;
  logic [1:0]          beat;
  logic                beat_expected;
  logic                beat_taken;
  logic                tag_pop;
  logic [15:0]         tag;

  // A beat with no READ outstanding is dropped before it can move the beat
  // counter or pop a tag, because a stale tag would misplace every later
  // burst until the next reset.
  assign beat_expected = (tag_count != '0);
  assign beat_taken    = port_valid && beat_expected;
  assign tag_pop       = beat_taken && (beat == 2'd3);
  assign tag           = tag_memory[tag_read_pointer];

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      tag_memory[tag_write_pointer] <= rd_issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= '0;
      tag_read_pointer  <= '0;
      tag_count         <= '0;
      beat              <= '0;
    end else begin
      if (rd_issue) begin
        tag_write_pointer <= tag_write_pointer + 1'b1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 1'b1;
      end
      if (rd_issue && !tag_pop) begin
        tag_count <= tag_count + 1'b1;
      end else if (tag_pop && !rd_issue) begin
        tag_count <= tag_count - 1'b1;
      end
      if (beat_taken) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Correction and corrected register
  // --------------------------------------------------------------------------

  logic [63:0] corrected;
  logic        single_error;
  logic        double_error;
  logic [3:0]  zero_mask;
  logic        stride4;
  logic        tile;
  logic [9:0]  base;
  logic        beat_zero;
  logic [9:0]  beat_offset;
  logic        corrected_event;
  logic        uncorrectable_event;
  logic        stray_event;

  ctm_ecc_decode u_decode (
    .code         (port_data),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  assign zero_mask   = tag[15:12];
  assign stride4     = tag[11];
  assign tile        = tag[10];
  assign base        = tag[9:0];
  assign beat_zero   = zero_mask[beat];
  assign beat_offset = stride4 ? {6'd0, beat, 2'd0} : {8'd0, beat};

  always_ff @(posedge clk) begin
    buf_wr_tile <= tile;
    buf_wr_addr <= base + beat_offset;
    if (beat_zero) begin
      buf_wr_data <= '0;
    end else begin
      buf_wr_data <= corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buf_wr_en           <= 1'b0;
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
      stray_event         <= 1'b0;
    end else begin
      buf_wr_en           <= beat_taken;
      corrected_event     <= beat_taken && !beat_zero && single_error;
      uncorrectable_event <= beat_taken && !beat_zero && double_error;
      stray_event         <= port_valid && !beat_expected;
    end
  end

  // --------------------------------------------------------------------------
  // Error and stray beat counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
      stray_beat_count        <= '0;
    end else begin
      if (corrected_event) begin
        ecc_corrected_count <= ecc_corrected_count + 16'd1;
      end
      if (uncorrectable_event) begin
        ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
      end
      if (stray_event) begin
        stray_beat_count <= stray_beat_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Immediate assertions, because the bench simulator samples concurrent
  // ones after the clock edge has updated the registers.
  always @(posedge clk) begin
    if (!reset) begin
      if (rd_issue && !tag_pop) begin
        tag_overflow : assert (!tag_count[TAG_BITS]);
      end
    end
  end

endmodule
