// ============================================================================
// ctm_scheduler.sv    Two-stage pick of the next SDRAM command
// ============================================================================

module ctm_scheduler #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                        clk,
  input  logic                        reset,

  input  logic [2:0]                  cas_latency,
  input  logic [4:0]                  t_rrd,

  input  logic [QUEUE_DEPTH-1:0]      entry_valid,
  input  logic [QUEUE_DEPTH-1:0]      entry_hit,
  input  logic [QUEUE_DEPTH-1:0]      entry_write,
  input  logic [QUEUE_DEPTH-1:0][3:0] entry_bank,
  input  logic [QUEUE_DEPTH-1:0]      age_mask,

  input  logic [3:0]                  bank_open,
  input  logic [3:0]                  bank_rw_ready,
  input  logic [3:0]                  bank_pre_ready,
  input  logic [3:0]                  bank_act_ready,
  input  logic                        block,

  input  logic                        issue_act,

  output logic                        pick_data,
  output logic [QUEUE_DEPTH-1:0]      pick_onehot,
  output logic [3:0]                  pick_row_bank,
  output logic [3:0]                  pick_read_bank,
  output logic [3:0]                  pick_write_bank
);

  localparam int N      = QUEUE_DEPTH;
  localparam int LEVELS = $clog2(N);

  // --------------------------------------------------------------------------
  // Bus and activate spacing
  // --------------------------------------------------------------------------
  // Read bursts need four cycles each. A write must leave one idle bus cycle
  // after the last beat of a read, which is CL + 5 cycles after the READ.

  logic [4:0] rrd_wait;
  logic [1:0] read_wait;
  logic [2:0] write_wait;
  logic [2:0] write_after_read;
  logic       rrd_ready_next;
  logic       read_ready_next;
  logic       write_ready_next;
  logic       issue_read;
  logic       issue_write;

  assign issue_read  = |pick_read_bank;
  assign issue_write = |pick_write_bank;

  assign write_after_read = (cas_latency == 3'd2) ? 3'd6 : 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      rrd_wait   <= 5'd0;
      read_wait  <= 2'd0;
      write_wait <= 3'd0;
    end else begin
      if (issue_act) begin
        rrd_wait <= (t_rrd == 5'd0) ? 5'd0 : t_rrd - 5'd1;
      end else if (rrd_wait != 5'd0) begin
        rrd_wait <= rrd_wait - 5'd1;
      end

      if (issue_read) begin
        read_wait <= 2'd3;
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end

      if (issue_read) begin
        write_wait <= write_after_read;
      end else if (write_wait != 3'd0) begin
        write_wait <= write_wait - 3'd1;
      end
    end
  end

  assign rrd_ready_next   = (rrd_wait   <= 5'd1);
  assign read_ready_next  = (read_wait  <= 2'd1);
  assign write_ready_next = (write_wait <= 3'd1);

  // --------------------------------------------------------------------------
  // Direction
  // --------------------------------------------------------------------------
  // Data commands keep the direction of the last one while hits of that
  // direction wait, so that the bus turns around rarely. Once hits of the
  // other direction wait as well, the turn comes after a bounded time. Writes
  // wait at most WRITE_TURN cycles, because the ingest cannot be held up, and
  // reads at most READ_TURN cycles.

  localparam logic [7:0] WRITE_TURN = 8'd48;
  localparam logic [7:0] READ_TURN  = 8'd192;

  logic       write_direction;
  logic [7:0] turn_count;
  logic       turn_due;
  logic       other_waiting;
  logic       serve_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_direction <= 1'b0;
    end else if (issue_write) begin
      write_direction <= 1'b1;
    end else if (issue_read) begin
      write_direction <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate vectors
  // --------------------------------------------------------------------------

  logic [3:0]        bank_has_hit;
  logic [3:0]        row_ok;
  logic              read_hit_waiting;
  logic              write_hit_waiting;
  logic              read_ok;
  logic              write_ok;
  logic [N-1:0]      data_next;
  logic [N-1:0]      row_next;

  always_comb begin
    bank_has_hit      = 4'd0;
    read_hit_waiting  = 1'b0;
    write_hit_waiting = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (entry_valid[i] & entry_hit[i]) begin
        bank_has_hit = bank_has_hit | entry_bank[i];
        if (entry_write[i]) begin
          write_hit_waiting = 1'b1;
        end else begin
          read_hit_waiting = 1'b1;
        end
      end
    end
  end

  // An open bank is closed only when no queued entry hits its row.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b]) begin
        row_ok[b] = bank_pre_ready[b] & ~bank_has_hit[b];
      end else begin
        row_ok[b] = bank_act_ready[b] & rrd_ready_next;
      end
    end
  end

  // Turn wait
  assign other_waiting = write_direction ? read_hit_waiting : write_hit_waiting;
  assign turn_due      = turn_count == (write_direction ? READ_TURN : WRITE_TURN);

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_count <= 8'd0;
    end else if (~other_waiting
                 | (issue_read & write_direction)
                 | (issue_write & ~write_direction)) begin
      turn_count <= 8'd0;
    end else if (~turn_due) begin
      turn_count <= turn_count + 8'd1;
    end
  end

  always_comb begin
    if (~read_hit_waiting) begin
      serve_write = 1'b1;
    end else if (~write_hit_waiting) begin
      serve_write = 1'b0;
    end else begin
      serve_write = write_direction ^ turn_due;
    end
  end

  assign read_ok  = read_ready_next  & ~serve_write;
  assign write_ok = write_ready_next &  serve_write;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      data_next[i] = entry_valid[i]
                   & entry_hit[i]
                   & |(entry_bank[i] & bank_rw_ready)
                   & (entry_write[i] ? write_ok : read_ok)
                   & ~block;
      row_next[i]  = entry_valid[i]
                   & ~entry_hit[i]
                   & |(entry_bank[i] & row_ok)
                   & ~block;
    end
  end

  // --------------------------------------------------------------------------
  // Vector registers
  // --------------------------------------------------------------------------
  // The pick uses vectors one cycle old. The bank of the pick made while they
  // are built counts as busy, so it is taken out of them as they are
  // registered, which also removes the picked entry itself. After a READ no
  // data command may follow at once, and after an ACT no row command.

  logic [3:0]   picked_bank;
  logic [N-1:0] data_keep;
  logic [N-1:0] row_keep;

  assign picked_bank = pick_row_bank | pick_read_bank | pick_write_bank;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      data_keep[i] = data_next[i] & ~|(entry_bank[i] & picked_bank) & ~issue_read;
      row_keep[i]  = row_next[i]  & ~|(entry_bank[i] & picked_bank) & ~issue_act;
    end
  end

  // The vectors are registered in two parts, the entries of the older
  // generation and the younger ones.
  logic [N-1:0] data_upper;
  logic [N-1:0] data_lower;
  logic [N-1:0] row_upper;
  logic [N-1:0] row_lower;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_upper <= '0;
      data_lower <= '0;
      row_upper  <= '0;
      row_lower  <= '0;
    end else begin
      data_upper <= data_keep &  age_mask;
      data_lower <= data_keep & ~age_mask;
      row_upper  <= row_keep  &  age_mask;
      row_lower  <= row_keep  & ~age_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Pick
  // --------------------------------------------------------------------------

  logic [N-1:0] data_onehot;
  logic [N-1:0] row_onehot;
  logic [3:0]   data_bank;
  logic [3:0]   row_bank;
  logic         data_write;

  // First set bit from slot 0, with the prefix OR built in log2(N) levels
  function automatic logic [N-1:0] first_set(input logic [N-1:0] vector);
    logic [N-1:0] below;
    below = {vector[N-2:0], 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
    first_set = vector & ~below;
  endfunction

  assign data_onehot = (|data_upper) ? first_set(data_upper) : first_set(data_lower);
  assign row_onehot  = (|row_upper)  ? first_set(row_upper)  : first_set(row_lower);
  assign pick_data   = (|data_upper) | (|data_lower);
  assign pick_onehot = pick_data ? data_onehot : row_onehot;

  // The bank and kind of the command come straight from the one-hot picks, so
  // that the bank timers need not wait for the entry mux.
  always_comb begin
    data_bank  = 4'd0;
    row_bank   = 4'd0;
    data_write = 1'b0;
    for (int i = 0; i < N; i++) begin
      data_bank  = data_bank | ({4{data_onehot[i]}} & entry_bank[i]);
      row_bank   = row_bank  | ({4{row_onehot[i]}}  & entry_bank[i]);
      data_write = data_write | (data_onehot[i] & entry_write[i]);
    end
  end

  assign pick_read_bank  = data_bank & {4{~data_write}};
  assign pick_write_bank = data_bank & {4{data_write}};
  assign pick_row_bank   = row_bank  & {4{~pick_data}};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Off until the reset is known, since the reset synchronizer starts unknown
  a_one_pick : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(pick_onehot));

  a_pick_bank : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(pick_row_bank | pick_read_bank | pick_write_bank));

endmodule
