// ============================================================================
// ctm_regfile.sv    AXI4-Lite register file
// ============================================================================

module ctm_regfile (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [7:0]  axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        staged_ingest_select,
  output logic [1:0]  staged_page_code,
  output logic [4:0]  staged_t_rcd,
  output logic [4:0]  staged_t_rp,
  output logic [4:0]  staged_t_ras,
  output logic [4:0]  staged_t_rc,
  output logic [4:0]  staged_t_wr,
  output logic [4:0]  staged_t_rrd,
  output logic [4:0]  staged_t_rfc,
  output logic [2:0]  staged_cas_latency,
  output logic [15:0] staged_refresh_interval,
  output logic [15:0] staged_init_wait,
  output logic        cmd_apply_toggle,
  output logic        cmd_start_toggle,
  output logic        cmd_stop_toggle,
  input  logic [2:0]  cmd_seen_toggle,

  input  logic        config_valid,
  input  logic        sdram_ready,
  input  logic        running,
  input  logic        draining,
  input  logic        idle,
  input  logic        apply_error,
  input  logic        ing_clk_source,

  input  logic [15:0] ecc_corrected_count,
  input  logic [15:0] ecc_uncorrectable_count,
  input  logic [15:0] stray_beat_count,
  input  logic [15:0] apertures_in_count,
  input  logic [15:0] apertures_out_count,
  input  logic [15:0] samples_dropped_gray,
  input  logic [15:0] lines_damaged_gray,
  input  logic [15:0] lines_cut_gray,
  input  logic [15:0] frames_gray
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  // Word index, byte address bits [7:2]

  localparam logic [5:0] ID                = 6'h00;
  localparam logic [5:0] CTRL              = 6'h01;
  localparam logic [5:0] STATUS            = 6'h02;
  localparam logic [5:0] MODE              = 6'h03;
  localparam logic [5:0] GEOMETRY          = 6'h04;
  localparam logic [5:0] TIMING0           = 6'h05;
  localparam logic [5:0] TIMING1           = 6'h06;
  localparam logic [5:0] REFRESH           = 6'h07;
  localparam logic [5:0] INIT_WAIT         = 6'h08;
  localparam logic [5:0] ECC_CORRECTED     = 6'h09;
  localparam logic [5:0] ECC_UNCORRECTABLE = 6'h0A;
  localparam logic [5:0] SAMPLES_DROPPED   = 6'h0B;
  localparam logic [5:0] LINES_DAMAGED     = 6'h0C;
  localparam logic [5:0] LINES_CUT         = 6'h0D;
  localparam logic [5:0] FRAMES            = 6'h0E;
  localparam logic [5:0] APERTURES_IN      = 6'h0F;
  localparam logic [5:0] APERTURES_OUT     = 6'h10;
  localparam logic [5:0] STRAY_BEATS       = 6'h11;

  localparam logic [31:0] ID_VALUE = 32'h4354_4D01;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------
  // The ready outputs stay low in reset and in the first cycle after it.

  logic        port_enable;
  logic        address_held;
  logic [5:0]  write_index;
  logic        write_aligned;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;

  assign axi_awready = port_enable && !address_held;
  assign axi_wready  = port_enable && !data_held;
  assign axi_arready = port_enable && !axi_rvalid;
  assign axi_bresp   = 2'b00;
  assign axi_rresp   = 2'b00;
  assign write_now   = address_held && data_held && !axi_bvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable  <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
      axi_bvalid   <= 1'b0;
    end else begin
      port_enable <= 1'b1;
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
      end else if (write_now) begin
        address_held <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
      end else if (write_now) begin
        data_held <= 1'b0;
      end
      if (write_now) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      write_index   <= axi_awaddr[7:2];
      write_aligned <= (axi_awaddr[1:0] == 2'b00);
    end
    if (axi_wvalid && axi_wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Staged registers
  // --------------------------------------------------------------------------

  logic [31:0] timing0;
  logic [31:0] timing1;

  assign staged_t_rcd       = timing0[4:0];
  assign staged_t_rp        = timing0[12:8];
  assign staged_t_ras       = timing0[20:16];
  assign staged_t_rc        = timing0[28:24];
  assign staged_t_wr        = timing1[4:0];
  assign staged_t_rrd       = timing1[12:8];
  assign staged_t_rfc       = timing1[20:16];
  assign staged_cas_latency = timing1[26:24];

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_ingest_select    <= 1'b0;
      staged_page_code        <= 2'd3;
      timing0                 <= {3'd0, 5'd7, 3'd0, 5'd5, 3'd0, 5'd2, 3'd0, 5'd2};
      timing1                 <= {5'd0, 3'd3, 3'd0, 5'd7, 3'd0, 5'd2, 3'd0, 5'd2};
      staged_refresh_interval <= 16'd780;
      staged_init_wait        <= 16'd20000;
    end else if (write_now && write_aligned) begin
      case (write_index)
        MODE: begin
          if (write_strobe[0]) begin
            staged_ingest_select <= write_data[0];
          end
        end
        GEOMETRY: begin
          if (write_strobe[0]) begin
            staged_page_code <= write_data[1:0];
          end
        end
        TIMING0: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strobe[b]) begin
              timing0[8*b +: 5] <= write_data[8*b +: 5];
            end
          end
        end
        TIMING1: begin
          for (int b = 0; b < 3; b++) begin
            if (write_strobe[b]) begin
              timing1[8*b +: 5] <= write_data[8*b +: 5];
            end
          end
          if (write_strobe[3]) begin
            timing1[26:24] <= write_data[26:24];
          end
        end
        REFRESH: begin
          for (int b = 0; b < 2; b++) begin
            if (write_strobe[b]) begin
              staged_refresh_interval[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        INIT_WAIT: begin
          for (int b = 0; b < 2; b++) begin
            if (write_strobe[b]) begin
              staged_init_wait[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // In reset the toggles take the sys_clk copy, which they already equal at
  // every cfg_clk edge, so a reset of this domain alone issues no command.

  logic [2:0] command_toggle;
  logic       command_pending;

  assign cmd_apply_toggle = command_toggle[0];
  assign cmd_start_toggle = command_toggle[1];
  assign cmd_stop_toggle  = command_toggle[2];
  assign command_pending  = (command_toggle != cmd_seen_toggle);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_toggle <= cmd_seen_toggle;
    end else if (write_now && write_aligned && (write_index == CTRL) && write_strobe[0]) begin
      command_toggle <= command_toggle ^ write_data[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Ingest counters
  // --------------------------------------------------------------------------

  logic [15:0] samples_dropped_sync;
  logic [15:0] lines_damaged_sync;
  logic [15:0] lines_cut_sync;
  logic [15:0] frames_sync;
  logic [15:0] samples_dropped;
  logic [15:0] lines_damaged;
  logic [15:0] lines_cut;
  logic [15:0] frames;

  ctm_sync #(
    .WIDTH (16)
  ) u_sync_samples_dropped (
    .clk (clk),
    .d   (samples_dropped_gray),
    .q   (samples_dropped_sync)
  );

  ctm_sync #(
    .WIDTH (16)
  ) u_sync_lines_damaged (
    .clk (clk),
    .d   (lines_damaged_gray),
    .q   (lines_damaged_sync)
  );

  ctm_sync #(
    .WIDTH (16)
  ) u_sync_lines_cut (
    .clk (clk),
    .d   (lines_cut_gray),
    .q   (lines_cut_sync)
  );

  ctm_sync #(
    .WIDTH (16)
  ) u_sync_frames (
    .clk (clk),
    .d   (frames_gray),
    .q   (frames_sync)
  );

  ctm_gray_decode #(
    .WIDTH (16)
  ) u_decode_samples_dropped (
    .gray   (samples_dropped_sync),
    .binary (samples_dropped)
  );

  ctm_gray_decode #(
    .WIDTH (16)
  ) u_decode_lines_damaged (
    .gray   (lines_damaged_sync),
    .binary (lines_damaged)
  );

  ctm_gray_decode #(
    .WIDTH (16)
  ) u_decode_lines_cut (
    .gray   (lines_cut_sync),
    .binary (lines_cut)
  );

  ctm_gray_decode #(
    .WIDTH (16)
  ) u_decode_frames (
    .gray   (frames_sync),
    .binary (frames)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic [7:0]  status;

  assign status = {command_pending, ing_clk_source, apply_error, idle, draining, running, sdram_ready, config_valid};

  // An address that is not a multiple of four is unmapped
  always_comb begin
    case (axi_araddr[7:2])
      ID:                read_value = ID_VALUE;
      STATUS:            read_value = {24'd0, status};
      MODE:              read_value = {31'd0, staged_ingest_select};
      GEOMETRY:          read_value = {30'd0, staged_page_code};
      TIMING0:           read_value = timing0;
      TIMING1:           read_value = timing1;
      REFRESH:           read_value = {16'd0, staged_refresh_interval};
      INIT_WAIT:         read_value = {16'd0, staged_init_wait};
      ECC_CORRECTED:     read_value = {16'd0, ecc_corrected_count};
      ECC_UNCORRECTABLE: read_value = {16'd0, ecc_uncorrectable_count};
      SAMPLES_DROPPED:   read_value = {16'd0, samples_dropped};
      LINES_DAMAGED:     read_value = {16'd0, lines_damaged};
      LINES_CUT:         read_value = {16'd0, lines_cut};
      FRAMES:            read_value = {16'd0, frames};
      APERTURES_IN:      read_value = {16'd0, apertures_in_count};
      APERTURES_OUT:     read_value = {16'd0, apertures_out_count};
      STRAY_BEATS:       read_value = {16'd0, stray_beat_count};
      default:           read_value = '0;
    endcase
    if (axi_araddr[1:0] != 2'b00) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
    end else if (axi_arvalid && axi_arready) begin
      axi_rvalid <= 1'b1;
      axi_rdata  <= read_value;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
