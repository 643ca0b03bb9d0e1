`timescale 1ns/1ps
// ============================================================================
// ctm_egress_sink.sv    Ready pattern of the azimuth compressor
// ============================================================================

module ctm_egress_sink (
  input  logic clk,
  output logic egr_ready
);

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PACED  = 2;
  localparam int READY_STALL  = 3;

  // A paced sink takes one sample every pace_cycles cycles, the rate of the
  // ingest at one sample every two sys_clk cycles.
  int        mode          = READY_ALWAYS;
  int        ready_percent = 50;
  int        pace_cycles   = 2;
  int        pace_count    = 0;
  bit [31:0] random_state  = 32'h510e527f;

  initial
    egr_ready = 1'b0;

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h9b05688c;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin
    case (mode)
      READY_ALWAYS:
        egr_ready <= 1'b1;
      READY_RANDOM:
        egr_ready <= (next_random() % 100) < ready_percent;
      READY_PACED: begin
        pace_count++;
        if (pace_count >= pace_cycles)
          pace_count = 0;
        egr_ready <= pace_count == 0;
      end
      default:
        egr_ready <= 1'b0;
    endcase
  end

endmodule
