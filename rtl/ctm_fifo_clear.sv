// ============================================================================
// ctm_fifo_clear.sv    Ingest FIFO clear handshake between both sides
// ============================================================================

module ctm_fifo_clear (
  input  logic write_clk,
  input  logic write_rst_n,
  output logic write_zero,
  output logic write_running,

  input  logic read_clk,
  input  logic read_reset,
  input  logic flush_done,
  output logic read_running,
  output logic read_flush,
  output logic read_zero,
  output logic fifo_clear
);

  // ----------------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------------

  // Codes step one bit at a time so that the read side never decodes a
  // state that was not there
  typedef enum logic [1:0] {
    WRITE_RUN    = 2'b00,
    WRITE_CLEAR  = 2'b10,
    WRITE_ZEROED = 2'b11,
    WRITE_LEAVE  = 2'b01
  } write_state_t;

  write_state_t write_state;
  logic         hold_at_write;
  logic         hold;

  ctm_sync u_hold_sync (
    .clk (write_clk),
    .d   (hold),
    .q   (hold_at_write)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_state <= WRITE_CLEAR;
    end else begin
      case (write_state)
        WRITE_RUN: begin
          if (hold_at_write) begin
            write_state <= WRITE_CLEAR;
          end
        end
        WRITE_CLEAR: begin
          if (hold_at_write) begin
            write_state <= WRITE_ZEROED;
          end
        end
        WRITE_ZEROED: begin
          if (!hold_at_write) begin
            write_state <= WRITE_LEAVE;
          end
        end
        default: begin
          write_state <= WRITE_RUN;
        end
      endcase
    end
  end

  // Pointers are zeroed only while the read side holds, so it never reads
  // them in transit
  assign write_zero    = (write_state == WRITE_CLEAR && hold_at_write) || write_state == WRITE_ZEROED;
  assign write_running = write_state == WRITE_RUN;

  // ----------------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------------

  typedef enum logic [1:0] {
    READ_RUN,
    READ_FLUSH,
    READ_REQUEST,
    READ_RELEASE
  } read_state_t;

  read_state_t read_state;
  logic [1:0]  write_state_at_read;

  ctm_sync #(
    .WIDTH (2)
  ) u_write_state_sync (
    .clk (read_clk),
    .d   (write_state),
    .q   (write_state_at_read)
  );

  // hold has its own flop because it crosses to the write side
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_state <= READ_REQUEST;
      hold       <= 1'b1;
      fifo_clear <= 1'b0;
    end else begin
      fifo_clear <= 1'b0;
      case (read_state)
        READ_RUN: begin
          if (write_state_at_read[1]) begin
            read_state <= READ_FLUSH;
          end
        end
        READ_FLUSH: begin
          if (flush_done) begin
            read_state <= READ_REQUEST;
            hold       <= 1'b1;
            fifo_clear <= 1'b1;
          end
        end
        READ_REQUEST: begin
          if (write_state_at_read == WRITE_ZEROED) begin
            read_state <= READ_RELEASE;
            hold       <= 1'b0;
          end
        end
        default: begin
          if (write_state_at_read == WRITE_RUN) begin
            read_state <= READ_RUN;
          end else if (write_state_at_read == WRITE_CLEAR) begin
            read_state <= READ_REQUEST;
            hold       <= 1'b1;
          end
        end
      endcase
    end
  end

  assign read_running = read_state == READ_RUN;
  assign read_flush   = read_state == READ_FLUSH;

  // Read pointers are zeroed only once the write side has left RUN. After a
  // sys reset alone the write side would otherwise see the read pointer jump
  // before the hold and count a spurious full.
  assign read_zero = (read_state == READ_REQUEST || read_state == READ_RELEASE) && write_state_at_read != WRITE_RUN;

endmodule
