// ============================================================================
// ctm_bank_timer.sv    Open row and timing counters of one bank
// ============================================================================

module ctm_bank_timer (
  input  logic        clk,
  input  logic        reset,

  input  logic [4:0]  t_rcd,
  input  logic [4:0]  t_rp,
  input  logic [4:0]  t_ras,
  input  logic [4:0]  t_rc,
  input  logic [4:0]  t_wr,
  input  logic [4:0]  t_rfc,

  input  logic        cmd_act,
  input  logic        cmd_pre,
  input  logic        cmd_read,
  input  logic        cmd_write,
  input  logic        cmd_refresh,
  input  logic        cmd_mode,
  input  logic [12:0] cmd_row,

  output logic        open,
  output logic [12:0] open_row,
  output logic        rw_ready_next,
  output logic        pre_ready_next,
  output logic        act_ready_next,
  output logic        pre_ready,
  output logic        act_ready
);

  // A counter holds the cycles left before its command is allowed. A command
  // loads t - 1, so the next command of that kind may follow t cycles later.
  // REFRESH and LOAD MODE load both row counters, because no command of any
  // kind may follow them within t_rfc or t_mrd.

  localparam logic [4:0] BURST_LAST = 5'd3;
  localparam logic [4:0] MODE_LAST  = 5'd1;

  function automatic logic [4:0] last_cycle(input logic [4:0] cycles);
    last_cycle = (cycles == 5'd0) ? 5'd0 : cycles - 5'd1;
  endfunction

  function automatic logic [4:0] larger(input logic [4:0] a, input logic [4:0] b);
    larger = (a > b) ? a : b;
  endfunction

  logic [4:0] rw_wait;
  logic [4:0] pre_wait;
  logic [4:0] act_wait;
  logic [4:0] rw_wait_dec;
  logic [4:0] pre_wait_dec;
  logic [4:0] act_wait_dec;
  logic [4:0] pre_load;
  logic [4:0] act_load;

  assign rw_wait_dec  = (rw_wait  == 5'd0) ? 5'd0 : rw_wait  - 5'd1;
  assign pre_wait_dec = (pre_wait == 5'd0) ? 5'd0 : pre_wait - 5'd1;
  assign act_wait_dec = (act_wait == 5'd0) ? 5'd0 : act_wait - 5'd1;

  // --------------------------------------------------------------------------
  // Load values
  // --------------------------------------------------------------------------

  always_comb begin
    pre_load = 5'd0;
    if (cmd_act) begin
      pre_load = last_cycle(t_ras);
    end
    if (cmd_read) begin
      pre_load = BURST_LAST;
    end
    if (cmd_write) begin
      pre_load = last_cycle(t_wr);
    end
    if (cmd_refresh) begin
      pre_load = last_cycle(t_rfc);
    end
    if (cmd_mode) begin
      pre_load = MODE_LAST;
    end
  end

  always_comb begin
    act_load = 5'd0;
    if (cmd_act) begin
      act_load = last_cycle(t_rc);
    end
    if (cmd_pre) begin
      act_load = last_cycle(t_rp);
    end
    if (cmd_refresh) begin
      act_load = last_cycle(t_rfc);
    end
    if (cmd_mode) begin
      act_load = MODE_LAST;
    end
  end

  // --------------------------------------------------------------------------
  // Counters and row state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rw_wait  <= 5'd0;
      pre_wait <= 5'd0;
      act_wait <= 5'd0;
      open     <= 1'b0;
    end else begin
      if (cmd_act) begin
        rw_wait <= last_cycle(t_rcd);
      end else begin
        rw_wait <= rw_wait_dec;
      end

      pre_wait <= larger(pre_wait_dec, pre_load);
      act_wait <= larger(act_wait_dec, act_load);

      if (cmd_act) begin
        open <= 1'b1;
      end else if (cmd_pre) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_act) begin
      open_row <= cmd_row;
    end
  end

  // The scheduler registers its vectors one cycle before the pick, so it is
  // told whether a command will be allowed in the next cycle.
  assign rw_ready_next  = (rw_wait  <= 5'd1);
  assign pre_ready_next = (pre_wait <= 5'd1);
  assign act_ready_next = (act_wait <= 5'd1);
  assign pre_ready      = (pre_wait == 5'd0);
  assign act_ready      = (act_wait == 5'd0);

endmodule
