// ============================================================================
// ctm_desc_fifo.sv    Line descriptor FIFO, eight entries, two clocks
// ============================================================================

module ctm_desc_fifo #(
  parameter int WIDTH = 14
) (
  input  logic             write_clk,
  input  logic             write_zero,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_zero,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             available
);

  localparam int DEPTH = 8;

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  logic [WIDTH-1:0] entries [DEPTH];
  logic [3:0]       write_count;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_at_write;
  logic [3:0]       read_count_at_write;
  logic [3:0]       write_fill;

  ctm_gray_counter #(
    .WIDTH (4)
  ) u_write_pointer (
    .clk       (write_clk),
    .clear     (write_zero),
    .increment (push),
    .count     (write_count),
    .gray      (write_gray)
  );

  always_ff @(posedge write_clk) begin
    if (push) begin
      entries[write_count[2:0]] <= push_data;
    end
  end

  ctm_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  ctm_gray_decode #(
    .WIDTH (4)
  ) u_read_pointer_decode (
    .gray   (read_gray_at_write),
    .binary (read_count_at_write)
  );

  // Full leaves room for the push already decided in the port, the entry of
  // the line that starts now and that line's own end entry
  assign write_fill = write_count - read_count_at_write;
  assign full       = write_fill >= 4'd6;

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  logic [3:0] read_count;
  logic [3:0] write_gray_at_read;
  logic [3:0] write_count_decoded;
  logic [3:0] write_count_at_read;

  ctm_gray_counter #(
    .WIDTH (4)
  ) u_read_pointer (
    .clk       (read_clk),
    .clear     (read_zero),
    .increment (pop),
    .count     (read_count),
    .gray      (read_gray)
  );

  ctm_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

  ctm_gray_decode #(
    .WIDTH (4)
  ) u_write_pointer_decode (
    .gray   (write_gray_at_read),
    .binary (write_count_decoded)
  );

  always_ff @(posedge read_clk) begin
    write_count_at_read <= write_count_decoded;
  end

  // Entries are read across the crossing: an entry is written before the
  // pointer that exposes it and is not rewritten until it has been popped
  assign available = read_count != write_count_at_read;
  assign pop_data  = entries[read_count[2:0]];

endmodule
