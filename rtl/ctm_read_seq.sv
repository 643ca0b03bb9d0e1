// ============================================================================
// ctm_read_seq.sv    Egress tile reservations and read bursts
// ============================================================================

module ctm_read_seq (
  input  logic        clk,
  input  logic        reset,
  input  logic        restart,
  input  logic [1:0]  page_code,

  input  logic        read_page,
  input  logic        read_layout,
  input  logic [11:0] read_valid_lines,
  input  logic        read_page_unread,

  input  logic        tile_free,
  output logic        tile_reserve,
  output logic        tile_reserve_first,
  output logic        tile_reserve_last,

  input  logic        read_grant,
  output logic        read_valid,
  output logic [1:0]  read_bank,
  output logic [12:0] read_row,
  output logic [9:0]  read_column,
  output logic [15:0] read_tag,

  output logic [8:0]  read_group,
  output logic        read_done,
  output logic        read_busy
);

  // --------------------------------------------------------------------------
  // Egress order
  // --------------------------------------------------------------------------

  // group: word group g, block: line block t, burst: burst within the tile
  logic       reserved;
  logic       tile;
  logic [8:0] group;
  logic [2:0] block;
  logic [7:0] burst;

  logic [8:0] last_group;
  logic [2:0] last_block;
  logic       group_last;
  logic       block_last;
  logic       burst_last;
  logic       reserve_now;

  assign last_group = {page_code == 2'd3, page_code[1], page_code != 2'd0, 6'h3F};
  assign last_block = {page_code == 2'd3, page_code[1], page_code != 2'd0};

  assign group_last = group == last_group;
  assign block_last = block == last_block;
  assign burst_last = burst == 8'hFF;

  assign reserve_now = read_page_unread & ~reserved & ~tile_reserve & tile_free;

  always_ff @(posedge clk) begin
    if (reset | restart) begin
      tile_reserve       <= 1'b0;
      tile_reserve_first <= 1'b0;
      tile_reserve_last  <= 1'b0;
      reserved           <= 1'b0;
      tile               <= 1'b0;
      group              <= 9'd0;
      block              <= 3'd0;
      burst              <= 8'd0;
    end else begin
      tile_reserve       <= reserve_now;
      tile_reserve_first <= reserve_now & (group == 9'd0) & (block == 3'd0);
      tile_reserve_last  <= reserve_now & group_last & block_last;

      if (reserve_now) begin
        reserved <= 1'b1;
      end

      if (read_grant) begin
        burst <= burst + 8'd1;
        if (burst_last) begin
          reserved <= 1'b0;
          tile     <= ~tile;
          if (block_last) begin
            block <= 3'd0;
            if (group_last) begin
              group <= 9'd0;
            end else begin
              group <= group + 9'd1;
            end
          end else begin
            block <= block + 3'd1;
          end
        end
      end
    end
  end

  assign read_valid = reserved;
  assign read_group = group;
  assign read_done  = read_grant & burst_last & block_last & group_last;
  assign read_busy  = reserved | tile_reserve;

  // --------------------------------------------------------------------------
  // Burst address
  // --------------------------------------------------------------------------

  // First beat of the burst. Layout R reads four words of one line along a
  // row; layout A reads one word of four lines, so its beats step by 4 in
  // the buffer.
  logic [10:0] line;
  logic [10:0] word;

  assign line = read_layout ? {block, burst[7:2], 2'b00} : {block, burst};
  assign word = read_layout ? {group, burst[1:0]} : {group, 2'b00};

  ctm_addr_map u_read_map (
    .page_code (page_code),
    .page      (read_page),
    .layout    (read_layout),
    .line      (line),
    .word      (word),
    .bank      (read_bank),
    .row       (read_row),
    .column    (read_column)
  );

  // --------------------------------------------------------------------------
  // Tag
  // --------------------------------------------------------------------------

  logic [3:0] zero_mask;

  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      if (read_layout) begin
        zero_mask[beat] = {1'b0, line[10:2], 2'(beat)} >= read_valid_lines;
      end else begin
        zero_mask[beat] = {1'b0, line} >= read_valid_lines;
      end
    end
  end

  assign read_tag = {zero_mask, read_layout, tile, line[7:0], word[1:0]};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_reserve_free : assert property (@(posedge clk) disable iff (reset)
    reserve_now |-> tile_free);

  a_grant_valid : assert property (@(posedge clk) disable iff (reset)
    read_grant |-> reserved);

endmodule
