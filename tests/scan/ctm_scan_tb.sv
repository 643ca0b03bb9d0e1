`timescale 1ns/1ps
// ============================================================================
// ctm_scan_tb.sv    Shift flush through every scan chain
// ============================================================================

module ctm_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  MARGIN      = 64;
  localparam real SCAN_PERIOD = 40.0;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg        sys_clk   = 1'b0;
  reg        cfg_clk   = 1'b0;
  reg        smp_clk_s = 1'b0;
  reg        smp_clk_w = 1'b0;
  reg        scan_clk  = 1'b0;
  reg  [7:0] scan_in   = 8'h00;
  wire [7:0] scan_out;

  pelister_ctm dut (
    .sys_clk           (sys_clk),
    .cfg_clk           (cfg_clk),
    .smp_clk_s         (smp_clk_s),
    .smp_clk_w         (smp_clk_w),
    .scan_clk          (scan_clk),
    .rst_sys_n         (1'b1),
    .rst_cfg_n         (1'b1),
    .rst_ing_n         (1'b1),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dfi_rddata        (72'd0),
    .dfi_rddata_valid  (1'b0),
    .dfi_init_complete (1'b0),
    .egr_ready         (1'b0),
    .ing_data          (32'd0),
    .ing_valid         (1'b0),
    .ing_line          (1'b0),
    .ing_frame         (1'b0),
    .axi_awaddr        (8'd0),
    .axi_awvalid       (1'b0),
    .axi_wdata         (32'd0),
    .axi_wstrb         (4'd0),
    .axi_wvalid        (1'b0),
    .axi_bready        (1'b0),
    .axi_araddr        (8'd0),
    .axi_arvalid       (1'b0),
    .axi_rready        (1'b0)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // The functional clocks keep running at their own rates, so that a root
  // left on its functional clock in SHIFT shows up as a wrong shift.

  always #5.0   sys_clk   = ~sys_clk;
  always #10.0  cfg_clk   = ~cfg_clk;
  always #5.208 smp_clk_s = ~smp_clk_s;
  always #8.333 smp_clk_w = ~smp_clk_w;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  // A single one at a position of its own in each chain, then 0011 repeated
  // with a phase that differs between neighbouring chains.

  function automatic bit pattern(input int chain, input int step);
    if (step < 16)
      return step == chain + 4;
    return ((step + chain) % 4) >= 2;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int steps;
  int failed;
  int value_length;
  int value_invert;
  bit expected;

  initial begin
    failed = 0;
    steps  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      errors[c]  = 0;
      unknown[c] = 0;
      value_length = 0;
      value_invert = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", c), value_length));
      void'($value$plusargs($sformatf("invert%0d=%%d", c), value_invert));
      length[c] = value_length;
      invert[c] = value_invert;
      if (length[c] < 1) begin
        $display("ERROR chain %0d: no length given", c);
        failed = 1;
      end
      if (length[c] + MARGIN > steps)
        steps = length[c] + MARGIN;
    end

    // Each step drives scan_in, samples scan_out just before the rising
    // edge, and then clocks. Output at step k carries input of step k - L.
    for (int k = 0; k < steps && !failed; k++) begin
      #5.0;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern(c, k);
      #10.0;
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= length[c]) begin
          expected = pattern(c, k - length[c]) ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1)
              unknown[c]++;
            errors[c]++;
            if (errors[c] <= 3)
              $display("ERROR chain %0d step %0d: scan_out %b, expected %b",
                       c, k, scan_out[c], expected);
          end
        end
      end
      #5.0 scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    $display("%-8s %8s %8s %8s %8s", "chain", "length", "checked", "errors", "unknown");
    for (int c = 0; c < CHAINS; c++) begin
      $display("%-8d %8d %8d %8d %8d", c, length[c], checked[c], errors[c], unknown[c]);
      if (errors[c] != 0 || checked[c] < MARGIN)
        failed = 1;
    end
    $display("shifted %0d steps of %0.1f ns", steps, SCAN_PERIOD);
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
