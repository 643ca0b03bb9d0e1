// ============================================================================
// ctm_ecc_decode.sv    Hsiao (72,64) syndrome and single-bit correction
// ============================================================================

module ctm_ecc_decode (
  input  logic [71:0] code,
  output logic [63:0] data,
  output logic        single_error,
  output logic        double_error
);

  // Same columns as the encoder
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  logic [7:0]  expected_check;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        check_bit_error;

  ctm_ecc_encode u_encode (
    .data  (code[63:0]),
    .check (expected_check)
  );

  assign syndrome = expected_check ^ code[71:64];

  // Data bit correction
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  // A one-hot syndrome points at a check bit, whose data needs no change
  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 8'd1)) == '0);

  // Any other nonzero syndrome (even weight, or odd weight matching no
  // column) is reported as uncorrectable, and the data passes unchanged.
  assign data = code[63:0] ^ flip;
  assign single_error = (|flip) || check_bit_error;
  assign double_error = (syndrome != '0) && !single_error;

endmodule
