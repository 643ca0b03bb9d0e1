// ============================================================================
// ctm_refresh.sv    Refresh interval, postponement and refresh sequence
// ============================================================================

module ctm_refresh (
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] refresh_interval,
  input  logic        counting,
  input  logic        allowed,
  input  logic        queue_empty,
  input  logic        all_pre_ready,
  input  logic        all_act_ready,

  output logic        cmd_pre_all,
  output logic        cmd_refresh,
  output logic        block,
  output logic        busy
);

  // Refreshes are postponed while requests wait, up to URGENT_DEBT intervals,
  // which leaves room below the limit of eight for a long sequence.
  localparam logic [3:0] URGENT_DEBT = 4'd4;
  localparam logic [3:0] MAX_DEBT    = 4'd8;

  typedef enum logic [1:0] {
    IDLE,
    PRECHARGE,
    REFRESH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] interval_count;
  logic        interval_end;
  logic [3:0]  debt;
  logic        start;

  // --------------------------------------------------------------------------
  // Interval and debt
  // --------------------------------------------------------------------------

  assign interval_end = counting & (interval_count == 16'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      interval_count <= 16'd0;
    end else if (~counting | interval_end) begin
      interval_count <= (refresh_interval == 16'd0) ? 16'd0 : refresh_interval - 16'd1;
    end else begin
      interval_count <= interval_count - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      debt <= 4'd0;
    end else if (interval_end & ~cmd_refresh & (debt != MAX_DEBT)) begin
      debt <= debt + 4'd1;
    end else if (cmd_refresh & ~interval_end) begin
      debt <= debt - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  assign start = allowed
               & (debt != 4'd0)
               & (queue_empty | (debt >= URGENT_DEBT));

  always_comb begin
    state_next  = state;
    cmd_pre_all = 1'b0;
    cmd_refresh = 1'b0;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = PRECHARGE;
        end
      end
      PRECHARGE: begin
        if (all_pre_ready) begin
          cmd_pre_all = 1'b1;
          state_next  = REFRESH;
        end
      end
      REFRESH: begin
        if (all_act_ready) begin
          cmd_refresh = 1'b1;
          state_next  = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The scheduler's vectors are blocked for the cycle after each command too,
  // because they were built before the command changed the banks.
  assign block = (state_next != IDLE) | cmd_pre_all | cmd_refresh;
  assign busy  = (state != IDLE);

  // Off until the reset is known, since the reset synchronizer starts unknown
  a_no_lost_refresh : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ~(interval_end & (debt == MAX_DEBT) & ~cmd_refresh));

endmodule
