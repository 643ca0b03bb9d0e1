// ============================================================================
// ctm_gray_counter.sv    Binary counter with registered Gray copy
// ============================================================================

module ctm_gray_counter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(increment);

  // No reset: the clear handshake zeroes the pointer once the far side ignores it
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      gray  <= '0;
    end else begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
