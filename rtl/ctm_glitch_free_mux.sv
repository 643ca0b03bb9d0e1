// ============================================================================
// ctm_glitch_free_mux.sv    Token-passing glitch-free sample clock mux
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

  localparam int SETTLE_CYCLES = 16;

  logic                             strip_rst_n;
  logic                             wide_selected_at_strip;
  logic                             acknowledge_at_strip;
  logic                             grant;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic                             settled;
  logic                             clk_strip_gated;
  logic                             acknowledge;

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
    .d   ({select_wide, acknowledge}),
    .q   ({wide_selected_at_strip, acknowledge_at_strip})
  );

  // Settling delay after reset
  // The strip side waits 16 cycles after its reset before it reads the select.
  // A select still in flight from before a coinciding rst_sys_n then cannot
  // grant the clock to a wide side whose clock is stopped.
  assign settled = &settle_count;

  always_ff @(posedge clk_strip or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // Token owner
  // The strip side holds the token from reset. It grants only a cycle after
  // its own gate enable has fallen, and after a grant it takes the token back
  // only once the acknowledge has been seen high and then low again.
  always_ff @(posedge clk_strip or negedge strip_rst_n) begin
    if (!strip_rst_n) begin
      strip_enable <= 1'b0;
      grant        <= 1'b0;
    end else if (settled) begin
      if (strip_enable) begin
        if (wide_selected_at_strip) begin
          strip_enable <= 1'b0;
        end
      end else if (grant) begin
        if (!wide_selected_at_strip && acknowledge_at_strip) begin
          grant <= 1'b0;
        end
      end else if (!acknowledge_at_strip) begin
        if (wide_selected_at_strip) begin
          grant <= 1'b1;
        end else begin
          strip_enable <= 1'b1;
        end
      end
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
  logic grant_at_wide;
  logic clk_wide_gated;

  ctm_reset_sync u_wide_reset (
    .clk        (clk_wide),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (wide_rst_n)
  );

  ctm_sync u_wide_sync (
    .clk (clk_wide),
    .d   (grant),
    .q   (grant_at_wide)
  );

  // The acknowledge follows the enable one cycle later, so that it falls
  // only after the last gated wide phase has ended
  always_ff @(posedge clk_wide or negedge wide_rst_n) begin
    if (!wide_rst_n) begin
      wide_enable <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      wide_enable <= grant_at_wide;
      acknowledge <= wide_enable;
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
