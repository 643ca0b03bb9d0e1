// ============================================================================
// ctm_egress_buffer.sv    Two-tile ping-pong egress buffer
// ============================================================================

module ctm_egress_buffer (
  input  logic        clk,
  input  logic        reset,

  input  logic        buf_wr_en,
  input  logic        buf_wr_tile,
  input  logic [9:0]  buf_wr_addr,
  input  logic [63:0] buf_wr_data,

  output logic        tile_free,
  input  logic        tile_reserve,
  input  logic        tile_reserve_first,
  input  logic        tile_reserve_last,
  output logic        egress_empty,

  output logic        out_word_valid,
  input  logic        out_word_ready,
  output logic [63:0] out_word_data,
  output logic        out_word_first,
  output logic        out_word_last
);

  typedef enum logic [1:0] {
    FREE      = 2'd0,
    RESERVED  = 2'd1,
    FULL      = 2'd2,
    STREAMING = 2'd3
  } tile_state_t;

  // A word takes five cycles from the read decision to the cycle after it
  // leaves the skid buffer, so five slots keep one word per cycle.
  localparam int         SKID_DEPTH = 5;
  localparam logic [2:0] SKID_LAST  = 3'(SKID_DEPTH - 1);
  localparam logic [2:0] SKID_FULL  = 3'(SKID_DEPTH);

  // --------------------------------------------------------------------------
  // Tile states
  // --------------------------------------------------------------------------

  tile_state_t tile_state [2];
  logic [9:0]  write_count [2];
  logic [1:0]  tile_first;
  logic [1:0]  tile_last;
  logic        reserve_tile;
  logic        stream_tile;
  logic [9:0]  read_address;
  logic [2:0]  slots_used;
  logic        read_issue;
  logic        read_done;
  logic        out_pop;

  assign tile_free    = (tile_state[reserve_tile] == FREE);
  assign read_issue   = (tile_state[stream_tile] == STREAMING) && (slots_used != SKID_FULL);
  assign read_done    = read_issue && (read_address == 10'd1023);
  assign out_pop      = out_word_valid && out_word_ready;
  assign egress_empty = (tile_state[0] == FREE) && (tile_state[1] == FREE) && (slots_used == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_state[0]  <= FREE;
      tile_state[1]  <= FREE;
      write_count[0] <= '0;
      write_count[1] <= '0;
      tile_first     <= '0;
      tile_last      <= '0;
      reserve_tile   <= 1'b0;
      stream_tile    <= 1'b0;
      read_address   <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (tile_reserve && (reserve_tile == t[0])) begin
          tile_state[t] <= RESERVED;
          tile_first[t] <= tile_reserve_first;
          tile_last[t]  <= tile_reserve_last;
        end
        if (buf_wr_en && (buf_wr_tile == t[0])) begin
          write_count[t] <= write_count[t] + 10'd1;
          if (write_count[t] == 10'd1023) begin
            tile_state[t] <= FULL;
          end
        end
        if ((stream_tile == t[0]) && (tile_state[t] == FULL)) begin
          tile_state[t] <= STREAMING;
        end
        if ((stream_tile == t[0]) && read_done) begin
          tile_state[t] <= FREE;
        end
      end

      if (tile_reserve) begin
        reserve_tile <= !reserve_tile;
      end

      if (read_issue) begin
        read_address <= read_address + 10'd1;
      end
      if (read_done) begin
        stream_tile <= !stream_tile;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // The address stage drives the macro pins, the macro samples at the end of
  // the data stage and the wrapper captures its output one edge later.

  logic       address_valid;
  logic [1:0] address_macro;
  logic [8:0] address_word;
  logic       address_first;
  logic       address_last;
  logic       access_valid;
  logic [1:0] access_macro;
  logic       access_first;
  logic       access_last;
  logic       capture_valid;
  logic [1:0] capture_macro;
  logic       capture_first;
  logic       capture_last;

  always_ff @(posedge clk) begin
    address_macro <= {stream_tile, read_address[9]};
    address_word  <= read_address[8:0];
    address_first <= tile_first[stream_tile] && (read_address == 10'd0);
    address_last  <= tile_last[stream_tile] && (read_address == 10'd1023);
    access_macro  <= address_macro;
    access_first  <= address_first;
    access_last   <= address_last;
    capture_macro <= access_macro;
    capture_first <= access_first;
    capture_last  <= access_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      access_valid  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      address_valid <= read_issue;
      access_valid  <= address_valid;
      capture_valid <= access_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  // A write goes to a reserved tile and a read to the streaming tile, so the
  // two never meet on one macro and writes need no arbitration.

  logic        ram_enable [4];
  logic        ram_write [4];
  logic [8:0]  ram_address [4];
  logic [63:0] ram_read_data [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_write[m]   = buf_wr_en && ({buf_wr_tile, buf_wr_addr[9]} == m[1:0]);
      ram_enable[m]  = ram_write[m] || (address_valid && (address_macro == m[1:0]));
      ram_address[m] = ram_write[m] ? buf_wr_addr[8:0] : address_word;
    end
  end

  ctm_sram_1p_512x64 ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (buf_wr_data),
    .read_data  (ram_read_data[0])
  );

  ctm_sram_1p_512x64 ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (buf_wr_data),
    .read_data  (ram_read_data[1])
  );

  ctm_sram_1p_512x64 ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (buf_wr_data),
    .read_data  (ram_read_data[2])
  );

  ctm_sram_1p_512x64 ram3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (buf_wr_data),
    .read_data  (ram_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [63:0] skid_data [SKID_DEPTH];
  logic        skid_first [SKID_DEPTH];
  logic        skid_last [SKID_DEPTH];
  logic [2:0]  skid_write_pointer;
  logic [2:0]  skid_read_pointer;
  logic [2:0]  skid_count;

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      skid_data[skid_write_pointer]  <= ram_read_data[capture_macro];
      skid_first[skid_write_pointer] <= capture_first;
      skid_last[skid_write_pointer]  <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= '0;
      skid_read_pointer  <= '0;
      skid_count         <= '0;
      slots_used          <= '0;
    end else begin
      if (capture_valid) begin
        if (skid_write_pointer == SKID_LAST) begin
          skid_write_pointer <= '0;
        end else begin
          skid_write_pointer <= skid_write_pointer + 3'd1;
        end
      end
      if (out_pop) begin
        if (skid_read_pointer == SKID_LAST) begin
          skid_read_pointer <= '0;
        end else begin
          skid_read_pointer <= skid_read_pointer + 3'd1;
        end
      end
      if (capture_valid && !out_pop) begin
        skid_count <= skid_count + 3'd1;
      end else if (out_pop && !capture_valid) begin
        skid_count <= skid_count - 3'd1;
      end
      if (read_issue && !out_pop) begin
        slots_used <= slots_used + 3'd1;
      end else if (out_pop && !read_issue) begin
        slots_used <= slots_used - 3'd1;
      end
    end
  end

  assign out_word_valid = (skid_count != '0);
  assign out_word_data  = skid_data[skid_read_pointer];
  assign out_word_first = skid_first[skid_read_pointer];
  assign out_word_last  = skid_last[skid_read_pointer];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Immediate assertions, because the bench simulator samples concurrent
  // ones after the clock edge has updated the registers.
  always @(posedge clk) begin
    if (!reset) begin
      if (tile_reserve) begin
        reserve_needs_free_tile : assert (tile_free);
      end
      if (buf_wr_en) begin
        write_into_reserved_tile : assert (tile_state[buf_wr_tile] == RESERVED);
      end
      if (buf_wr_en && address_valid) begin
        write_and_read_apart : assert ({buf_wr_tile, buf_wr_addr[9]} != address_macro);
      end
      // Every half aperture holds an even number of tiles, so it starts in tile 0
      if (tile_reserve && tile_reserve_first) begin
        first_tile_is_tile_zero : assert (!reserve_tile);
      end
    end
  end

endmodule
