// ============================================================================
// ctm_clock_or.sv    Clock OR cell
// ============================================================================

module ctm_clock_or (
  input  logic clk_in0,
  input  logic clk_in1,
  output logic clk_out
);

  sg13g2_or2_2 u_cell (
    .A (clk_in0),
    .B (clk_in1),
    .X (clk_out)
  );

endmodule
