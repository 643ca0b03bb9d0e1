`timescale 1ns/1ps
// ============================================================================
// ctm_tb.sv    Top-level testbench of the corner-turn memory
// ============================================================================

module ctm_tb;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID                = 8'h00;
  localparam logic [7:0] REG_CTRL              = 8'h04;
  localparam logic [7:0] REG_STATUS            = 8'h08;
  localparam logic [7:0] REG_MODE              = 8'h0c;
  localparam logic [7:0] REG_GEOMETRY          = 8'h10;
  localparam logic [7:0] REG_TIMING0           = 8'h14;
  localparam logic [7:0] REG_TIMING1           = 8'h18;
  localparam logic [7:0] REG_REFRESH           = 8'h1c;
  localparam logic [7:0] REG_INIT_WAIT         = 8'h20;
  localparam logic [7:0] REG_ECC_CORRECTED     = 8'h24;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h28;
  localparam logic [7:0] REG_SAMPLES_DROPPED   = 8'h2c;
  localparam logic [7:0] REG_LINES_DAMAGED     = 8'h30;
  localparam logic [7:0] REG_LINES_CUT         = 8'h34;
  localparam logic [7:0] REG_FRAMES            = 8'h38;
  localparam logic [7:0] REG_APERTURES_IN      = 8'h3c;
  localparam logic [7:0] REG_APERTURES_OUT     = 8'h40;
  localparam logic [7:0] REG_STRAY_BEATS       = 8'h44;

  localparam logic [31:0] CTRL_APPLY = 32'h1;
  localparam logic [31:0] CTRL_START = 32'h2;
  localparam logic [31:0] CTRL_STOP  = 32'h4;

  localparam int STATUS_CONFIG_VALID = 0;
  localparam int STATUS_SDRAM_READY  = 1;
  localparam int STATUS_RUNNING      = 2;
  localparam int STATUS_DRAINING     = 3;
  localparam int STATUS_IDLE         = 4;
  localparam int STATUS_APPLY_ERROR  = 5;
  localparam int STATUS_WIDE_SOURCE  = 6;
  localparam int STATUS_PENDING      = 7;

  typedef struct packed {
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_wr;
    int t_rrd;
    int t_rfc;
    int cas_latency;
    int refresh_interval;
    int init_wait;
  } timing_t;

  localparam timing_t TIMING_DEFAULT = '{t_rcd: 2, t_rp: 2, t_ras: 5, t_rc: 7, t_wr: 2,
                                         t_rrd: 2, t_rfc: 7, cas_latency: 3,
                                         refresh_interval: 780, init_wait: 20000};
  localparam timing_t TIMING_QUICK   = '{t_rcd: 2, t_rp: 2, t_ras: 5, t_rc: 7, t_wr: 2,
                                         t_rrd: 2, t_rfc: 7, cas_latency: 3,
                                         refresh_interval: 780, init_wait: 100};
  localparam timing_t TIMING_SLOWER  = '{t_rcd: 3, t_rp: 3, t_ras: 6, t_rc: 9, t_wr: 3,
                                         t_rrd: 3, t_rfc: 9, cas_latency: 2,
                                         refresh_interval: 512, init_wait: 64};
  localparam timing_t TIMING_MIXED   = '{t_rcd: 2, t_rp: 3, t_ras: 5, t_rc: 8, t_wr: 2,
                                         t_rrd: 2, t_rfc: 8, cas_latency: 2,
                                         refresh_interval: 620, init_wait: 80};
  // t_rc above t_ras + t_rp, so that it alone spaces two ACTIVEs of a bank
  localparam timing_t TIMING_LONG_RC = '{t_rcd: 2, t_rp: 2, t_ras: 5, t_rc: 20, t_wr: 2,
                                         t_rrd: 2, t_rfc: 7, cas_latency: 3,
                                         refresh_interval: 780, init_wait: 100};
  // Every row visit costs 31 cycles, far below the ingest rate, so the FIFO
  // overflows within a few lines.
  localparam timing_t TIMING_CRAWL   = '{t_rcd: 8, t_rp: 8, t_ras: 20, t_rc: 31, t_wr: 8,
                                         t_rrd: 31, t_rfc: 20, cas_latency: 3,
                                         refresh_interval: 780, init_wait: 100};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // sys_clk and cfg_clk rise in the same statement so that no flop of either
  // domain sees the other edge a delta cycle late.

  real  sys_period    = 10.0;
  real  strip_phase   = 0.0;
  real  wide_phase    = 0.0;

  // smp_clk_s comes to rest low while strip_stopped is set
  bit   strip_stopped = 1'b0;

  logic sys_clk   = 1'b0;
  logic cfg_clk   = 1'b0;
  logic smp_clk_s = 1'b0;
  logic smp_clk_w = 1'b0;
  logic scan_clk  = 1'b0;
  logic axi_clock = 1'b0;

  // Capture mode puts scan_clk, at a quarter of sys_clk, on every root
  logic scan_mode     = 1'b0;
  bit   scan_clock_on = 1'b0;

  // --------------------------------------------------------------------------
  // Outputs change only at the rising edge of their clock
  // --------------------------------------------------------------------------
  // The PHY and the compressor are not reset with the block, so a reset
  // asserted between edges must not reach their ports before the next edge.
  // The outputs are taken shortly after each rising edge and compared at the
  // falling edge and just before the next rising edge.

  localparam real OUTPUT_SETTLE = 0.1;

  logic [94:0] dfi_held;
  logic [34:0] egr_held;
  logic [40:0] axi_held;
  bit          outputs_taken = 1'b0;
  bit          edge_check    = 1'b1;
  int          edge_errors   = 0;

  function automatic logic [94:0] dfi_outputs();
    return {dfi_address, dfi_bank, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_cke,
            dfi_wrdata, dfi_wrdata_en, dfi_rddata_en, dfi_init_start};
  endfunction

  function automatic logic [34:0] egr_outputs();
    return {egr_data, egr_valid, egr_first, egr_last};
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp,
            axi_rvalid};
  endfunction

  function automatic void take_outputs(input logic cfg_rose);
    dfi_held = dfi_outputs();
    egr_held = egr_outputs();
    if (cfg_rose || !outputs_taken)
      axi_held = axi_outputs();
    outputs_taken = 1'b1;
  endfunction

  function automatic void edge_error(input string group, input string when);
    edge_errors++;
    if (edge_errors <= 5)
      fail($sformatf("%s outputs changed between rising edges, seen %s", group, when));
  endfunction

  function automatic void check_outputs(input string when);
    if (!outputs_taken || !edge_check)
      return;
    if (dfi_outputs() !== dfi_held)
      edge_error("dfi", when);
    if (egr_outputs() !== egr_held)
      edge_error("egr", when);
    if (axi_outputs() !== axi_held)
      edge_error("axi", when);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", sys_period));
    forever begin
      #(sys_period / 2.0);
      check_outputs("just before a sys_clk rising edge");
      sys_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      if (scan_clock_on && cfg_clk)
        scan_clk = ~scan_clk;
      axi_clock = scan_mode ? scan_clk : cfg_clk;
      #(OUTPUT_SETTLE);
      take_outputs(cfg_clk);
      #(sys_period / 2.0 - OUTPUT_SETTLE);
      check_outputs("at a sys_clk falling edge");
      sys_clk = 1'b0;
    end
  end

  initial begin
    #(0.001);
    #(strip_phase);
    forever begin
      if (!strip_stopped || smp_clk_s)
        smp_clk_s = ~smp_clk_s;
      #(5.208);
    end
  end

  initial begin
    #(0.001);
    #(wide_phase);
    forever begin
      smp_clk_w = ~smp_clk_w;
      #(8.333);
    end
  end

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  logic        rst_sys_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_ing_n;
  logic [7:0]  scan_out;

  logic [12:0] dfi_address;
  logic [1:0]  dfi_bank;
  logic        dfi_cs_n;
  logic        dfi_ras_n;
  logic        dfi_cas_n;
  logic        dfi_we_n;
  logic        dfi_cke;
  logic [71:0] dfi_wrdata;
  logic        dfi_wrdata_en;
  logic        dfi_rddata_en;
  logic [71:0] dfi_rddata;
  logic        dfi_rddata_valid;
  logic        dfi_init_start;
  logic        dfi_init_complete;

  logic [31:0] egr_data;
  logic        egr_valid;
  logic        egr_ready;
  logic        egr_first;
  logic        egr_last;

  logic        ing_clock;
  logic [31:0] ing_data;
  logic        ing_valid;
  logic        ing_line;
  logic        ing_frame;

  logic [7:0]  axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [7:0]  axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  pelister_ctm dut (
    .sys_clk           (sys_clk),
    .cfg_clk           (cfg_clk),
    .smp_clk_s         (smp_clk_s),
    .smp_clk_w         (smp_clk_w),
    .scan_clk          (scan_clk),
    .rst_sys_n         (rst_sys_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_ing_n         (rst_ing_n),
    .scan_mode         (scan_mode),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .egr_data          (egr_data),
    .egr_valid         (egr_valid),
    .egr_ready         (egr_ready),
    .egr_first         (egr_first),
    .egr_last          (egr_last),
    .ing_data          (ing_data),
    .ing_valid         (ing_valid),
    .ing_line          (ing_line),
    .ing_frame         (ing_frame),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready)
  );

  ctm_phy_model u_phy (
    .clk               (sys_clk),
    .rst_n             (rst_sys_n),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete)
  );

  ctm_axi_master u_axi (
    .clk         (axi_clock),
    .drive_clk   (sys_clk),
    .rst_n       (rst_cfg_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  ctm_ingest_driver u_ingest (
    .smp_clk_s (smp_clk_s),
    .smp_clk_w (smp_clk_w),
    .ing_clock (ing_clock),
    .ing_data  (ing_data),
    .ing_valid (ing_valid),
    .ing_line  (ing_line),
    .ing_frame (ing_frame),
    .rst_ing_n (rst_ing_n)
  );

  ctm_egress_sink u_egress (
    .clk       (sys_clk),
    .egr_ready (egr_ready)
  );

  ctm_scoreboard u_scoreboard (
    .ing_clock (ing_clock),
    .rst_ing_n (rst_ing_n),
    .ing_data  (ing_data),
    .ing_valid (ing_valid),
    .ing_line  (ing_line),
    .ing_frame (ing_frame),
    .sys_clk   (sys_clk),
    .rst_sys_n (rst_sys_n),
    .egr_data  (egr_data),
    .egr_valid (egr_valid),
    .egr_ready (egr_ready),
    .egr_first (egr_first),
    .egr_last  (egr_last)
  );

  // Double-bit errors that change data reach the scoreboard long before the
  // affected words leave the egress.
  always @(posedge sys_clk)
    while (u_phy.u_sdram.corruptions.size() > 0) begin
      logic [127:0] entry;
      entry = u_phy.u_sdram.corruptions.pop_front();
      u_scoreboard.note_corruption(entry[127:64], entry[63:0]);
    end

  // --------------------------------------------------------------------------
  // Write hits get the bus within the turn bound
  // --------------------------------------------------------------------------
  // A request is held out of the queue while an entry of the other kind to
  // its bank and row waits, so when the first data command to a bank after
  // its ACTIVE is a WRITE, a write hit has waited since that ACTIVE. Some
  // WRITE must then follow within 48 cycles of waiting, plus t_rcd and the
  // read-to-write gap. A refresh or precharge voids the measurement.

  localparam int WRITE_TURN_LIMIT = 48 + 8 + 3 + 16;

  bit     turn_check   = 1'b1;
  longint act_cycle    [4];
  longint first_write  [4];
  bit     act_waiting  [4] = '{default: 1'b0};
  longint longest_turn = 0;

  always @(posedge sys_clk) begin
    logic [3:0] command;
    command = {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n};
    if (!rst_sys_n || dfi_cke !== 1'b1) begin
      act_waiting = '{default: 1'b0};
    end else begin
      case (command)
        4'b0011: begin
          act_cycle[dfi_bank]   = sys_cycles;
          first_write[dfi_bank] = 0;
          act_waiting[dfi_bank] = 1'b1;
        end
        4'b0100, 4'b0101: begin
          if (command == 4'b0100)
            for (int b = 0; b < 4; b++)
              if (act_waiting[b] && first_write[b] == 0)
                first_write[b] = sys_cycles;
          if (act_waiting[dfi_bank] && command == 4'b0100) begin
            if (first_write[dfi_bank] - act_cycle[dfi_bank] > longest_turn)
              longest_turn = first_write[dfi_bank] - act_cycle[dfi_bank];
            if (turn_check && first_write[dfi_bank] - act_cycle[dfi_bank] > WRITE_TURN_LIMIT)
              fail($sformatf("write hit on bank %0d waited %0d cycles from its ACTIVE",
                             dfi_bank, first_write[dfi_bank] - act_cycle[dfi_bank]));
          end
          act_waiting[dfi_bank] = 1'b0;
        end
        4'b0010: begin
          if (dfi_address[10])
            act_waiting = '{default: 1'b0};
          else
            act_waiting[dfi_bank] = 1'b0;
        end
        4'b0001, 4'b0000: act_waiting = '{default: 1'b0};
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  // With +test=external the bench only resets the design, and an enclosing
  // test module drives it through the tasks below until it sets
  // external_done.
  string       test_name     = "workload";
  bit          started       = 1'b0;
  bit          external_done = 1'b0;
  int unsigned seed          = 1;
  int          bench_errors  = 0;
  longint      sys_cycles    = 0;
  bit          finishing     = 1'b0;
  longint      failure_cycle = 0;

  always @(posedge sys_clk)
    sys_cycles++;

  function automatic int total_errors();
    return bench_errors + u_phy.errors + u_phy.u_sdram.errors + u_axi.errors +
           u_scoreboard.errors;
  endfunction

  function automatic void fail(input string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR bench (%0t): %s", $time, message);
  endfunction

  // A second call, from the watchdog while the first waits on the register
  // file, ends the run at once.
  task automatic finish_run();
    if (finishing) begin
      $display("BENCH FAIL");
      $error("run ended while the last registers were read");
      $finish;
    end
    finishing = 1'b1;
    u_phy.u_sdram.summary(total_errors() == 0);
    u_scoreboard.summary();
    $display("run %s seed %0d: %0d sys_clk cycles, %0t", test_name, seed, sys_cycles, $time);
    $display("longest wait of a write hit for the bus: %0d cycles", longest_turn);
    if (total_errors() != 0 && rst_cfg_n === 1'b1) begin
      logic [31:0] value;
      for (int address = 'h08; address <= 'h44; address += 4) begin
        reg_read(8'(address), value);
        $display("register %h = %h", address, value);
      end
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", total_errors());
    end
    $finish;
  endtask

  // A failing run ends a little after its first error, to keep the first
  // messages and save time.
  bit keep_going = 1'b0;

  always @(posedge sys_clk) begin
    if (total_errors() > 0 && failure_cycle == 0 && !keep_going)
      failure_cycle = sys_cycles;
    if (failure_cycle != 0 && sys_cycles == failure_cycle + 2000)
      finish_run();
  end

  task automatic watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        finish_run();
      end
    join_none
  endtask

  task automatic sys_wait(input int cycles);
    repeat (cycles)
      @(posedge sys_clk);
  endtask

  // --------------------------------------------------------------------------
  // Register access and commands
  // --------------------------------------------------------------------------

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    u_axi.access(1'b1, address, data, 4'hf, unused);
  endtask

  task automatic reg_write_strobed(input logic [7:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe);
    logic [31:0] unused;
    u_axi.access(1'b1, address, data, strobe, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    u_axi.access(1'b0, address, '0, 4'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // --------------------------------------------------------------------------
  // Configuration and control
  // --------------------------------------------------------------------------

  bit      staged_wide   = 1'b0;
  int      staged_code   = 3;
  timing_t staged_timing = TIMING_DEFAULT;

  function automatic logic [31:0] timing0_value(input timing_t timing);
    return {3'b0, 5'(timing.t_rc), 3'b0, 5'(timing.t_ras), 3'b0, 5'(timing.t_rp),
            3'b0, 5'(timing.t_rcd)};
  endfunction

  function automatic logic [31:0] timing1_value(input timing_t timing);
    return {5'b0, 3'(timing.cas_latency), 3'b0, 5'(timing.t_rfc), 3'b0, 5'(timing.t_rrd),
            3'b0, 5'(timing.t_wr)};
  endfunction

  task automatic program_registers(input bit wide, input int code, input timing_t timing);
    reg_write(REG_MODE, {31'b0, wide});
    reg_write(REG_GEOMETRY, 32'(code));
    reg_write(REG_TIMING0, timing0_value(timing));
    reg_write(REG_TIMING1, timing1_value(timing));
    reg_write(REG_REFRESH, 32'(timing.refresh_interval));
    reg_write(REG_INIT_WAIT, 32'(timing.init_wait));
    staged_wide   = wide;
    staged_code   = code;
    staged_timing = timing;
  endtask

  task automatic poll_status(input int bit_index, input bit level, input real limit_us,
                             input string what);
    logic [31:0] status;
    realtime     give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      status_read(status);
      if (status[bit_index] === level && status[STATUS_PENDING] === 1'b0)
        break;
      if ($realtime > give_up) begin
        fail($sformatf("%s: STATUS %h after %0.0f us", what, status, limit_us));
        break;
      end
      sys_wait(40);
    end
  endtask

  // Apply takes effect in the sys_clk domain; the ingest source follows once
  // the mux reports it.
  task automatic apply_and_wait();
    logic [31:0] status;
    u_phy.u_sdram.stage_timing(staged_timing.t_rcd, staged_timing.t_rp, staged_timing.t_ras,
                               staged_timing.t_rc, staged_timing.t_wr, staged_timing.t_rrd,
                               staged_timing.t_rfc, staged_timing.cas_latency,
                               staged_timing.refresh_interval, staged_timing.init_wait);
    reg_write(REG_CTRL, CTRL_APPLY);
    poll_status(STATUS_SDRAM_READY, 1'b1, 60.0 + staged_timing.init_wait * sys_period / 1000.0,
                "apply");
    status_read(status);
    if (status[STATUS_CONFIG_VALID] !== 1'b1 || status[STATUS_APPLY_ERROR] !== 1'b0)
      fail($sformatf("apply: STATUS %h", status));
    poll_status(STATUS_WIDE_SOURCE, staged_wide, 20.0, "ingest clock source");
    u_scoreboard.words = 256 << staged_code;
    u_ingest.wide      = staged_wide;
  endtask

  task automatic start_and_arm();
    reg_write(REG_CTRL, CTRL_START);
    poll_status(STATUS_RUNNING, 1'b1, 20.0, "start");
    u_ingest.wait_cycles(16);
    u_scoreboard.arm();
  endtask

  // The drain may take up to slowdown cycles for each sample still expected.
  task automatic stop_and_drain(input int slowdown);
    logic [31:0] status;
    bit          draining_seen;
    realtime     give_up;
    real         limit_us;
    u_ingest.wait_idle();
    u_ingest.wait_cycles(8);
    u_scoreboard.stop();
    reg_write(REG_CTRL, CTRL_STOP);
    draining_seen = 1'b0;
    limit_us      = 100.0 + u_scoreboard.pending_samples() * slowdown * sys_period / 1000.0;
    give_up       = $realtime + limit_us * 1000.0;
    forever begin
      status_read(status);
      if (status[STATUS_DRAINING] === 1'b1)
        draining_seen = 1'b1;
      if (status[STATUS_IDLE] === 1'b1 && status[STATUS_PENDING] === 1'b0)
        break;
      if ($realtime > give_up) begin
        fail($sformatf("drain: STATUS %h after %0.0f us, %0d samples still expected",
                       status, limit_us, u_scoreboard.pending_samples()));
        return;
      end
      sys_wait(400);
    end
    if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_DRAINING] !== 1'b0)
      fail($sformatf("drain: STATUS %h when idle", status));
    if (u_scoreboard.pending_samples() != 0)
      fail($sformatf("drain: idle with %0d samples not output", u_scoreboard.pending_samples()));
    if (u_scoreboard.apertures_closed > u_scoreboard.apertures_output && !draining_seen)
      fail("drain: draining never seen");
  endtask

  task automatic send_lines(input int count, input int length, input bit frame);
    for (int i = 0; i < count; i++)
      u_ingest.push_line(length, frame && i == 0);
  endtask

  task automatic wait_output(input int apertures, input real limit_us);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    while (u_scoreboard.apertures_output < apertures) begin
      if ($realtime > give_up) begin
        fail($sformatf("%0d of %0d half apertures output after %0.0f us",
                       u_scoreboard.apertures_output, apertures, limit_us));
        return;
      end
      sys_wait(500);
    end
  endtask

  task automatic wait_samples_out(input longint samples);
    while (u_scoreboard.samples_output < samples)
      sys_wait(100);
  endtask

  task automatic poll_counter(input logic [7:0] address, input logic [31:0] expected,
                              input real limit_us, input string what);
    logic [31:0] value;
    realtime     give_up;
    give_up = $realtime + limit_us * 1000.0;
    forever begin
      reg_read(address, value);
      if (value === expected)
        break;
      if ($realtime > give_up) begin
        fail($sformatf("%s reads %h after %0.0f us, expected %h", what, value, limit_us,
                       expected));
        break;
      end
      sys_wait(100);
    end
  endtask

  // Reports the first ingest overflow while the ingest runs
  task automatic watch_overflow();
    fork
      begin
        logic [31:0] dropped;
        while (u_ingest.busy) begin
          reg_read(REG_SAMPLES_DROPPED, dropped);
          if (dropped != 0) begin
            fail($sformatf("ingest FIFO overflow by cycle %0d, %0d samples dropped",
                           sys_cycles, dropped));
            break;
          end
          sys_wait(2000);
        end
      end
    join_none
  endtask

  // Counters against the scoreboard and the PHY; ECC counts as given
  int stray_base = 0;

  task automatic check_counters(input int ecc_corrected, input int ecc_uncorrectable);
    reg_expect(REG_APERTURES_IN, 32'(u_scoreboard.apertures_closed & 16'hffff), "APERTURES_IN");
    reg_expect(REG_APERTURES_OUT, 32'(u_scoreboard.apertures_output & 16'hffff), "APERTURES_OUT");
    reg_expect(REG_FRAMES, 32'(u_scoreboard.frames_accepted & 16'hffff), "FRAMES");
    reg_expect(REG_LINES_CUT, 32'(u_scoreboard.lines_cut & 16'hffff), "LINES_CUT");
    reg_expect(REG_LINES_DAMAGED, 32'(u_scoreboard.lines_damaged & 16'hffff), "LINES_DAMAGED");
    reg_expect(REG_SAMPLES_DROPPED, 32'(u_scoreboard.samples_dropped & 16'hffff),
               "SAMPLES_DROPPED");
    reg_expect(REG_ECC_CORRECTED, 32'(ecc_corrected & 16'hffff), "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'(ecc_uncorrectable & 16'hffff), "ECC_UNCORRECTABLE");
    reg_expect(REG_STRAY_BEATS, 32'((u_phy.strays_counted - stray_base) & 16'hffff),
               "STRAY_BEATS");
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------

  task automatic reset_all();
    rst_sys_n = 1'b0;
    rst_cfg_n = 1'b0;
    u_ingest.hold_reset = 1'b1;
    sys_wait(10);
    u_phy.check_enable        = 1'b1;
    u_axi.check_enable        = 1'b1;
    u_scoreboard.check_enable = 1'b1;
    sys_wait(20);
    u_axi.wait_drive_point();
    rst_sys_n = 1'b1;
    rst_cfg_n = 1'b1;
    u_ingest.hold_reset = 1'b0;
    sys_wait(20);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained workload and throughput figure
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real    ingest_cycles;
    real    egress_cycles;
    real    per_aperture;
    real    figure;

    watchdog(11000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    program_registers(1'b0, 0, TIMING_DEFAULT);
    apply_and_wait();
    start_and_arm();

    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(3 * 256, 512, 1'b1);
    watch_overflow();
    wait_output(2, 8000.0);

    // The figure spans half apertures 0 and 1 at each side. Half aperture 2
    // is written in place over 0 while 1 is read out, and the run ends once
    // 1 has left, with 2 still coming in.
    per_aperture  = 2.0 * 256.0 * 256.0;
    ingest_cycles = (u_scoreboard.in_last[1] - u_scoreboard.in_first[0]) / sys_period;
    egress_cycles = (u_scoreboard.out_last[1] - u_scoreboard.out_first[0]) / sys_period;
    figure        = ingest_cycles > egress_cycles ? ingest_cycles : egress_cycles;
    $display("ingest %0.0f cycles and egress %0.0f cycles for %0.0f samples",
             ingest_cycles, egress_cycles, 2.0 * per_aperture);
    $display("FIGURE cycles_per_sample %0.3f", figure / (2.0 * per_aperture));

    // Half aperture 2 stays open; everything before it has been checked
    // sample by sample.
    u_ingest.flush();
    u_ingest.wait_idle();
    u_scoreboard.stop();
    reg_expect(REG_APERTURES_IN, 32'd2, "APERTURES_IN");
    reg_expect(REG_APERTURES_OUT, 32'd2, "APERTURES_OUT");
    reg_expect(REG_SAMPLES_DROPPED, 32'd0, "SAMPLES_DROPPED");
    reg_expect(REG_LINES_DAMAGED, 32'd0, "LINES_DAMAGED");
    reg_expect(REG_ECC_CORRECTED, 32'd0, "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'd0, "ECC_UNCORRECTABLE");
    reg_expect(REG_STRAY_BEATS, 32'd0, "STRAY_BEATS");
  endtask

  // --------------------------------------------------------------------------
  // System reset in mid-traffic, apply in the first cycle after it
  // --------------------------------------------------------------------------

  task automatic test_reset_sys();
    logic [31:0] status;
    logic [1:0]  response;
    int         modes_before;
    watchdog(5000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    u_phy.latency_extra  = 1;
    u_phy.latency_spread = 3;
    u_phy.gap_percent    = 5;
    program_registers(1'b0, 0, TIMING_SLOWER);
    apply_and_wait();
    start_and_arm();

    send_lines(10, 512, 1'b1);
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(30, 512, 1'b1);
    wait_samples_out(8000);

    @(posedge sys_clk);
    #(0.27 * sys_period);
    rst_sys_n = 1'b0;
    u_ingest.flush();
    sys_wait(8);
    reg_read(REG_STATUS, status);
    if (status[6:0] !== 7'h10)
      fail($sformatf("STATUS in system reset reads %h", status));
    reg_expect(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED in system reset");
    reg_expect(REG_APERTURES_IN, 32'h0, "APERTURES_IN in system reset");
    reg_expect(REG_APERTURES_OUT, 32'h0, "APERTURES_OUT in system reset");
    if (u_phy.u_sdram.cke_previous !== 1'b0)
      fail("CKE still high in system reset");

    u_axi.wait_drive_point();
    rst_sys_n = 1'b1;
    u_axi.write_here(REG_CTRL, CTRL_APPLY, 4'hf, response);
    poll_status(STATUS_SDRAM_READY, 1'b1, 100.0, "apply after system reset");
    if (u_phy.u_sdram.count_init != 2)
      fail($sformatf("%0d SDRAM initialisations, expected 2", u_phy.u_sdram.count_init));

    u_ingest.wait_idle();
    u_scoreboard.restart_numbering();
    start_and_arm();
    u_ingest.sample_interval_ns = 0.0;
    send_lines(12, 512, 1'b1);
    stop_and_drain(2);
    check_counters(0, 0);

    // A reset while idle leaves the block unconfigured, and no command given
    // before it is carried out after it.
    modes_before = int'(u_phy.u_sdram.count_mode);
    @(posedge sys_clk);
    #(0.61 * sys_period);
    rst_sys_n = 1'b0;
    sys_wait(10);
    #(0.34 * sys_period);
    rst_sys_n = 1'b1;
    sys_wait(400);
    reg_expect(REG_STATUS, 32'h10, "STATUS after a system reset while idle");
    if (u_phy.u_sdram.count_mode != modes_before)
      fail("the SDRAM was set up again after a reset with no apply");
  endtask

  // --------------------------------------------------------------------------
  // Register-file reset during a long egress stall, wide-swath mode
  // --------------------------------------------------------------------------

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    watchdog(5000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    u_phy.latency_extra  = 2;
    u_phy.latency_spread = 3;
    program_registers(1'b1, 0, TIMING_MIXED);
    apply_and_wait();
    start_and_arm();

    // The read-out of half aperture 0 stands still for about 50 line periods
    // while half aperture 1 goes on being written, and the register file is
    // reset in the middle of it.
    u_egress.mode = u_egress.READY_STALL;
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(16, 512, 1'b1);
    send_lines(48, 512, 1'b1);
    while (u_ingest.lines_sent < 40)
      sys_wait(100);

    u_axi.wait_drive_point();
    #(0.23 * sys_period);
    rst_cfg_n = 1'b0;
    repeat (6)
      u_axi.wait_drive_point();
    rst_cfg_n = 1'b1;
    fork
      u_axi.read_here(REG_GEOMETRY, value, read_response);
      u_axi.write_here(REG_REFRESH, 32'h0000_1234, 4'hf, write_response);
    join
    if (value !== 32'd3)
      fail($sformatf("GEOMETRY reads %h after register reset, expected 3", value));
    reg_expect(REG_REFRESH, 32'h0000_1234, "REFRESH written in the first cycle");
    reg_expect(REG_MODE, 32'h0, "MODE after register reset");
    reg_expect(REG_TIMING0, timing0_value(TIMING_DEFAULT), "TIMING0 after register reset");
    reg_expect(REG_STATUS, 32'h47, "STATUS after register reset");
    reg_expect(REG_APERTURES_IN, 32'h1, "APERTURES_IN after register reset");
    reg_expect(REG_FRAMES, 32'h2, "FRAMES after register reset");

    u_ingest.wait_idle();
    u_ingest.wait_cycles(200);
    if (u_scoreboard.samples_output != 0)
      fail("samples left the egress during the stall");
    reg_expect(REG_SAMPLES_DROPPED, 32'h0, "SAMPLES_DROPPED during the stall");

    u_egress.mode = u_egress.READY_ALWAYS;
    send_lines(8, 512, 1'b0);
    stop_and_drain(2);
    check_counters(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Ingest reset in mid-line, frames at the first edges after it
  // --------------------------------------------------------------------------

  // After an ingest reset long enough for the read side to reach its hold,
  // the first sample taken is the one at the 27th smp_clk_s rising edge
  // after rst_ing_n rises. That is 19 edges of the mux's own reset and
  // settling to the first ing_clk edge, two of the ingest reset synchronizer
  // and six of the FIFO clear handshake. The value was measured on the RTL
  // for three clock phases and is held exactly, so that a change of the
  // release in the mux shows.
  localparam int RELEASE_FIRST_EDGE = 27;
  localparam int RELEASE_RESET      = 1000;

  task automatic test_reset_ing();
    watchdog(7000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
    u_phy.latency_extra  = 0;
    u_phy.latency_spread = 4;
    u_scoreboard.release_ignored = RELEASE_FIRST_EDGE - 1;
    program_registers(1'b0, 0, TIMING_SLOWER);
    apply_and_wait();
    start_and_arm();

    // A frame one edge before the first that is taken is ignored
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(20, 512, 1'b1);
    u_ingest.push_line(200, 1'b0);
    u_ingest.push_reset(RELEASE_RESET);
    u_ingest.sample_interval_ns = 0.0;
    u_ingest.push_idle(RELEASE_FIRST_EDGE - 3);
    u_ingest.push_line(512, 1'b1);
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    u_ingest.push_idle(300);
    u_ingest.wait_idle();

    reg_expect(REG_FRAMES, 32'h0, "FRAMES after ingest reset");
    reg_expect(REG_SAMPLES_DROPPED, 32'h0, "SAMPLES_DROPPED after ingest reset");
    reg_expect(REG_LINES_CUT, 32'h0, "LINES_CUT after ingest reset");
    reg_expect(REG_APERTURES_IN, 32'h1, "APERTURES_IN after ingest reset");

    // A reset that falls while the clear of the one before is ending must
    // start the clear again. The second reset of each pair falls one edge
    // later than in the pair before, so that one pair meets each step of
    // the handshake.
    for (int offset = 10; offset <= 40; offset++) begin
      u_ingest.push_reset(50);
      u_ingest.push_idle(offset - 2);
      u_ingest.push_reset(4);
      u_ingest.push_idle(100);
    end
    u_ingest.wait_idle();

    // A second ingest reset closes half aperture 1. Half aperture 2 is sent
    // only once the egress has caught up, so its read-out starts on the row
    // that its last lines were just written to.
    u_scoreboard.arm();
    send_lines(8, 512, 1'b1);
    u_ingest.wait_idle();
    reg_expect(REG_FRAMES, 32'h1, "FRAMES after back-to-back ingest resets");
    u_ingest.push_idle(300);
    u_ingest.push_reset(6);
    u_ingest.push_idle(300);
    u_ingest.wait_idle();
    wait_output(2, 3000.0);

    // A frame at the first edge that is taken opens half aperture 2
    u_ingest.push_reset(RELEASE_RESET);
    u_ingest.sample_interval_ns = 0.0;
    u_ingest.push_idle(RELEASE_FIRST_EDGE - 2);
    u_ingest.push_line(512, 1'b1);
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    u_scoreboard.rearm_at_release = 1'b1;
    send_lines(3, 512, 1'b0);
    u_ingest.wait_idle();
    reg_expect(REG_FRAMES, 32'h1, "FRAMES with a frame at the first edge taken after ingest reset");
    stop_and_drain(2);
    check_counters(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Single and double bit errors on the SDRAM read data
  // --------------------------------------------------------------------------

  task automatic test_ecc();
    watchdog(5000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    u_phy.latency_extra  = 2;
    u_phy.latency_spread = 1;
    u_phy.u_sdram.inject_single_every = 53;
    u_phy.u_sdram.inject_single_left  = 72;
    u_phy.u_sdram.inject_double_every = 97;
    u_phy.u_sdram.inject_double_left  = 24;
    program_registers(1'b0, 0, TIMING_QUICK);
    apply_and_wait();
    start_and_arm();

    // 64 lines give 16,384 written words, over four times the beats that the
    // injections need. Only written words are corrupted, so every injection
    // falls on a beat that the decoder counts.
    send_lines(64, 512, 1'b1);
    stop_and_drain(2);
    if (u_phy.u_sdram.injected_single != 72 || u_phy.u_sdram.injected_double != 24)
      fail($sformatf("injected %0d single and %0d double errors, expected 72 and 24",
                     u_phy.u_sdram.injected_single, u_phy.u_sdram.injected_double));
    check_counters(u_phy.u_sdram.injected_single, u_phy.u_sdram.injected_double);
  endtask

  // --------------------------------------------------------------------------
  // Stray read beats in traffic and around a system reset
  // --------------------------------------------------------------------------

  task automatic test_stray();
    logic [31:0] status;
    watchdog(4000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    u_phy.latency_extra  = 1;
    u_phy.latency_spread = 3;
    u_phy.gap_percent    = 5;
    program_registers(1'b0, 0, TIMING_LONG_RC);
    apply_and_wait();
    start_and_arm();

    // Strays in the gaps of the line writes and of the first read-out
    u_phy.stray_percent = 3;
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(12, 512, 1'b1);
    send_lines(30, 512, 1'b1);
    wait_samples_out(24000);
    u_phy.stray_percent = 0;
    sys_wait(8);
    $display("stray: %0d beats in traffic", u_phy.strays_counted);
    if (u_phy.strays_counted < 50)
      fail($sformatf("only %0d stray beats sent in traffic", u_phy.strays_counted));
    reg_expect(REG_STRAY_BEATS, 32'(u_phy.strays_counted & 16'hffff), "STRAY_BEATS in traffic");
    reg_expect(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED with stray beats");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'h0, "ECC_UNCORRECTABLE with stray beats");

    // rst_sys_n falls just after a READ. The PHY goes on returning the beats
    // in flight and sends one beat more while rst_sys_n is low, then beats at
    // edges 1 to 4 and 6 after the rise. Only those from edge 3 on are
    // counted.
    u_phy.keep_in_reset     = 1'b1;
    u_phy.stray_in_reset    = 1'b1;
    u_phy.stray_after_reset = 16'b0000_0000_0010_1111;
    do
      @(posedge sys_clk);
    while ({dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} !== 4'b0101);
    #(0.27 * sys_period);
    rst_sys_n = 1'b0;
    u_ingest.flush();
    sys_wait(90);
    reg_expect(REG_STRAY_BEATS, 32'h0, "STRAY_BEATS in system reset");
    stray_base = u_phy.strays_counted;
    @(posedge sys_clk);
    #(0.3 * sys_period);
    rst_sys_n = 1'b1;
    sys_wait(12);
    if (u_phy.beats_in_reset == 0 || u_phy.strays_ignored != 3 ||
        u_phy.strays_counted - stray_base != 3)
      fail($sformatf("%0d beats returned in reset, %0d strays ignored and %0d counted, expected some, 3 and 3",
                     u_phy.beats_in_reset, u_phy.strays_ignored, u_phy.strays_counted - stray_base));
    reg_expect(REG_STRAY_BEATS, 32'h3, "STRAY_BEATS after system reset");
    reg_read(REG_STATUS, status);
    if (status[6:0] !== 7'h10)
      fail($sformatf("STATUS after system reset with stray beats reads %h", status));

    // Traffic again, strays during the whole read-out
    u_phy.keep_in_reset = 1'b0;
    apply_and_wait();
    u_ingest.wait_idle();
    u_scoreboard.restart_numbering();
    start_and_arm();
    u_phy.stray_percent = 3;
    send_lines(12, 512, 1'b1);
    stop_and_drain(2);
    u_phy.stray_percent = 0;
    sys_wait(8);
    $display("stray: %0d beats after the system reset", u_phy.strays_counted - stray_base);
    check_counters(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Register access and commands
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [7:0]  staged_address [6];
    logic [31:0] staged_mask    [6];
    logic [31:0] staged_reset   [6];
    logic [31:0] shadow         [6];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] pattern;
    logic [31:0] next_pattern;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    int          modes_before;
    int          leads [6] = '{3, -2, 1, 4, -1, 2};

    watchdog(4000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};

    staged_address = '{REG_MODE, REG_GEOMETRY, REG_TIMING0, REG_TIMING1, REG_REFRESH,
                       REG_INIT_WAIT};
    staged_mask    = '{32'h0000_0001, 32'h0000_0003, 32'h1f1f_1f1f, 32'h071f_1f1f,
                       32'h0000_ffff, 32'h0000_ffff};
    staged_reset[0] = 32'h0;
    staged_reset[1] = 32'h3;
    staged_reset[2] = timing0_value(TIMING_DEFAULT);
    staged_reset[3] = timing1_value(TIMING_DEFAULT);
    staged_reset[4] = 32'd780;
    staged_reset[5] = 32'd20000;

    // Reset values
    reg_expect(REG_ID, 32'h4354_4d01, "ID");
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_STATUS, 32'h10, "STATUS after reset");
    for (int i = 0; i < 6; i++)
      reg_expect(staged_address[i], staged_reset[i], "reset value");
    for (int address = 'h24; address <= 'h44; address += 4)
      reg_expect(8'(address), 32'h0, "counter after reset");

    // Read and write of every field
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 6; i++) begin
        pattern   = round == 0 ? 32'hffff_ffff : round == 1 ? 32'h0 : u_axi.next_random();
        shadow[i] = pattern & staged_mask[i];
        reg_write(staged_address[i], pattern);
      end
      for (int i = 0; i < 6; i++)
        reg_expect(staged_address[i], shadow[i], "read back");
    end

    // Byte strobes
    for (int i = 0; i < 6; i++) begin
      reg_write(staged_address[i], 32'h0);
      shadow[i] = 32'h0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 6; i++) begin
        reg_write_strobed(staged_address[i], 32'hffff_ffff, 4'(1 << lane));
        shadow[i] |= 32'hff << (8 * lane) & staged_mask[i];
        reg_expect(staged_address[i], shadow[i], $sformatf("strobe %0d", lane));
      end
    end
    reg_write_strobed(REG_TIMING0, 32'h0, 4'h0);
    reg_expect(REG_TIMING0, shadow[2], "no strobe");

    // Read-only and unmapped addresses
    for (int address = 0; address <= 'hfc; address += 4) begin
      if (address == REG_CTRL || (address >= REG_MODE && address <= REG_INIT_WAIT))
        continue;
      reg_write(8'(address), 32'hffff_ffff);
    end
    reg_expect(REG_ID, 32'h4354_4d01, "ID after write");
    reg_expect(REG_STATUS, 32'h10, "STATUS after write");
    for (int address = 'h24; address <= 'h44; address += 4)
      reg_expect(8'(address), 32'h0, "counter after write");
    for (int address = 'h48; address <= 'hfc; address += 4)
      reg_expect(8'(address), 32'h0, "unmapped");
    for (int i = 0; i < 6; i++)
      reg_expect(staged_address[i], shadow[i], "staged after other writes");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, "CTRL after write");

    // Write and read together on one register
    for (int round = 0; round < 6; round++) begin
      reg_read(REG_REFRESH, old_value);
      pattern = {16'h0, 16'(u_axi.next_random())};
      u_axi.ready_delay = round % 2;
      u_axi.wait_drive_point();
      fork
        u_axi.write_here(REG_REFRESH, pattern, 4'hf, write_response);
        begin
          repeat (round % 3 == 2 ? 4 : round % 3)
            u_axi.wait_drive_point();
          u_axi.read_here(REG_REFRESH, value, read_response);
        end
      join
      // A read taken with or before the write returns the old value, one
      // taken after the write response was seen returns the new value, and
      // one in between may return either.
      if (u_axi.read_accepted <= u_axi.write_accepted) begin
        if (value !== old_value)
          fail($sformatf("read taken with the write returned %h, expected old %h",
                         value, old_value));
      end else if (u_axi.read_accepted > u_axi.write_answered && u_axi.write_answered != 0.0) begin
        if (value !== pattern)
          fail($sformatf("read after the write response returned %h, expected new %h",
                         value, pattern));
      end else if (value !== pattern && value !== old_value) begin
        fail($sformatf("read during the write returned %h", value));
      end
    end
    u_axi.ready_delay = 2;

    // Address and data of a write taken apart, in either order
    foreach (leads[i]) begin
      pattern = {16'h0, 16'(u_axi.next_random())};
      u_axi.wait_drive_point();
      u_axi.write_apart(REG_REFRESH, pattern, 4'hf, leads[i], write_response);
      reg_expect(REG_REFRESH, pattern, $sformatf("write with the data %0d cycles behind",
                                                   leads[i]));
    end

    // Data of the next write waits on the bus while a write is open
    for (int gap = 1; gap <= 3; gap += 2) begin
      pattern      = {16'h0, 16'(u_axi.next_random())};
      next_pattern = {16'h0, 16'(u_axi.next_random())};
      u_axi.wait_drive_point();
      u_axi.write_data_ahead(REG_REFRESH, pattern, REG_INIT_WAIT, next_pattern, gap);
      reg_expect(REG_REFRESH, pattern, "first write with the next data waiting");
      reg_expect(REG_INIT_WAIT, next_pattern, "second write offered early");
    end

    // Commands: start and stop without configuration are ignored
    reg_write(REG_CTRL, CTRL_START);
    sys_wait(100);
    reg_expect(REG_STATUS, 32'h10, "STATUS after start without apply");
    reg_write(REG_CTRL, CTRL_STOP);
    sys_wait(100);
    reg_expect(REG_STATUS, 32'h10, "STATUS after stop while idle");

    // Apply, start, and an apply refused while lines come in
    program_registers(1'b0, 0, TIMING_MIXED);
    apply_and_wait();
    reg_expect(REG_STATUS, 32'h13, "STATUS after apply");
    start_and_arm();
    reg_expect(REG_STATUS, 32'h07, "STATUS while running");
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(20, 512, 1'b1);
    u_ingest.push_line(100, 1'b0);
    reg_write(REG_GEOMETRY, 32'h1);
    modes_before = int'(u_phy.u_sdram.count_mode);
    reg_write(REG_CTRL, CTRL_APPLY);
    poll_status(STATUS_APPLY_ERROR, 1'b1, 20.0, "apply while running");
    reg_expect(REG_STATUS, 32'h27, "STATUS after refused apply");
    if (u_phy.u_sdram.count_mode != modes_before)
      fail("refused apply wrote the mode register");

    // Stop in mid half aperture with a short line open, the rest reads as zeros
    stop_and_drain(2);
    reg_expect(REG_STATUS, 32'h33, "STATUS idle after drain");
    send_lines(3, 512, 1'b1);
    u_ingest.wait_idle();
    sys_wait(200);
    reg_expect(REG_STATUS, 32'h33, "STATUS with lines offered while stopped");
    reg_expect(REG_FRAMES, 32'h1, "FRAMES with lines offered while stopped");

    // Accepted apply clears the error; restart in wide-swath mode
    program_registers(1'b1, 0, TIMING_QUICK);
    apply_and_wait();
    reg_expect(REG_STATUS, 32'h53, "STATUS after apply in wide-swath mode");
    u_scoreboard.restart_numbering();
    start_and_arm();
    send_lines(6, 512, 1'b1);
    stop_and_drain(2);
    check_counters(0, 0);
    program_registers(1'b0, 1, TIMING_QUICK);
    apply_and_wait();
    reg_expect(REG_STATUS, 32'h13, "STATUS after apply in strip mode");
  endtask

  // --------------------------------------------------------------------------
  // Ingest overflow at N = 512 behind a slow SDRAM
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    logic [31:0] dropped;
    logic [31:0] damaged;
    int          lines_seen;
    longint      samples_seen;
    watchdog(12000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
    u_phy.latency_extra = 1;
    program_registers(1'b0, 1, TIMING_CRAWL);
    apply_and_wait();
    start_and_arm();

    u_scoreboard.damage_window = 1'b1;
    // Eight short lines of 850 samples drop 1,194 samples (0x4AA). Its Gray
    // code has bits 0 to 7 set, so every low input bit of the counter's
    // decode is read as 1 once.
    send_lines(8, 850, 1'b1);
    u_ingest.wait_idle();
    u_scoreboard.damage_window = 1'b0;
    u_ingest.push_idle(20000);
    u_ingest.sample_interval_ns = 50.0;
    send_lines(4, 1024, 1'b0);
    u_ingest.wait_idle();
    u_ingest.wait_cycles(200);
    reg_read(REG_SAMPLES_DROPPED, dropped);
    reg_read(REG_LINES_DAMAGED, damaged);
    if (dropped == 0 || damaged == 0)
      fail($sformatf("SAMPLES_DROPPED %0d and LINES_DAMAGED %0d, so the FIFO never overflowed",
                     dropped, damaged));
    if (((dropped ^ (dropped >> 1)) & 32'hff) != 32'hff)
      fail($sformatf("SAMPLES_DROPPED %0d leaves low Gray bits at 0, so the lines of this run need new lengths",
                     dropped));

    // Bins of a line leave in rising order, so once the cut of every damaged
    // line has been seen and the cuts add up to the counters, the rest of
    // the page can only hold zeros for those lines and is not waited for.
    u_scoreboard.stop();
    reg_write(REG_CTRL, CTRL_STOP);
    forever begin
      u_scoreboard.damage_seen(lines_seen, samples_seen);
      if (lines_seen == damaged && samples_seen == dropped)
        break;
      if (u_scoreboard.pending_samples() == 0) begin
        fail($sformatf("%0d lines and %0d samples damaged in the output, counters %0d and %0d",
                       lines_seen, samples_seen, damaged, dropped));
        break;
      end
      sys_wait(500);
    end

    // The check goes on into word group 64, the first whose tile rows at
    // N = 512 lie above those of N = 256.
    wait_samples_out(65 * 4096);
    $display("overflow: %0d lines damaged, %0d samples dropped, %0d samples checked",
             damaged, dropped, u_scoreboard.samples_output);
    reg_expect(REG_LINES_CUT, 32'h0, "LINES_CUT");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'h0, "ECC_UNCORRECTABLE");
  endtask

  // --------------------------------------------------------------------------
  // Smallest page, short and long lines, frames back to back
  // --------------------------------------------------------------------------

  task automatic test_frames();
    int special [6];
    int length;
    watchdog(8000.0);
    u_phy.u_sdram.cover_required = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
    u_phy.latency_extra  = 1;
    u_phy.latency_spread = 3;
    u_phy.gap_percent    = 10;
    program_registers(1'b0, 0, TIMING_QUICK);
    apply_and_wait();
    start_and_arm();

    // Frame A: short, exact and long lines at the line rate, ending in mid
    // half aperture. Frame B follows at once with a few lines.
    special = '{1, 511, 512, 513, 549, 2};
    u_ingest.skip_percent   = 10;
    u_ingest.line_period_ns = 1024.0 * sys_period;
    for (int line = 0; line < 24; line++) begin
      if (line < 6)
        length = special[line];
      else
        length = 1 + int'(u_ingest.next_random() % 620);
      u_ingest.push_line(length, line == 0);
    end
    for (int line = 0; line < 4; line++)
      u_ingest.push_line(1 + int'(u_ingest.next_random() % 600), line == 0);

    // Frame C is written in place behind the read-out of frame A, with the
    // egress paced at the input rate, one sample every two cycles.
    u_egress.mode               = u_egress.READY_PACED;
    u_ingest.skip_percent       = 0;
    u_ingest.sample_interval_ns = 2.0 * sys_period;
    send_lines(31, 512, 1'b1);
    u_ingest.push_line(77, 1'b0);
    u_ingest.wait_idle();

    // Random back-pressure for the rest of frame A's read-out
    u_egress.mode          = u_egress.READY_RANDOM;
    u_egress.ready_percent = 75;
    wait_output(1, 3000.0);
    u_egress.mode = u_egress.READY_ALWAYS;
    stop_and_drain(2);
    check_counters(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Ingest reset with smp_clk_s stopped, and a frame line dropped whole
  // --------------------------------------------------------------------------

  // Descriptor entries held when each line of a burst begins, with the read
  // side still padding the first line: one per line after the first, so the
  // eighth line of the burst finds six held and is dropped.
  localparam int DROPPED_LINE = 8;

  task automatic test_dropped();
    watchdog(1000.0);
    u_phy.u_sdram.cover_required = '{default: 1'b0};
    program_registers(1'b1, 0, TIMING_QUICK);
    apply_and_wait();
    start_and_arm();

    // rst_ing_n clears the strip side of the mux at once even with its clock
    // stopped. The wide side then never sees a grant, so ing_clk stays off
    // and a frame line offered on smp_clk_w is not taken.
    u_scoreboard.stop();
    strip_stopped = 1'b1;
    wait (smp_clk_s === 1'b0);
    u_ingest.push_idle(20);
    u_ingest.push_reset(8);
    u_ingest.push_idle(60);
    u_ingest.push_line(16, 1'b1);
    u_ingest.push_idle(40);
    u_ingest.wait_idle();
    reg_expect(REG_FRAMES, 32'h0, "FRAMES after an ingest reset with smp_clk_s stopped");
    reg_expect(REG_SAMPLES_DROPPED, 32'h0,
               "SAMPLES_DROPPED after an ingest reset with smp_clk_s stopped");

    // The strip side then settles, grants again and the ingest restarts
    strip_stopped = 1'b0;
    u_ingest.wait_cycles(200);

    // One-sample lines fill the descriptor FIFO while the read side pads
    // the first of them. The frame mark of the line dropped whole moves to
    // the next line taken, which closes half aperture 0. That line has two
    // samples so that its first word reaches the write stage without
    // waiting for the line to end.
    u_scoreboard.arm();
    u_scoreboard.drop_whole_line = u_scoreboard.line_starts + DROPPED_LINE;
    u_ingest.push_line(1, 1'b1);
    u_ingest.push_idle(60);
    for (int line = 2; line < DROPPED_LINE; line++) begin
      u_ingest.push_line(1, 1'b0);
      u_ingest.push_idle(3);
    end
    u_ingest.push_line(2, 1'b1);
    u_ingest.push_idle(2000);
    u_ingest.push_line(2, 1'b0);
    u_ingest.push_idle(20);
    u_ingest.wait_idle();
    poll_counter(REG_APERTURES_IN, 32'd1, 50.0, "APERTURES_IN after a frame line dropped whole");
    reg_expect(REG_FRAMES, 32'd2, "FRAMES with a frame line dropped whole");
    reg_expect(REG_LINES_DAMAGED, 32'd1, "LINES_DAMAGED with a line dropped whole");
    reg_expect(REG_SAMPLES_DROPPED, 32'd2, "SAMPLES_DROPPED with a line dropped whole");
    if (u_scoreboard.apertures_closed != 1)
      fail($sformatf("scoreboard closed %0d half apertures, expected 1",
                     u_scoreboard.apertures_closed));
  endtask

  // --------------------------------------------------------------------------
  // Register-file reset in scan capture
  // --------------------------------------------------------------------------
  // With scan_mode 1 and scan_en 0 every root carries scan_clk and the reset
  // inputs reach the flops without their synchronizers.

  task automatic scan_reset_cfg(input string what);
    u_axi.wait_drive_point();
    rst_cfg_n = 1'b0;
    repeat (6)
      @(posedge axi_clock);
    if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("%s: AXI handshake outputs %b in register reset", what,
                     {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
    u_axi.wait_drive_point();
    rst_cfg_n = 1'b1;
  endtask

  task automatic test_scan();
    logic [31:0] status;
    watchdog(100.0);
    edge_check = 1'b0;
    @(negedge sys_clk);
    scan_clock_on = 1'b1;
    scan_mode     = 1'b1;
    sys_wait(16);

    scan_reset_cfg("first reset");
    reg_expect(REG_ID, 32'h4354_4d01, "ID in scan capture");
    reg_expect(REG_GEOMETRY, 32'h3, "GEOMETRY in scan capture");
    reg_write(REG_REFRESH, 32'h0000_1234);
    reg_expect(REG_REFRESH, 32'h0000_1234, "REFRESH written in scan capture");

    scan_reset_cfg("second reset");
    reg_expect(REG_REFRESH, 32'd780, "REFRESH after register reset in scan capture");
    reg_expect(REG_STATUS, 32'h10, "STATUS in scan capture");

    // An apply is taken in capture, and rst_sys_n undoes it. The PHY checks
    // are off, because they count sys_clk cycles while the DFI port runs on
    // scan_clk. command_pending may read 1 while the reset is asserted.
    u_phy.check_enable = 1'b0;
    reg_write(REG_CTRL, CTRL_APPLY);
    poll_status(STATUS_CONFIG_VALID, 1'b1, 20.0, "apply in scan capture");
    u_axi.wait_drive_point();
    rst_sys_n = 1'b0;
    repeat (4)
      @(posedge scan_clk);
    reg_read(REG_STATUS, status);
    if (status[6:0] !== 7'h10)
      fail($sformatf("STATUS in system reset in scan capture reads %h", status));
    u_axi.wait_drive_point();
    rst_sys_n = 1'b1;
    repeat (8)
      @(posedge scan_clk);
    reg_expect(REG_STATUS, 32'h10, "STATUS after system reset in scan capture");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");

    u_phy.seed(seed);
    u_axi.seed(seed);
    u_ingest.seed(seed);
    u_egress.seed(seed);
    strip_phase = (seed * 3.7) - $floor(seed * 3.7 / 10.416) * 10.416;
    wide_phase  = (seed * 5.3) - $floor(seed * 5.3 / 16.666) * 16.666;
    void'($value$plusargs("strip_phase_ns=%f", strip_phase));
    void'($value$plusargs("wide_phase_ns=%f", wide_phase));

    $display("run %s seed %0d, sys_clk %0.3f ns", test_name, seed, sys_period);
    reset_all();
    started = 1'b1;

    case (test_name)
      "workload":     test_workload();
      "reset_sys":    test_reset_sys();
      "reset_cfg":    test_reset_cfg();
      "reset_ing":    test_reset_ing();
      "ecc":          test_ecc();
      "registers":    test_registers();
      "overflow":     test_overflow();
      "frames":       test_frames();
      "scan":         test_scan();
      "stray":        test_stray();
      "dropped":      test_dropped();
      "external":     wait (external_done);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
