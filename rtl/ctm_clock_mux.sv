// ============================================================================
// ctm_clock_mux.sv    Clock multiplexer cell
// ============================================================================

module ctm_clock_mux (
  input  logic clk_in0,
  input  logic clk_in1,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_in0),
    .A1 (clk_in1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
