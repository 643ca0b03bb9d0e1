// ============================================================================
// trial_top.v    Small top around pelister_ctm for trial integration
// ============================================================================

module trial_top (
  input         sys_clk,
  input         cfg_clk,
  input         smp_clk_s,
  input         smp_clk_w,
  input         scan_clk,
  input         rst_sys_n,
  input         rst_cfg_n,
  input         rst_ing_n,
  input         scan_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,

  input  [7:0]  axi_araddr,
  input         axi_arvalid,
  output        axi_arready,
  input  [7:0]  axi_awaddr,
  input         axi_bready,
  output [1:0]  axi_bresp,
  output        axi_bvalid,
  output [31:0] axi_rdata,
  output [1:0]  axi_rresp,
  output        axi_rvalid,
  input         axi_rready,
  input  [31:0] axi_wdata,
  input  [3:0]  axi_wstrb,
  input         axi_wvalid,
  output        axi_wready,

  output [12:0] dfi_address,
  output [1:0]  dfi_bank,
  output        dfi_cas_n,
  output        dfi_cke,
  input         dfi_init_complete,
  output        dfi_init_start,
  output        dfi_ras_n,
  output        dfi_rddata_en,
  input  [71:0] dfi_rddata,
  output        dfi_we_n,
  output [71:0] dfi_wrdata,
  output        dfi_wrdata_en,

  output [31:0] egr_data,
  output        egr_first,
  output        egr_last,

  input  [31:0] ing_data,
  input         ing_frame,

  input         top_d,
  output        top_q
);

  // Registers of the top
  wire dfi_cs_n, dfi_rddata_valid, egr_valid, egr_ready;
  wire axi_awvalid, axi_awready, ing_valid, ing_line;
  wire dfi_cs_n_q, egr_valid_q, axi_awready_q;

  sg13g2_dfrbp_1 r_dfi_rddata_valid (.CLK(sys_clk),   .RESET_B(rst_sys_n), .D(top_d),    .Q(dfi_rddata_valid), .Q_N());
  sg13g2_dfrbp_1 r_dfi_cs_n         (.CLK(sys_clk),   .RESET_B(rst_sys_n), .D(dfi_cs_n), .Q(dfi_cs_n_q),       .Q_N());
  sg13g2_dfrbp_1 r_egr_ready        (.CLK(sys_clk),   .RESET_B(rst_sys_n), .D(top_d),    .Q(egr_ready),        .Q_N());
  sg13g2_dfrbp_1 r_egr_valid        (.CLK(sys_clk),   .RESET_B(rst_sys_n), .D(egr_valid), .Q(egr_valid_q),     .Q_N());
  sg13g2_dfrbp_1 r_axi_awvalid      (.CLK(cfg_clk),   .RESET_B(rst_cfg_n), .D(top_d),    .Q(axi_awvalid),      .Q_N());
  sg13g2_dfrbp_1 r_axi_awready      (.CLK(cfg_clk),   .RESET_B(rst_cfg_n), .D(axi_awready), .Q(axi_awready_q), .Q_N());
  sg13g2_dfrbp_1 r_ing_valid        (.CLK(smp_clk_s), .RESET_B(rst_ing_n), .D(top_d),    .Q(ing_valid),        .Q_N());
  sg13g2_dfrbp_1 r_ing_line         (.CLK(smp_clk_w), .RESET_B(rst_ing_n), .D(top_d),    .Q(ing_line),         .Q_N());

  sg13g2_and4_1 u_observe (.A(dfi_cs_n_q), .B(egr_valid_q), .C(axi_awready_q), .D(top_d), .X(top_q));

  // Block under trial
  pelister_ctm u_ctm (
    .sys_clk(sys_clk), .cfg_clk(cfg_clk), .smp_clk_s(smp_clk_s), .smp_clk_w(smp_clk_w),
    .scan_clk(scan_clk), .rst_sys_n(rst_sys_n), .rst_cfg_n(rst_cfg_n), .rst_ing_n(rst_ing_n),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .axi_araddr(axi_araddr), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_awaddr(axi_awaddr), .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_bready(axi_bready), .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid),
    .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rvalid(axi_rvalid), .axi_rready(axi_rready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready),
    .dfi_address(dfi_address), .dfi_bank(dfi_bank), .dfi_cas_n(dfi_cas_n), .dfi_cke(dfi_cke),
    .dfi_cs_n(dfi_cs_n), .dfi_init_complete(dfi_init_complete), .dfi_init_start(dfi_init_start),
    .dfi_ras_n(dfi_ras_n), .dfi_rddata_en(dfi_rddata_en), .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid), .dfi_we_n(dfi_we_n), .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en),
    .egr_data(egr_data), .egr_first(egr_first), .egr_last(egr_last), .egr_ready(egr_ready),
    .egr_valid(egr_valid),
    .ing_data(ing_data), .ing_frame(ing_frame), .ing_line(ing_line), .ing_valid(ing_valid)
  );

endmodule
