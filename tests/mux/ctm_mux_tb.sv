`timescale 1ns/1ps
// ============================================================================
// ctm_mux_tb.sv    Ingest clock mux switching under traffic
// ============================================================================

module ctm_mux_tb;

  ctm_tb u_bench ();

  // --------------------------------------------------------------------------
  // Phase measurement at the mux output
  // --------------------------------------------------------------------------
  // Every high and low phase of the ingest clock is timed from edge to edge
  // once the first edge after reset has been seen.

  real     min_phase_ns   = 5.2;
  bit      measuring      = 1'b0;
  realtime last_edge      = 0.0;
  real     shortest_high  = 1.0e9;
  real     shortest_low   = 1.0e9;
  longint  phases         = 0;
  int      short_phases   = 0;

  always @(u_bench.dut.clk_ing) begin
    real width;
    if (measuring && u_bench.started) begin
      width = $realtime - last_edge;
      phases++;
      if (u_bench.dut.clk_ing === 1'b0) begin
        if (width < shortest_high)
          shortest_high = width;
      end else begin
        if (width < shortest_low)
          shortest_low = width;
      end
      if (width < min_phase_ns || $isunknown(u_bench.dut.clk_ing)) begin
        string level;
        level = u_bench.dut.clk_ing === 1'b0 ? "high" : "low";
        short_phases++;
        u_bench.fail($sformatf("ing_clk %s phase of %0.3f ns ending at %0t", level, width,
                               $time));
      end
    end
    if (u_bench.started)
      measuring = 1'b1;
    last_edge = $realtime;
  end

  // --------------------------------------------------------------------------
  // Switching sequence
  // --------------------------------------------------------------------------

  // Lines offered while the block is stopped keep the sample stream going
  // through the switch; the port ignores them.
  task automatic offer_lines(input int count);
    for (int i = 0; i < count; i++)
      u_bench.u_ingest.push_line(512, 1'b0);
  endtask

  task automatic traffic(input int lines);
    u_bench.start_and_arm();
    u_bench.send_lines(lines, 512, 1'b1);
    u_bench.stop_and_drain(2);
  endtask

  task automatic switch_to(input bit wide);
    logic [31:0] status;
    offer_lines(6);
    u_bench.program_registers(wide, 0, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();
    u_bench.status_read(status);
    if (status[6] !== wide)
      u_bench.fail($sformatf("STATUS %h after switching to %s", status, wide ? "wide" : "strip"));
    u_bench.u_ingest.wait_idle();
    u_bench.u_scoreboard.restart_numbering();
  endtask

  initial begin
    int unsigned threshold_ps;
    if ($value$plusargs("min_phase_ps=%d", threshold_ps))
      min_phase_ns = threshold_ps / 1000.0;

    wait (u_bench.started);
    u_bench.watchdog(8000.0);
    u_bench.u_ingest.sample_interval_ns = 2.0 * u_bench.sys_period;

    u_bench.program_registers(1'b0, 0, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();
    traffic(4);

    switch_to(1'b1);
    traffic(4);

    switch_to(1'b0);
    traffic(4);
    u_bench.check_counters(0, 0);

    $display("MUX wide_phase %0.3f ns: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns, limit %0.3f ns",
             u_bench.wide_phase, phases, shortest_high, shortest_low, min_phase_ns);
    u_bench.external_done = 1'b1;
  end

endmodule
