`timescale 1ns/1ps
// ============================================================================
// ctm_ingest_driver.sv    Range-line source on the ingest port
// ============================================================================

module ctm_ingest_driver (
  input  logic        smp_clk_s,
  input  logic        smp_clk_w,
  output logic        ing_clock,
  output logic [31:0] ing_data,
  output logic        ing_valid,
  output logic        ing_line,
  output logic        ing_frame,
  output logic        rst_ing_n
);

  localparam int KIND_LINE  = 0;
  localparam int KIND_IDLE  = 1;
  localparam int KIND_RESET = 2;

  typedef struct packed {
    int kind;
    int count;
    int interval_ps;
    int period_ps;
    bit frame;
  } command_t;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // sample_interval_ns spaces the samples of the lines pushed after it is set
  // (0 gives one sample in every cycle of the sample clock); skip_percent
  // leaves random slots empty. A line starts no sooner than line_period_ns
  // after the one before, which keeps short lines at the specified line rate.

  bit  wide               = 1'b0;
  real sample_interval_ns = 0.0;
  real line_period_ns     = 0.0;
  int  skip_percent       = 0;
  bit  hold_reset         = 1'b1;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  command_t  commands [$];
  bit        busy          = 1'b0;
  bit        line_active   = 1'b0;
  bit        first_sample  = 1'b0;
  bit        line_frame    = 1'b0;
  int        remaining     = 0;
  int        idle_left     = 0;
  int        reset_left    = 0;
  bit        resetting     = 1'b0;
  int        credit_ps     = 0;
  int        interval_ps   = 0;
  int        period_ps     = 0;
  realtime   line_started  = 0.0;
  bit [31:0] sample_number      = 32'd0;
  bit [31:0] salt          = 32'h6a09e667;
  bit [31:0] random_state  = 32'hbb67ae85;
  longint    samples_sent  = 0;
  longint    lines_sent    = 0;

  assign ing_clock = wide ? smp_clk_w : smp_clk_s;

  initial begin
    ing_data  = '0;
    ing_valid = 1'b0;
    ing_line  = 1'b0;
    ing_frame = 1'b0;
    rst_ing_n = 1'b0;
  end

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h3c6ef372;
    if (random_state == 0)
      random_state = 32'h1;
    salt = value * 32'h9e3779b1;
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Bijective mix of the sample number, so that every sample of a run is
  // distinct and never zero, which the scoreboard needs to tell padding and
  // corrupted words apart.
  function automatic bit [31:0] sample_value(input bit [31:0] number);
    bit [31:0] x;
    x = number ^ salt;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    if (x == 32'd0)
      x = 32'hffffffff;
    return x;
  endfunction

  // --------------------------------------------------------------------------
  // Commands from the test
  // --------------------------------------------------------------------------

  function automatic void push_line(input int count, input bit frame);
    commands.push_back('{kind: KIND_LINE, count: count,
                         interval_ps: int'(sample_interval_ns * 1000.0),
                         period_ps: int'(line_period_ns * 1000.0), frame: frame});
    busy = 1'b1;
  endfunction

  function automatic void push_idle(input int cycles);
    commands.push_back('{kind: KIND_IDLE, count: cycles, interval_ps: 0, period_ps: 0,
                         frame: 1'b0});
    busy = 1'b1;
  endfunction

  function automatic void push_reset(input int cycles);
    commands.push_back('{kind: KIND_RESET, count: cycles, interval_ps: 0, period_ps: 0,
                         frame: 1'b0});
    busy = 1'b1;
  endfunction

  function automatic void flush();
    commands.delete();
  endfunction

  task automatic wait_idle();
    while (busy)
      @(negedge ing_clock);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(negedge ing_clock);
  endtask

  // --------------------------------------------------------------------------
  // One sample clock cycle
  // --------------------------------------------------------------------------

  function automatic bit take_slot(input int period_ps);
    bit allowed;
    allowed = 1'b1;
    if (interval_ps > 0) begin
      credit_ps += period_ps;
      if (credit_ps > interval_ps + period_ps)
        credit_ps = interval_ps + period_ps;
      allowed = credit_ps >= interval_ps;
    end
    if (allowed && skip_percent > 0 && (next_random() % 100) < skip_percent)
      allowed = 1'b0;
    if (allowed && interval_ps > 0)
      credit_ps -= interval_ps;
    return allowed;
  endfunction

  function automatic void step(input int clock_ps);
    bit       send;
    bit       forced;
    command_t command;

    send   = 1'b0;
    forced = 1'b0;

    if (hold_reset) begin
      rst_ing_n = 1'b0;
    end else if (resetting) begin
      reset_left--;
      if (reset_left <= 0) begin
        resetting = 1'b0;
        rst_ing_n = 1'b1;
        forced    = 1'b1;
      end
    end else begin
      rst_ing_n = 1'b1;
    end

    // The line after a reset starts in the very cycle the reset ends.
    if (!resetting && !hold_reset) begin
      if (idle_left > 0) begin
        idle_left--;
      end else begin
        while (!line_active && idle_left == 0 && !resetting && commands.size() > 0) begin
          command = commands.pop_front();
          case (command.kind)
            KIND_LINE: begin
              line_active  = 1'b1;
              first_sample = 1'b1;
              line_frame   = command.frame;
              remaining    = command.count;
              interval_ps  = command.interval_ps;
              period_ps    = command.period_ps;
            end
            KIND_IDLE: begin
              idle_left = command.count;
            end
            default: begin
              resetting  = 1'b1;
              reset_left = command.count;
              rst_ing_n  = 1'b0;
            end
          endcase
        end
        if (line_active && idle_left == 0 && !resetting) begin
          if (first_sample && !forced && $realtime < line_started + period_ps / 1000.0)
            send = 1'b0;
          else
            send = forced || take_slot(clock_ps);
        end
      end
    end

    if (send) begin
      sample_number++;
      ing_valid = 1'b1;
      ing_data  = sample_value(sample_number);
      ing_line  = first_sample;
      ing_frame = first_sample && line_frame;
      if (first_sample)
        line_started = $realtime;
      first_sample = 1'b0;
      samples_sent++;
      remaining--;
      if (remaining <= 0) begin
        line_active = 1'b0;
        lines_sent++;
      end
    end else begin
      ing_valid = 1'b0;
      ing_line  = 1'b0;
      ing_frame = 1'b0;
      ing_data  = next_random();
    end

    busy = line_active || resetting || idle_left > 0 || commands.size() > 0;
  endfunction

  initial begin
    forever begin
      if (wide) begin
        @(negedge smp_clk_w);
        step(16666);
      end else begin
        @(negedge smp_clk_s);
        step(10416);
      end
    end
  end

endmodule
