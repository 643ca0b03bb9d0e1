`timescale 1ns/1ps
// ============================================================================
// ctm_mux_tb.sv    Ingest clock mux switches, resets and stopped clocks
// ============================================================================

module ctm_mux_tb;

  ctm_tb u_bench ();

  // --------------------------------------------------------------------------
  // Case settings
  // --------------------------------------------------------------------------

  string scenario       = "switch";
  bit    to_wide        = 1'b1;
  real   ing_assert_ns  = 5.0;
  real   ing_pulse_ns   = 70.0;
  real   sys_offset_ns  = 0.0;
  string stopped        = "target";
  real   stop_ns        = 2.0;
  bit    stop_high      = 1'b0;
  real   sys_assert_ns  = -30.0;
  real   sys_release_ns = 60.0;
  real   ing_hold_ns    = 80.0;

  localparam real STRIP_PERIOD = 10.416;
  localparam real WIDE_PERIOD  = 16.666;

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
  longint  rises          = 0;
  realtime last_rise      = 0.0;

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
    if (u_bench.dut.clk_ing === 1'b1) begin
      rises++;
      last_rise = $realtime;
    end
  end

  // --------------------------------------------------------------------------
  // Restart of ing_clk after rst_ing_n
  // --------------------------------------------------------------------------
  // Rising edges of smp_clk_s are counted from the release of rst_ing_n to
  // the first rising edge of ing_clk, which comes from the 19th when the
  // strip side finds the select at strip.

  bit counting_edges = 1'b0;
  int strip_edges    = 0;
  int restart_edge   = 0;

  always @(posedge u_bench.dut.smp_clk_s)
    if (counting_edges)
      strip_edges++;

  always @(posedge u_bench.dut.clk_ing)
    if (counting_edges) begin
      counting_edges = 1'b0;
      restart_edge   = strip_edges;
      $display("MUX ing_clk restarted on smp_clk_s edge %0d after the release", restart_edge);
    end

  function automatic void release_ingest_reset();
    force u_bench.rst_ing_n = 1'b1;
    strip_edges    = 0;
    restart_edge   = 0;
    counting_edges = 1'b1;
    $display("MUX rst_ing_n released at %0t", $time);
  endfunction

  // --------------------------------------------------------------------------
  // Gate enables never both high
  // --------------------------------------------------------------------------
  // Sampled at every edge of both sample clocks as the mux sees them, and
  // watched between edges for the time a stopped clock leaves no edge.

  wire strip_enable = u_bench.dut.u_clock_reset.u_ing_mux.strip_enable;
  wire wide_enable  = u_bench.dut.u_clock_reset.u_ing_mux.wide_enable;

  int      edge_overlaps   = 0;
  int      overlaps        = 0;
  bit      overlapping     = 1'b0;
  realtime overlap_start   = 0.0;
  real     longest_overlap = 0.0;

  function automatic void overlap_at(input string clock_edge);
    edge_overlaps++;
    u_bench.fail($sformatf("strip_enable and wide_enable both 1 at a %s edge", clock_edge));
  endfunction

  strip_rise_overlap: assert property (@(posedge u_bench.dut.smp_clk_s)
    disable iff (!u_bench.started) !(strip_enable && wide_enable))
    else overlap_at("smp_clk_s rising");

  strip_fall_overlap: assert property (@(negedge u_bench.dut.smp_clk_s)
    disable iff (!u_bench.started) !(strip_enable && wide_enable))
    else overlap_at("smp_clk_s falling");

  wide_rise_overlap: assert property (@(posedge u_bench.dut.smp_clk_w)
    disable iff (!u_bench.started) !(strip_enable && wide_enable))
    else overlap_at("smp_clk_w rising");

  wide_fall_overlap: assert property (@(negedge u_bench.dut.smp_clk_w)
    disable iff (!u_bench.started) !(strip_enable && wide_enable))
    else overlap_at("smp_clk_w falling");

  always @(strip_enable or wide_enable) begin
    if (u_bench.started && strip_enable === 1'b1 && wide_enable === 1'b1) begin
      if (!overlapping) begin
        overlapping   = 1'b1;
        overlap_start = $realtime;
        overlaps++;
        u_bench.fail("strip_enable and wide_enable both 1");
      end
    end else if (overlapping) begin
      overlapping = 1'b0;
      if ($realtime - overlap_start > longest_overlap)
        longest_overlap = $realtime - overlap_start;
      $display("MUX overlap of %0.3f ns from %0t", $realtime - overlap_start, overlap_start);
    end
  end

  // --------------------------------------------------------------------------
  // Sample clocks as the block sees them
  // --------------------------------------------------------------------------
  // In the stopped-clock cases the block's clock pins follow copies of the
  // bench clocks, which stop at the next edge to the stop level and pick up
  // again at the next bench edge, so no stop or restart makes a short source
  // phase.

  function automatic string level_name(input bit high);
    if (high)
      return "high";
    return "low";
  endfunction

  bit   strip_running  = 1'b1;
  bit   wide_running   = 1'b1;
  bit   strip_stopping = 1'b0;
  bit   wide_stopping  = 1'b0;
  logic strip_clock    = 1'b0;
  logic wide_clock     = 1'b0;

  always @(u_bench.smp_clk_s)
    if (strip_running) begin
      strip_clock = u_bench.smp_clk_s;
      if (strip_stopping && strip_clock === stop_high) begin
        strip_running  = 1'b0;
        strip_stopping = 1'b0;
        $display("MUX smp_clk_s stopped %s at %0t", level_name(stop_high), $time);
      end
    end

  always @(u_bench.smp_clk_w)
    if (wide_running) begin
      wide_clock = u_bench.smp_clk_w;
      if (wide_stopping && wide_clock === stop_high) begin
        wide_running  = 1'b0;
        wide_stopping = 1'b0;
        $display("MUX smp_clk_w stopped %s at %0t", level_name(stop_high), $time);
      end
    end

  function automatic void stop_clock(input bit wide);
    if (wide) begin
      if (wide_clock === stop_high) begin
        wide_running = 1'b0;
        $display("MUX smp_clk_w stopped %s at %0t", level_name(stop_high), $time);
      end else begin
        wide_stopping = 1'b1;
      end
    end else begin
      if (strip_clock === stop_high) begin
        strip_running = 1'b0;
        $display("MUX smp_clk_s stopped %s at %0t", level_name(stop_high), $time);
      end else begin
        strip_stopping = 1'b1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bench steps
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

  // ing_clk must carry the given sample clock within 2 us.
  task automatic expect_source(input bit wide, input string when);
    longint  first_count;
    realtime first_time;
    realtime give_up;
    real     period;
    real     expected;
    expected = wide ? WIDE_PERIOD : STRIP_PERIOD;
    give_up  = $realtime + 2000.0;
    first_count = rises;
    while (rises == first_count && $realtime < give_up)
      u_bench.sys_wait(1);
    first_count = rises;
    first_time  = last_rise;
    while (rises < first_count + 8 && $realtime < give_up)
      u_bench.sys_wait(1);
    if (rises < first_count + 8) begin
      u_bench.fail($sformatf("ing_clk not running %s", when));
      return;
    end
    period = (last_rise - first_time) / real'(rises - first_count);
    if (period < expected - 0.01 || period > expected + 0.01)
      u_bench.fail($sformatf("ing_clk period %0.3f ns %s, expected %0.3f ns of %s", period,
                             when, expected, wide ? "smp_clk_w" : "smp_clk_s"));
  endtask

  task automatic expect_stopped(input string when);
    longint first_count;
    first_count = rises;
    u_bench.sys_wait(100);
    if (rises != first_count)
      u_bench.fail($sformatf("ing_clk running %s", when));
  endtask

  // The apply of apply_and_wait, without waiting for the switch
  task automatic apply_now();
    u_bench.u_phy.u_sdram.stage_timing(u_bench.staged_timing.t_rcd, u_bench.staged_timing.t_rp,
                                       u_bench.staged_timing.t_ras, u_bench.staged_timing.t_rc,
                                       u_bench.staged_timing.t_wr, u_bench.staged_timing.t_rrd,
                                       u_bench.staged_timing.t_rfc,
                                       u_bench.staged_timing.cas_latency,
                                       u_bench.staged_timing.refresh_interval,
                                       u_bench.staged_timing.init_wait);
    u_bench.reg_write(u_bench.REG_CTRL, u_bench.CTRL_APPLY);
  endtask

  // Starts a switch away from the present source and returns when the
  // working copy of the select has changed.
  task automatic begin_switch(input bit wide);
    string side;
    side = "strip";
    if (wide)
      side = "wide";
    offer_lines(6);
    u_bench.program_registers(wide, 0, u_bench.TIMING_QUICK);
    fork
      apply_now();
      @(u_bench.dut.u_clock_reset.ingest_select);
    join_any
    if (u_bench.dut.u_clock_reset.ingest_select !== wide)
      @(u_bench.dut.u_clock_reset.ingest_select);
    $display("MUX select to %s at %0t", side, $time);
  endtask

  task automatic release_system_reset();
    u_bench.sys_wait(6);
    u_bench.u_axi.wait_drive_point();
    u_bench.rst_sys_n = 1'b1;
  endtask

  // After rst_sys_n the block is unconfigured and ing_clk is back on
  // smp_clk_s; software applies the staged registers and starts again.
  task automatic restart_and_check(input bit wide, input string when, input bit strip_restart);
    u_bench.sys_wait(20);
    $display("MUX restart at %0t", $time);
    release u_bench.rst_ing_n;
    u_bench.u_ingest.flush();
    u_bench.poll_status(u_bench.STATUS_WIDE_SOURCE, 1'b0, 20.0, $sformatf("source %s", when));
    u_bench.reg_expect(u_bench.REG_STATUS, 32'h10, $sformatf("STATUS %s", when));
    u_bench.u_ingest.wide = 1'b0;
    expect_source(1'b0, when);
    if (strip_restart && restart_edge != 19)
      u_bench.fail($sformatf("ing_clk restarted on smp_clk_s edge %0d after rst_ing_n, expected 19",
                             restart_edge));
    u_bench.u_ingest.wait_idle();

    u_bench.program_registers(wide, 0, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();
    expect_source(wide, "after the apply");
    u_bench.u_scoreboard.restart_numbering();
    traffic(4);
    u_bench.check_counters(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  task automatic case_switch();
    u_bench.watchdog(8000.0);
    u_bench.program_registers(1'b0, 0, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();
    traffic(4);

    switch_to(1'b1);
    traffic(4);

    switch_to(1'b0);
    traffic(4);
    u_bench.check_counters(0, 0);
  endtask

  // rst_ing_n pulses while the select is in flight, and rst_sys_n falls at
  // sys_offset_ns from the release of rst_ing_n.
  task automatic case_reset();
    u_bench.watchdog(4000.0);
    u_bench.program_registers(!to_wide, 0, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();

    begin_switch(to_wide);
    fork
      begin
        #(ing_assert_ns);
        force u_bench.rst_ing_n = 1'b0;
        $display("MUX rst_ing_n asserted at %0t", $time);
        #(ing_pulse_ns);
        release_ingest_reset();
      end
      begin
        #(ing_assert_ns + ing_pulse_ns + sys_offset_ns);
        u_bench.rst_sys_n = 1'b0;
        $display("MUX rst_sys_n asserted at %0t", $time);
        release_system_reset();
      end
    join

    // From about 100 ns on, rst_sys_n may reach the strip side after its
    // first read of the select, which then grants to the wide side.
    restart_and_check(to_wide, "after the resets", sys_offset_ns <= 60.0);
  endtask

  // rst_ing_n is held ing_hold_ns, and rst_sys_n is asserted and released
  // at sys_assert_ns and sys_release_ns from the fall of rst_ing_n.
  task automatic overlapping_resets();
    fork
      begin
        if (sys_assert_ns < 0.0)
          #(-sys_assert_ns);
        force u_bench.rst_ing_n = 1'b0;
        $display("MUX rst_ing_n asserted at %0t", $time);
        #(ing_hold_ns);
        release_ingest_reset();
      end
      begin
        if (sys_assert_ns > 0.0)
          #(sys_assert_ns);
        u_bench.rst_sys_n = 1'b0;
        $display("MUX rst_sys_n asserted at %0t", $time);
        #(sys_release_ns - sys_assert_ns);
        u_bench.rst_sys_n = 1'b1;
        $display("MUX rst_sys_n released at %0t", $time);
      end
    join
  endtask

  // One sample clock stops during a switch, which then stalls. The recovery
  // runs with that clock still stopped: both resets overlapping, the select
  // back to strip, ing_clk from smp_clk_s, then apply and start.
  task automatic case_stop();
    bit          stopped_wide;
    logic [31:0] status;
    u_bench.watchdog(4000.0);
    stopped_wide = stopped == "target" ? to_wide : !to_wide;
    u_bench.program_registers(!to_wide, 0, u_bench.TIMING_QUICK);
    u_bench.apply_and_wait();

    begin_switch(to_wide);
    #(stop_ns);
    stop_clock(stopped_wide);
    u_bench.sys_wait(200);

    // Stalled switch
    u_bench.status_read(status);
    $display("MUX stalled with STATUS %h, strip_enable %b, wide_enable %b", status, strip_enable,
             wide_enable);
    if (stopped_wide && to_wide && (strip_enable || wide_enable))
      u_bench.fail("an enable is 1 in a switch to wide stalled by smp_clk_w");
    if (stopped_wide && !to_wide && !wide_enable)
      u_bench.fail("wide_enable is 0 in a switch to strip stalled by smp_clk_w");
    if (stopped_wide)
      expect_stopped("in the stalled switch");
    else if (!to_wide)
      expect_source(1'b1, "while smp_clk_s is stopped");

    // Recovery
    overlapping_resets();
    if (!stopped_wide) begin
      u_bench.sys_wait(20);
      expect_stopped("after the resets with smp_clk_s stopped");
      strip_running = 1'b1;
      $display("MUX smp_clk_s running again at %0t", $time);
    end
    restart_and_check(1'b0, "after the recovery", 1'b1);

    // Back to wide once smp_clk_w runs again
    if (stopped_wide) begin
      wide_running = 1'b1;
      $display("MUX smp_clk_w running again at %0t", $time);
      u_bench.sys_wait(100);
      expect_source(1'b0, "with smp_clk_w running again");
      u_bench.program_registers(1'b1, 0, u_bench.TIMING_QUICK);
      u_bench.apply_and_wait();
      expect_source(1'b1, "after the switch to wide");
    end
  endtask

  initial begin
    int unsigned threshold_ps;
    string       direction;
    if ($value$plusargs("min_phase_ps=%d", threshold_ps))
      min_phase_ns = threshold_ps / 1000.0;
    void'($value$plusargs("scenario=%s", scenario));
    if ($value$plusargs("direction=%s", direction))
      to_wide = direction == "wide";
    void'($value$plusargs("ing_assert_ns=%f", ing_assert_ns));
    void'($value$plusargs("ing_pulse_ns=%f", ing_pulse_ns));
    void'($value$plusargs("sys_offset_ns=%f", sys_offset_ns));
    void'($value$plusargs("stopped=%s", stopped));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    stop_high = $test$plusargs("stop_high");
    void'($value$plusargs("sys_assert_ns=%f", sys_assert_ns));
    void'($value$plusargs("sys_release_ns=%f", sys_release_ns));
    void'($value$plusargs("ing_hold_ns=%f", ing_hold_ns));

    if (scenario == "stop") begin
      force u_bench.dut.smp_clk_s = strip_clock;
      force u_bench.dut.smp_clk_w = wide_clock;
    end

    wait (u_bench.started);
    u_bench.u_ingest.sample_interval_ns = 2.0 * u_bench.sys_period;

    case (scenario)
      "switch": case_switch();
      "reset":  case_reset();
      "stop":   case_stop();
      default:  u_bench.fail($sformatf("unknown scenario %s", scenario));
    endcase

    u_bench.external_done = 1'b1;
  end

  always @(posedge u_bench.finishing)
    $display("MUX %s: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns, limit %0.3f ns, %0d overlaps, %0d at clock edges, longest %0.3f ns",
             scenario, phases, shortest_high, shortest_low, min_phase_ns, overlaps,
             edge_overlaps, longest_overlap);

endmodule
