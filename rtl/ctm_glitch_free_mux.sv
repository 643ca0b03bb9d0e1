// ============================================================================
// ctm_glitch_free_mux.sv    Cross-coupled glitch-free sample clock mux
// ============================================================================

module ctm_glitch_free_mux (
  input  logic clk_strip,
  input  logic clk_wide,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic select_wide,
  output logic clk_out,
  output logic strip_enable,
  output logic wide_enable
);

  // ----------------------------------------------------------------------------
  // Strip side
  // ----------------------------------------------------------------------------

  logic strip_rst_n;
  logic wide_selected_at_strip;
  logic wide_enable_at_strip;
  logic clk_strip_gated;

  ctm_reset_sync u_strip_reset (
    .clk        (clk_strip),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (strip_rst_n)
  );

  ctm_sync #(
    .WIDTH (2)
  ) u_strip_sync (
    .clk (clk_strip),
    .d   ({select_wide, wide_enable}),
    .q   ({wide_selected_at_strip, wide_enable_at_strip})
  );

  always_ff @(posedge clk_strip or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      strip_enable <= 1'b0;
    end else begin
      strip_enable <= !wide_selected_at_strip && !wide_enable_at_strip;
    end
  end

  // The gate latches the enable while the clock is low, so the gated clock
  // only starts or stops on a whole phase
  ctm_clock_gate u_strip_gate (
    .clk         (clk_strip),
    .enable      (strip_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_strip_gated)
  );

  // ----------------------------------------------------------------------------
  // Wide side
  // ----------------------------------------------------------------------------

  logic wide_rst_n;
  logic wide_selected_at_wide;
  logic strip_enable_at_wide;
  logic clk_wide_gated;

  ctm_reset_sync u_wide_reset (
    .clk        (clk_wide),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (wide_rst_n)
  );

  ctm_sync #(
    .WIDTH (2)
  ) u_wide_sync (
    .clk (clk_wide),
    .d   ({select_wide, strip_enable}),
    .q   ({wide_selected_at_wide, strip_enable_at_wide})
  );

  always_ff @(posedge clk_wide or negedge wide_rst_n) begin
    if (!wide_rst_n) begin
      wide_enable <= 1'b0;
    end else begin
      wide_enable <= wide_selected_at_wide && !strip_enable_at_wide;
    end
  end

  ctm_clock_gate u_wide_gate (
    .clk         (clk_wide),
    .enable      (wide_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_wide_gated)
  );

  // ----------------------------------------------------------------------------
  // Output
  // ----------------------------------------------------------------------------

  ctm_clock_or u_output (
    .clk_in0 (clk_strip_gated),
    .clk_in1 (clk_wide_gated),
    .clk_out (clk_out)
  );

endmodule
