`timescale 1ns/1ps
// ============================================================================
// ctm_long_tb.sv    Largest page through the first in-place rewrite
// ============================================================================

module ctm_long_tb;

  ctm_tb u_bench ();

  localparam int CODE        = 3;
  localparam int WORDS       = 256 << CODE;
  localparam int LINE_LENGTH = 2 * WORDS;
  localparam int TAIL_LINES  = 512;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Half apertures 0 and 1 fill both pages without reads, half aperture 2 is
  // the first written in place behind the read-out of 0, and the run ends a
  // quarter of the way into half aperture 3. The egress takes one sample in
  // every two cycles, the rate of the ingest.

  initial begin
    logic [31:0] value;
    realtime     begin_time;
    longint      lines;

    wait (u_bench.started);
    lines = 3 * WORDS + TAIL_LINES;
    u_bench.watchdog(3.0 * lines * LINE_LENGTH * u_bench.sys_period / 1000.0);
    u_bench.u_phy.latency_extra  = 1;
    u_bench.u_phy.latency_spread = 2;

    u_bench.program_registers(1'b0, CODE, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();
    u_bench.start_and_arm();
    begin_time = $realtime;

    u_bench.u_egress.mode               = u_bench.u_egress.READY_PACED;
    u_bench.u_ingest.sample_interval_ns = 2.0 * u_bench.sys_period;
    u_bench.send_lines(int'(lines), LINE_LENGTH, 1'b1);
    u_bench.watch_overflow();

    // Progress, once per half aperture
    for (int aperture = 1; aperture <= 3; aperture++) begin
      while (u_bench.u_ingest.lines_sent < aperture * WORDS && u_bench.u_ingest.busy)
        u_bench.sys_wait(20000);
      $display("long: %0d lines sent, %0d samples checked, %0d half apertures output at %0.3f ms",
               u_bench.u_ingest.lines_sent, u_bench.u_scoreboard.samples_output,
               u_bench.u_scoreboard.apertures_output, ($realtime - begin_time) / 1.0e6);
    end
    u_bench.u_ingest.wait_idle();
    u_bench.sys_wait(4 * LINE_LENGTH);

    // Half apertures 0 and 1 are out whole and 2 in part, every sample
    // checked. The rest stays in the SDRAM.
    u_bench.u_scoreboard.stop();
    if (u_bench.u_scoreboard.apertures_output < 2)
      u_bench.fail($sformatf("%0d half apertures output, expected at least 2",
                             u_bench.u_scoreboard.apertures_output));
    u_bench.poll_counter(u_bench.REG_APERTURES_IN, 32'd3, 100.0, "APERTURES_IN");
    u_bench.reg_expect(u_bench.REG_SAMPLES_DROPPED, 32'd0, "SAMPLES_DROPPED");
    u_bench.reg_expect(u_bench.REG_LINES_DAMAGED, 32'd0, "LINES_DAMAGED");
    u_bench.reg_expect(u_bench.REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED");
    u_bench.reg_expect(u_bench.REG_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE");
    u_bench.reg_read(u_bench.REG_APERTURES_OUT, value);
    if (value != 32'(u_bench.u_scoreboard.apertures_output))
      u_bench.fail($sformatf("APERTURES_OUT reads %0d, the scoreboard counted %0d", value,
                             u_bench.u_scoreboard.apertures_output));
    $display("long: N = %0d, %0d lines in, %0d samples checked, %0d half apertures output",
             WORDS, u_bench.u_ingest.lines_sent, u_bench.u_scoreboard.samples_output,
             u_bench.u_scoreboard.apertures_output);
    u_bench.external_done = 1'b1;
  end

endmodule
