`timescale 1ns/1ps
// ============================================================================
// ctm_xreset_tb.sv    Known outputs after reset from unknown state
// ============================================================================

module ctm_xreset_tb;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic sys_clk   = 1'b0;
  logic cfg_clk   = 1'b0;
  logic smp_clk_s = 1'b0;
  logic smp_clk_w = 1'b0;

  initial
    forever begin
      #5.0;
      sys_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #5.0;
      sys_clk = 1'b0;
    end

  initial begin
    #1.3;
    forever #5.208 smp_clk_s = ~smp_clk_s;
  end

  initial begin
    #2.9;
    forever #8.333 smp_clk_w = ~smp_clk_w;
  end

  // --------------------------------------------------------------------------
  // Design with its inputs held idle
  // --------------------------------------------------------------------------

  logic        rst_sys_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        rst_ing_n = 1'b0;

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
  logic        dfi_init_start;
  logic [31:0] egr_data;
  logic        egr_valid;
  logic        egr_first;
  logic        egr_last;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;

  pelister_ctm dut (
    .sys_clk           (sys_clk),
    .cfg_clk           (cfg_clk),
    .smp_clk_s         (smp_clk_s),
    .smp_clk_w         (smp_clk_w),
    .scan_clk          (1'b0),
    .rst_sys_n         (rst_sys_n),
    .rst_cfg_n         (rst_cfg_n),
    .rst_ing_n         (rst_ing_n),
    .scan_mode         (1'b0),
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
    .dfi_rddata        (72'd0),
    .dfi_rddata_valid  (1'b0),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (1'b0),
    .egr_data          (egr_data),
    .egr_valid         (egr_valid),
    .egr_ready         (1'b1),
    .egr_first         (egr_first),
    .egr_last          (egr_last),
    .ing_data          (32'd0),
    .ing_valid         (1'b0),
    .ing_line          (1'b0),
    .ing_frame         (1'b0),
    .axi_awaddr        (8'd0),
    .axi_awvalid       (1'b0),
    .axi_awready       (axi_awready),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_wvalid        (1'b0),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (1'b0),
    .axi_araddr        (8'd0),
    .axi_arvalid       (1'b0),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (1'b0)
  );

  // --------------------------------------------------------------------------
  // Checked outputs
  // --------------------------------------------------------------------------
  // dfi_wrdata is read only with dfi_wrdata_en and axi_rdata only with
  // axi_rvalid, so both may stay unknown until their first transfer.

  function automatic logic [63:0] port_value(input int index);
    case (index)
      0:  return 64'(scan_out);
      1:  return 64'(dfi_address);
      2:  return 64'(dfi_bank);
      3:  return 64'(dfi_cs_n);
      4:  return 64'(dfi_ras_n);
      5:  return 64'(dfi_cas_n);
      6:  return 64'(dfi_we_n);
      7:  return 64'(dfi_cke);
      8:  return 64'(dfi_wrdata_en);
      9:  return 64'(dfi_rddata_en);
      10: return 64'(dfi_init_start);
      11: return 64'(egr_data);
      12: return 64'(egr_valid);
      13: return 64'(egr_first);
      14: return 64'(egr_last);
      15: return 64'(axi_awready);
      16: return 64'(axi_wready);
      17: return 64'(axi_bresp);
      18: return 64'(axi_bvalid);
      19: return 64'(axi_arready);
      20: return 64'(axi_rresp);
      default: return 64'(axi_rvalid);
    endcase
  endfunction

  localparam int PORTS = 22;

  string port_name [PORTS] = '{
    "scan_out", "dfi_address", "dfi_bank", "dfi_cs_n", "dfi_ras_n", "dfi_cas_n", "dfi_we_n",
    "dfi_cke", "dfi_wrdata_en", "dfi_rddata_en", "dfi_init_start", "egr_data", "egr_valid",
    "egr_first", "egr_last", "axi_awready", "axi_wready", "axi_bresp", "axi_bvalid",
    "axi_arready", "axi_rresp", "axi_rvalid"
  };

  int errors   = 0;
  int checks   = 0;
  bit checking = 1'b0;
  bit reported [PORTS];

  // Outputs are sampled just before each rising edge of sys_clk, which is
  // also every edge of cfg_clk.
  always @(negedge sys_clk)
    if (checking) begin
      #4.0;
      for (int i = 0; i < PORTS; i++) begin
        checks++;
        if ($isunknown(port_value(i)) && !reported[i]) begin
          reported[i] = 1'b1;
          errors++;
          $display("ERROR xreset (%0t): %s is unknown (%b)", $time, port_name[i], port_value(i));
        end
      end
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The resets overlap from time 0. Two cfg_clk edges fill the reset
  // synchronizers and a third resets the port registers, so checking starts
  // at the eighth sys_clk edge and goes on in reset and for 400 cycles after.

  initial begin
    repeat (8)
      @(posedge sys_clk);
    checking = 1'b1;
    repeat (24)
      @(posedge sys_clk);
    #3.1;
    rst_sys_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_ing_n = 1'b1;
    repeat (400)
      @(posedge sys_clk);
    checking = 1'b0;

    $display("xreset: %0d checks, %0d outputs unknown", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d outputs unknown after reset", errors);
    end
    $finish;
  end

endmodule
