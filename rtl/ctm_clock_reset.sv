// ============================================================================
// ctm_clock_reset.sv    Clock roots, ingest clock mux and resets
// ============================================================================

module ctm_clock_reset (
  input  logic sys_clk,
  input  logic cfg_clk,
  input  logic smp_clk_s,
  input  logic smp_clk_w,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic rst_sys_n,
  input  logic rst_cfg_n,
  input  logic rst_ing_n,
  input  logic ingest_select,
  output logic clk_sys,
  output logic clk_cfg,
  output logic clk_ing,
  output logic reset_sys,
  output logic reset_cfg,
  output logic ing_rst_n,
  output logic ing_clk_source
);

  // ----------------------------------------------------------------------------
  // Shift-mode root muxes
  // ----------------------------------------------------------------------------

  logic clk_strip;
  logic clk_wide;
  logic clk_ing_function;

  ctm_clock_mux u_sys_root (
    .clk_in0 (sys_clk),
    .clk_in1 (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_sys)
  );

  ctm_clock_mux u_cfg_root (
    .clk_in0 (cfg_clk),
    .clk_in1 (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_cfg)
  );

  ctm_clock_mux u_strip_root (
    .clk_in0 (smp_clk_s),
    .clk_in1 (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_strip)
  );

  ctm_clock_mux u_wide_root (
    .clk_in0 (smp_clk_w),
    .clk_in1 (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_wide)
  );

  ctm_clock_mux u_ing_root (
    .clk_in0 (clk_ing_function),
    .clk_in1 (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_ing)
  );

  // ----------------------------------------------------------------------------
  // Ingest clock select
  // ----------------------------------------------------------------------------

  logic select_wide;
  logic strip_enable;
  logic wide_enable;
  logic strip_source;

  ctm_glitch_free_mux u_ing_mux (
    .clk_strip    (clk_strip),
    .clk_wide     (clk_wide),
    .rst_n        (rst_ing_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .select_wide  (select_wide),
    .clk_out      (clk_ing_function),
    .strip_enable (strip_enable),
    .wide_enable  (wide_enable)
  );

  ctm_sync #(
    .WIDTH (2)
  ) u_source_sync (
    .clk (clk_sys),
    .d   ({wide_enable, strip_enable}),
    .q   ({ing_clk_source, strip_source})
  );

  logic switch_settled;

  assign switch_settled = ing_clk_source == select_wide && strip_source != select_wide;

  // A new select is passed on only once the previous switch has settled on
  // both sides, so that each switch runs to its end before the next. The mux
  // itself is safe under any select, which lets rst_sys_n return the select
  // to strip at once.
  always_ff @(posedge clk_sys) begin
    if (reset_sys) begin
      select_wide <= 1'b0;
    end else if (switch_settled) begin
      select_wide <= ingest_select;
    end
  end

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  logic sys_reset_synced;
  logic cfg_reset_synced;

  // sys and cfg resets assert and release on their own clock edges
  ctm_sync u_sys_reset_sync (
    .clk (clk_sys),
    .d   (!rst_sys_n),
    .q   (sys_reset_synced)
  );

  ctm_sync u_cfg_reset_sync (
    .clk (clk_cfg),
    .d   (!rst_cfg_n),
    .q   (cfg_reset_synced)
  );

  assign reset_sys = scan_mode ? !rst_sys_n : sys_reset_synced;
  assign reset_cfg = scan_mode ? !rst_cfg_n : cfg_reset_synced;

  ctm_reset_sync u_ing_reset (
    .clk        (clk_ing),
    .rst_n      (rst_ing_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (ing_rst_n)
  );

endmodule
