`timescale 1ns/1ps
// ============================================================================
// ctm_window_tb.sv    Start of the steady power window
// ============================================================================

module ctm_window_tb;

  ctm_tb u_bench ();

  // --------------------------------------------------------------------------
  // First egress sample
  // --------------------------------------------------------------------------

  realtime first_sample_ns = -1.0;
  longint  samples         = 0;

  always @(posedge u_bench.sys_clk) begin
    if (u_bench.dut.egr_valid === 1'b1 && u_bench.dut.egr_ready === 1'b1) begin
      if (samples == 0)
        first_sample_ns = $realtime;
      samples++;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  final begin
    if (samples == 0)
      $display("window: no egress sample, run ends at %0.3f ns", $realtime);
    else begin
      $display("window: first egress sample at %0.3f ns, run ends at %0.3f ns", first_sample_ns, $realtime);
      $display("window: %0d egress samples", samples);
    end
  end

endmodule
