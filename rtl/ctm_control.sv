// ============================================================================
// ctm_control.sv    Working configuration and run state
// ============================================================================

module ctm_control (
  input  logic        clk,
  input  logic        reset,

  input  logic        staged_ingest_select,
  input  logic [1:0]  staged_page_code,
  input  logic [4:0]  staged_t_rcd,
  input  logic [4:0]  staged_t_rp,
  input  logic [4:0]  staged_t_ras,
  input  logic [4:0]  staged_t_rc,
  input  logic [4:0]  staged_t_wr,
  input  logic [4:0]  staged_t_rrd,
  input  logic [4:0]  staged_t_rfc,
  input  logic [2:0]  staged_cas_latency,
  input  logic [15:0] staged_refresh_interval,
  input  logic [15:0] staged_init_wait,
  input  logic        cmd_apply_toggle,
  input  logic        cmd_start_toggle,
  input  logic        cmd_stop_toggle,
  output logic [2:0]  cmd_seen_toggle,
  input  logic        sdram_ready,
  input  logic        drained,

  output logic        ingest_select,
  output logic [1:0]  page_code,
  output logic [4:0]  t_rcd,
  output logic [4:0]  t_rp,
  output logic [4:0]  t_ras,
  output logic [4:0]  t_rc,
  output logic [4:0]  t_wr,
  output logic [4:0]  t_rrd,
  output logic [4:0]  t_rfc,
  output logic [2:0]  cas_latency,
  output logic [15:0] refresh_interval,
  output logic [15:0] init_wait,
  output logic        config_valid,
  output logic        apply_pulse,
  output logic        running,
  output logic        draining,
  output logic        idle,
  output logic        apply_error
);

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // The seen copy is cleared in reset and then loaded from the toggles in the
  // first cycle after reset, with commands masked. A toggle that changed
  // while this domain was in reset is dropped, not taken late.

  logic [2:0] command_toggle;
  logic [2:0] command;
  logic       command_enable;
  logic       apply_command;
  logic       start_command;
  logic       stop_command;
  logic       apply_accepted;
  logic       apply_settling;

  assign command_toggle = {cmd_stop_toggle, cmd_start_toggle, cmd_apply_toggle};
  assign command        = command_enable ? (command_toggle ^ cmd_seen_toggle) : 3'b000;
  assign apply_command  = command[0];
  assign start_command  = command[1];
  assign stop_command   = command[2];
  assign apply_accepted = apply_command && idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_seen_toggle <= '0;
      command_enable  <= 1'b0;
    end else begin
      cmd_seen_toggle <= command_toggle;
      command_enable  <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Working copies
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ingest_select    <= 1'b0;
      page_code        <= 2'd3;
      t_rcd            <= 5'd2;
      t_rp             <= 5'd2;
      t_ras            <= 5'd5;
      t_rc             <= 5'd7;
      t_wr             <= 5'd2;
      t_rrd            <= 5'd2;
      t_rfc            <= 5'd7;
      cas_latency      <= 3'd3;
      refresh_interval <= 16'd780;
      init_wait        <= 16'd20000;
    end else if (apply_accepted) begin
      ingest_select    <= staged_ingest_select;
      page_code        <= staged_page_code;
      t_rcd            <= staged_t_rcd;
      t_rp             <= staged_t_rp;
      t_ras            <= staged_t_ras;
      t_rc             <= staged_t_rc;
      t_wr             <= staged_t_wr;
      t_rrd            <= staged_t_rrd;
      t_rfc            <= staged_t_rfc;
      cas_latency      <= staged_cas_latency;
      refresh_interval <= staged_refresh_interval;
      init_wait        <= staged_init_wait;
    end
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  // A start is ignored in the cycle of an accepted apply and the two cycles
  // after it, because sdram_ready still shows the state before the apply.

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid   <= 1'b0;
      apply_pulse    <= 1'b0;
      apply_settling <= 1'b0;
      apply_error    <= 1'b0;
      running        <= 1'b0;
      draining       <= 1'b0;
      idle           <= 1'b1;
    end else begin
      apply_pulse    <= apply_accepted;
      apply_settling <= apply_pulse;

      if (apply_accepted) begin
        config_valid <= 1'b1;
        apply_error  <= 1'b0;
      end else if (apply_command) begin
        apply_error <= 1'b1;
      end

      if (start_command && idle && config_valid && sdram_ready && !apply_accepted && !apply_pulse && !apply_settling) begin
        running <= 1'b1;
        idle    <= 1'b0;
      end else if (stop_command && running) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end else if (draining && drained) begin
        draining <= 1'b0;
        idle     <= 1'b1;
      end
    end
  end

endmodule
