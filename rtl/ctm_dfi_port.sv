// ============================================================================
// ctm_dfi_port.sv    DFI command, write data and read enable registers
// ============================================================================

module ctm_dfi_port (
  input  logic        clk,
  input  logic        reset,

  input  logic [2:0]  cas_latency,

  input  logic        cmd_act,
  input  logic        cmd_pre,
  input  logic        cmd_pre_all,
  input  logic        cmd_read,
  input  logic        cmd_write,
  input  logic        cmd_refresh,
  input  logic        cmd_mode,
  input  logic [1:0]  cmd_bank,
  input  logic [12:0] cmd_row,
  input  logic [9:0]  cmd_col,
  input  logic [71:0] cmd_payload,
  input  logic        cke,
  input  logic        init_start,

  output logic [12:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic [71:0] dfi_wrdata,
  output logic        dfi_wrdata_en,
  output logic        dfi_rddata_en,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,

  output logic        init_complete,
  output logic        rd_issue,
  output logic [15:0] rd_issue_tag
);

  // --------------------------------------------------------------------------
  // Command and address
  // --------------------------------------------------------------------------
  // Mode register: burst of 4, sequential, single-location write bursts.

  logic        any_cmd;
  logic        ras;
  logic        cas;
  logic        we;
  logic [12:0] address;
  logic [12:0] mode_word;

  assign mode_word = {3'b000, 1'b1, 2'b00, cas_latency, 1'b0, 3'b010};

  assign ras     = cmd_act | cmd_pre | cmd_pre_all | cmd_refresh | cmd_mode;
  assign cas     = cmd_read | cmd_write | cmd_refresh | cmd_mode;
  assign we      = cmd_write | cmd_pre | cmd_pre_all | cmd_mode;
  assign any_cmd = ras | cas;

  always_comb begin
    address = 13'd0;
    if (cmd_act) begin
      address = cmd_row;
    end
    if (cmd_read | cmd_write) begin
      address = {3'b000, cmd_col};
    end
    if (cmd_pre_all) begin
      address = 13'h0400;
    end
    if (cmd_mode) begin
      address = mode_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dfi_cs_n       <= 1'b1;
      dfi_ras_n      <= 1'b1;
      dfi_cas_n      <= 1'b1;
      dfi_we_n       <= 1'b1;
      dfi_cke        <= 1'b0;
      dfi_wrdata_en  <= 1'b0;
      dfi_init_start <= 1'b0;
      rd_issue       <= 1'b0;
      dfi_address    <= 13'd0;
      dfi_bank       <= 2'd0;
    end else begin
      dfi_cs_n       <= ~any_cmd;
      dfi_ras_n      <= ~ras;
      dfi_cas_n      <= ~cas;
      dfi_we_n       <= ~we;
      dfi_cke        <= cke;
      dfi_wrdata_en  <= cmd_write;
      dfi_init_start <= init_start;
      rd_issue       <= cmd_read;
      dfi_address    <= address;
      dfi_bank       <= cmd_bank;
    end
  end

  // The payload of a read entry is its tag, so the two share one mux. The tag
  // is gated with the READ to keep its register apart from the write data.
  always_ff @(posedge clk) begin
    dfi_wrdata   <= cmd_payload;
    rd_issue_tag <= cmd_payload[15:0] & {16{cmd_read}};
  end

  // --------------------------------------------------------------------------
  // Read data enable
  // --------------------------------------------------------------------------
  // read_history[m] is set when a READ left the port m + 1 cycles ago.

  logic [4:0] read_history;
  logic       enable_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_history <= 5'd0;
    end else begin
      read_history <= {read_history[3:0], rd_issue};
    end
  end

  always_comb begin
    if (cas_latency == 3'd2) begin
      enable_next = |read_history[3:0];
    end else begin
      enable_next = |read_history[4:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_rddata_en <= enable_next;
    end
  end

  // --------------------------------------------------------------------------
  // PHY status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
    end
  end

endmodule
