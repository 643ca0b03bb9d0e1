// ============================================================================
// ctm_cmd_queue.sv    SDRAM request queue with same-row order check
// ============================================================================

module ctm_cmd_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            enq_valid,
  output logic                            enq_ready,
  input  logic                            enq_write,
  input  logic [1:0]                      enq_bank,
  input  logic [12:0]                     enq_row,
  input  logic [9:0]                      enq_col,
  input  logic [71:0]                     enq_wdata,
  input  logic [15:0]                     enq_tag,

  input  logic [3:0]                      bank_open,
  input  logic [3:0][12:0]                open_row,

  input  logic [3:0]                      issue_act,
  input  logic [3:0]                      issue_pre,
  input  logic [12:0]                     issue_row,

  input  logic                            pick_data,
  input  logic [QUEUE_DEPTH-1:0]          pick_onehot,

  output logic [QUEUE_DEPTH-1:0]          entry_valid,
  output logic [QUEUE_DEPTH-1:0]          entry_hit,
  output logic [QUEUE_DEPTH-1:0]          entry_write,
  output logic [QUEUE_DEPTH-1:0][3:0]     entry_bank,
  output logic [QUEUE_DEPTH-1:0]          age_mask,
  output logic                            queue_empty,

  output logic [12:0]                     pick_row,
  output logic [9:0]                      pick_col,
  output logic [71:0]                     pick_payload
);

  localparam int N      = QUEUE_DEPTH;
  localparam int LEVELS = $clog2(N);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // A request waits here while the queue holds a request of the other kind to
  // the same bank and row. It enters only after all of those have issued, so
  // the scheduler may reorder the queue freely.

  logic        in_valid;
  logic        in_write;
  logic [1:0]  in_bank;
  logic [12:0] in_row;
  logic [9:0]  in_col;
  logic [71:0] in_payload;
  logic        in_conflict;
  logic        in_move;
  logic        accept;
  logic        slot_free;

  logic [N-1:0] free_onehot;

  assign slot_free = |free_onehot;
  assign in_move   = in_valid & ~in_conflict & slot_free;
  assign enq_ready = ~in_valid | in_move;
  assign accept    = enq_valid & enq_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (in_move) begin
      in_valid <= 1'b0;
    end
  end

  // A read carries its tag in the low payload bits. The bits above are unused
  // for a read and are not cleared.
  always_ff @(posedge clk) begin
    if (accept) begin
      in_write   <= enq_write;
      in_bank    <= enq_bank;
      in_row     <= enq_row;
      in_col     <= enq_col;
      in_payload <= {enq_wdata[71:16], enq_write ? enq_wdata[15:0] : enq_tag};
    end
  end

  // --------------------------------------------------------------------------
  // Last row command
  // --------------------------------------------------------------------------

  logic [3:0]  last_act;
  logic [3:0]  last_pre;
  logic [12:0] last_row;
  logic        act_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_act <= 4'd0;
      last_pre <= 4'd0;
    end else begin
      last_act <= issue_act;
      last_pre <= issue_pre;
    end
  end

  always_ff @(posedge clk) begin
    last_row <= issue_row;
  end

  assign act_seen = |last_act;

  // --------------------------------------------------------------------------
  // Same-row check
  // --------------------------------------------------------------------------
  // Entries that issue in this cycle still count, and the request that moves
  // in at this edge is compared as well.

  logic        check_write;
  logic [1:0]  check_bank;
  logic [3:0]  check_bank_onehot;
  logic [12:0] check_row;
  logic [12:0] compare_row;
  logic [N-1:0] row_match;
  logic [N-1:0] same_row;
  logic        moving_same_row;

  always_comb begin
    if (in_valid & ~in_move) begin
      check_write = in_write;
      check_bank  = in_bank;
      check_row   = in_row;
    end else begin
      check_write = enq_write;
      check_bank  = enq_bank;
      check_row   = enq_row;
    end
  end

  logic [N-1:0]       stored_write;
  logic [N-1:0][3:0]  stored_bank;
  logic [N-1:0][12:0] stored_row;
  logic [N-1:0][9:0]  stored_col;
  logic [N-1:0][71:0] stored_payload;
  logic [N-1:0]       stored_hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      check_bank_onehot[b] = (check_bank == b[1:0]);
    end
  end

  // The row comparators also serve the hit bits. In the cycle after an ACT
  // they take the new row, and the check then reports a conflict, which holds
  // the input register for that cycle.
  assign compare_row = act_seen ? last_row : check_row;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      row_match[i] = stored_row[i] == compare_row;
      same_row[i]  = entry_valid[i]
                   & (stored_write[i] != check_write)
                   & |(stored_bank[i] & check_bank_onehot)
                   & row_match[i];
    end
  end

  assign moving_same_row = in_move
                         & (in_write != check_write)
                         & (in_bank == check_bank)
                         & (in_row == check_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_conflict <= 1'b0;
    end else begin
      in_conflict <= (|same_row) | moving_same_row | act_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Free slot
  // --------------------------------------------------------------------------
  // The request moves into the lowest free slot, which is chosen one cycle
  // ahead. The slot of the current pick counts as free already, so that it
  // can be filled from the next cycle.

  logic [N-1:0] open_slots;

  // First set bit from slot 0, with the prefix OR built in log2(N) levels
  function automatic logic [N-1:0] first_set(input logic [N-1:0] vector);
    logic [N-1:0] below;
    below = {vector[N-2:0], 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
    first_set = vector & ~below;
  endfunction

  assign open_slots = (~entry_valid | (pick_onehot & {N{pick_data}}))
                    & ~(free_onehot & {N{in_move}});

  always_ff @(posedge clk) begin
    if (reset) begin
      free_onehot <= {{(N-1){1'b0}}, 1'b1};
    end else begin
      free_onehot <= first_set(open_slots);
    end
  end

  // --------------------------------------------------------------------------
  // Age
  // --------------------------------------------------------------------------
  // Every entry carries the generation it entered in. When no entry of the
  // older generation is left, the generation changes, so the entries then
  // waiting form the next older one. age_mask marks the older generation,
  // which no new entry can join.

  logic         generation;
  logic [N-1:0] stored_generation;

  assign age_mask = entry_valid & (stored_generation ^ {N{generation}});

  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= 1'b0;
    end else if (~|age_mask) begin
      generation <= ~generation;
    end
  end

  // --------------------------------------------------------------------------
  // Row hits
  // --------------------------------------------------------------------------
  // The hit bits follow the command issued one cycle earlier. Until they are
  // written back, entry_hit carries the corrected value.

  logic [3:0]  in_bank_onehot;
  logic        in_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (|(stored_bank[i] & last_pre)) begin
        entry_hit[i] = 1'b0;
      end else if (|(stored_bank[i] & last_act)) begin
        entry_hit[i] = row_match[i];
      end else begin
        entry_hit[i] = stored_hit[i];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      in_bank_onehot[b] = (in_bank == b[1:0]);
    end
  end

  assign in_hit = bank_open[in_bank] & (open_row[in_bank] == in_row);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (in_move & free_onehot[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (pick_data & pick_onehot[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // The free slot is loaded every cycle, whether or not the input register
  // moves, so that the wide enables depend on flops only.
  logic [N-1:0] slot_load;

  assign slot_load = free_onehot;

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (slot_load[i]) begin
        stored_write[i]      <= in_write;
        stored_bank[i]       <= in_bank_onehot;
        stored_row[i]        <= in_row;
        stored_col[i]        <= in_col;
        stored_payload[i]    <= in_payload;
        stored_hit[i]        <= in_hit;
        stored_generation[i] <= generation;
      end else begin
        stored_hit[i]        <= entry_hit[i];
      end
    end
  end

  assign entry_write = stored_write;
  assign entry_bank  = stored_bank;
  assign queue_empty = ~in_valid & ~|entry_valid;

  // --------------------------------------------------------------------------
  // Picked entry
  // --------------------------------------------------------------------------

  always_comb begin
    pick_row     = 13'd0;
    pick_col     = 10'd0;
    pick_payload = 72'd0;
    for (int i = 0; i < N; i++) begin
      pick_row     = pick_row     | ({13{pick_onehot[i]}} & stored_row[i]);
      pick_col     = pick_col     | ({10{pick_onehot[i]}} & stored_col[i]);
      pick_payload = pick_payload | ({72{pick_onehot[i]}} & stored_payload[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Off until the reset is known, since the reset synchronizer starts unknown
  a_pick_valid : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (pick_onehot & ~entry_valid) == '0);

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      a_free_slot : assert ((free_onehot & entry_valid) == '0);
    end
  end

endmodule
