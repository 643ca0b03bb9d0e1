// ============================================================================
// ctm_addr_map.sv    SDRAM bank, row and column of a page word
// ============================================================================

module ctm_addr_map (
  input  logic [1:0]  page_code,
  input  logic        page,
  input  logic        layout,
  input  logic [10:0] line,
  input  logic [10:0] word,
  output logic [1:0]  bank,
  output logic [12:0] row,
  output logic [9:0]  column
);

  // Layout A places word (l, w) where layout R places word (w, l), so both
  // layouts reduce to the layout R map of the stored coordinates.
  logic [10:0] stored_line;
  logic [10:0] stored_word;

  assign stored_line = layout ? word : line;
  assign stored_word = layout ? line : word;

  // Tile (g, t) with g = stored_word / 4 and t = stored_line / 256
  assign column = {stored_line[7:0], stored_word[1:0]};
  assign bank   = stored_word[3:2] + stored_line[9:8];

  // Row fields {page, t, g / 4} are packed by page size
  always_comb begin
    case (page_code)
      2'd0:    row = {8'd0, page, stored_word[7:4]};
      2'd1:    row = {6'd0, page, stored_line[8], stored_word[8:4]};
      2'd2:    row = {4'd0, page, stored_line[9:8], stored_word[9:4]};
      default: row = {2'd0, page, stored_line[10:8], stored_word[10:4]};
    endcase
  end

endmodule
