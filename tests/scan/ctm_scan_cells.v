// ============================================================================
// ctm_scan_cells.v    Clock gate cells for gate-level scan simulation
// ============================================================================
// The Liberty reader leaves out cells that the kit describes by a state
// table. These two follow the kit's tables: the enable is latched while CLK
// is low and gates the clock while it is high.

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
