// ============================================================================
// ctm_egress_stream.sv    Egress words to one sample per transfer
// ============================================================================

module ctm_egress_stream (
  input  logic        clk,
  input  logic        reset,

  input  logic        out_word_valid,
  output logic        out_word_ready,
  input  logic [63:0] out_word_data,
  input  logic        out_word_first,
  input  logic        out_word_last,

  output logic [31:0] egr_data,
  output logic        egr_valid,
  input  logic        egr_ready,
  output logic        egr_first,
  output logic        egr_last,

  output logic [15:0] apertures_out_count
);

  logic        upper_valid;
  logic [31:0] upper_data;
  logic        upper_last;
  logic        output_free;
  logic        take_word;

  // The upper sample of a word waits here while the lower one is on the port
  assign output_free    = !egr_valid || egr_ready;
  assign out_word_ready = output_free && !upper_valid;
  assign take_word      = out_word_valid && out_word_ready;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_data  <= '0;
      egr_first <= 1'b0;
      egr_last  <= 1'b0;
    end else if (output_free) begin
      if (upper_valid) begin
        egr_data  <= upper_data;
        egr_first <= 1'b0;
        egr_last  <= upper_last;
      end else if (out_word_valid) begin
        egr_data  <= out_word_data[31:0];
        egr_first <= out_word_first;
        egr_last  <= 1'b0;
      end else begin
        egr_first <= 1'b0;
        egr_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid   <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      if (output_free) begin
        egr_valid <= upper_valid || out_word_valid;
      end
      if (take_word) begin
        upper_valid <= 1'b1;
      end else if (output_free) begin
        upper_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      upper_data <= out_word_data[63:32];
      upper_last <= out_word_last;
    end
  end

  // --------------------------------------------------------------------------
  // Half apertures out
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      apertures_out_count <= '0;
    end else if (egr_valid && egr_ready && egr_last) begin
      apertures_out_count <= apertures_out_count + 16'd1;
    end
  end

endmodule
