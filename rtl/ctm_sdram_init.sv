// ============================================================================
// ctm_sdram_init.sv    SDRAM power-up and mode register sequence
// ============================================================================

module ctm_sdram_init (
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] init_wait,
  input  logic        config_valid,
  input  logic        apply_pulse,
  input  logic        init_complete,
  input  logic        refresh_busy,
  input  logic        all_pre_ready,
  input  logic        all_act_ready,

  output logic        init_start,
  output logic        cke,
  output logic        cmd_pre_all,
  output logic        cmd_refresh,
  output logic        cmd_mode,
  output logic        block,
  output logic        ready,
  output logic        initialised,
  output logic        apply_waiting
);

  typedef enum logic [3:0] {
    WAIT_APPLY,
    PHY_START,
    POWER_UP,
    PRECHARGE,
    REFRESH_FIRST,
    REFRESH_SECOND,
    MODE,
    SETTLE,
    READY
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [15:0] wait_count;

  // --------------------------------------------------------------------------
  // Apply request
  // --------------------------------------------------------------------------
  // An apply is held until the sequencer can take it. The first one after
  // reset runs the whole power-up, later ones only reload the mode register.

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_waiting <= 1'b0;
    end else if (apply_pulse) begin
      apply_waiting <= 1'b1;
    end else if ((state == WAIT_APPLY) & config_valid) begin
      apply_waiting <= 1'b0;
    end else if ((state == READY) & ~refresh_busy) begin
      apply_waiting <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_comb begin
    state_next  = state;
    cmd_pre_all = 1'b0;
    cmd_refresh = 1'b0;
    cmd_mode    = 1'b0;
    case (state)
      WAIT_APPLY: begin
        if (apply_waiting & config_valid) begin
          state_next = PHY_START;
        end
      end
      PHY_START: begin
        if (init_complete) begin
          state_next = POWER_UP;
        end
      end
      POWER_UP: begin
        if (wait_count == 16'd0) begin
          state_next = PRECHARGE;
        end
      end
      PRECHARGE: begin
        if (all_pre_ready) begin
          cmd_pre_all = 1'b1;
          state_next  = initialised ? MODE : REFRESH_FIRST;
        end
      end
      REFRESH_FIRST: begin
        if (all_act_ready) begin
          cmd_refresh = 1'b1;
          state_next  = REFRESH_SECOND;
        end
      end
      REFRESH_SECOND: begin
        if (all_act_ready) begin
          cmd_refresh = 1'b1;
          state_next  = MODE;
        end
      end
      MODE: begin
        if (all_act_ready) begin
          cmd_mode   = 1'b1;
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (all_act_ready) begin
          state_next = READY;
        end
      end
      READY: begin
        if (apply_waiting & ~refresh_busy) begin
          state_next = PRECHARGE;
        end
      end
      default: begin
        state_next = WAIT_APPLY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_APPLY;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 16'd0;
    end else if (state == PHY_START) begin
      wait_count <= init_wait;
    end else if (wait_count != 16'd0) begin
      wait_count <= wait_count - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      initialised <= 1'b0;
      cke         <= 1'b0;
    end else begin
      if (state == SETTLE) begin
        initialised <= 1'b1;
      end
      if ((state == PHY_START) & init_complete) begin
        cke <= 1'b1;
      end
    end
  end

  assign init_start = (state == PHY_START);
  assign ready      = (state == READY);
  assign block      = (state_next != READY) | cmd_pre_all | cmd_refresh | cmd_mode;

endmodule
