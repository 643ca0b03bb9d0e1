// ============================================================================
// ctm_event_counter.sv    Wrapping event counter with Gray output
// ============================================================================

module ctm_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(increment);

  // Gray output is registered so that the register file sees one bit change per step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      gray  <= '0;
    end else begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
