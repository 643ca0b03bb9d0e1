// ============================================================================
// ctm_sdram_ctrl.sv    SDRAM controller with request queue and refresh
// ============================================================================

module ctm_sdram_ctrl #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [4:0]  t_rcd,
  input  logic [4:0]  t_rp,
  input  logic [4:0]  t_ras,
  input  logic [4:0]  t_rc,
  input  logic [4:0]  t_wr,
  input  logic [4:0]  t_rrd,
  input  logic [4:0]  t_rfc,
  input  logic [2:0]  cas_latency,
  input  logic [15:0] refresh_interval,
  input  logic [15:0] init_wait,
  input  logic        config_valid,
  input  logic        apply_pulse,
  output logic        sdram_ready,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic        enq_write,
  input  logic [1:0]  enq_bank,
  input  logic [12:0] enq_row,
  input  logic [9:0]  enq_col,
  input  logic [71:0] enq_wdata,
  input  logic [15:0] enq_tag,

  output logic        rd_issue,
  output logic [15:0] rd_issue_tag,

  output logic [12:0] dfi_address,
  output logic [1:0]  dfi_bank,
  output logic        dfi_cs_n,
  output logic        dfi_ras_n,
  output logic        dfi_cas_n,
  output logic        dfi_we_n,
  output logic        dfi_cke,
  output logic [71:0] dfi_wrdata,
  output logic        dfi_wrdata_en,
  output logic        dfi_rddata_en,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete
);

  localparam int N = QUEUE_DEPTH;

  // --------------------------------------------------------------------------
  // Queue and scheduler
  // --------------------------------------------------------------------------

  logic [N-1:0]       entry_valid;
  logic [N-1:0]       entry_hit;
  logic [N-1:0]       entry_write;
  logic [N-1:0][3:0]  entry_bank;
  logic [N-1:0]       age_mask;
  logic               queue_empty;

  logic               pick_data;
  logic [N-1:0]       pick_onehot;
  logic [3:0]         pick_row_bank;
  logic [3:0]         pick_read_bank;
  logic [3:0]         pick_write_bank;
  logic [12:0]        pick_row;
  logic [9:0]         pick_col;
  logic [71:0]        pick_payload;

  logic [3:0]         bank_open;
  logic [3:0][12:0]   open_row;
  logic [3:0]         bank_rw_ready;
  logic [3:0]         bank_pre_ready_next;
  logic [3:0]         bank_act_ready_next;
  logic [3:0]         bank_pre_ready;
  logic [3:0]         bank_act_ready;
  logic               all_pre_ready;
  logic               all_act_ready;

  logic [3:0]         act_bank;
  logic [3:0]         pre_bank;
  logic [3:0]         close_bank;
  logic [1:0]         command_bank;
  logic               issue_act;
  logic               issue_pre;
  logic               issue_read;
  logic               issue_write;
  logic               issue_pre_all;
  logic               issue_refresh;
  logic               issue_mode;

  logic               init_pre_all;
  logic               init_refresh;
  logic               init_mode;
  logic               init_block;
  logic               init_start;
  logic               init_complete;
  logic               cke;
  logic               initialised;
  logic               apply_waiting;
  logic               refresh_pre_all;
  logic               refresh_refresh;
  logic               refresh_block;
  logic               refresh_busy;

  ctm_cmd_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk           (clk),
    .reset         (reset),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_write     (enq_write),
    .enq_bank      (enq_bank),
    .enq_row       (enq_row),
    .enq_col       (enq_col),
    .enq_wdata     (enq_wdata),
    .enq_tag       (enq_tag),
    .bank_open     (bank_open),
    .open_row      (open_row),
    .issue_act     (act_bank),
    .issue_pre     (close_bank),
    .issue_row     (pick_row),
    .pick_data     (pick_data),
    .pick_onehot   (pick_onehot),
    .entry_valid   (entry_valid),
    .entry_hit     (entry_hit),
    .entry_write   (entry_write),
    .entry_bank    (entry_bank),
    .age_mask      (age_mask),
    .queue_empty   (queue_empty),
    .pick_row      (pick_row),
    .pick_col      (pick_col),
    .pick_payload  (pick_payload)
  );

  ctm_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scheduler (
    .clk             (clk),
    .reset           (reset),
    .cas_latency     (cas_latency),
    .t_rrd           (t_rrd),
    .entry_valid     (entry_valid),
    .entry_hit       (entry_hit),
    .entry_write     (entry_write),
    .entry_bank      (entry_bank),
    .age_mask        (age_mask),
    .bank_open       (bank_open),
    .bank_rw_ready   (bank_rw_ready),
    .bank_pre_ready  (bank_pre_ready_next),
    .bank_act_ready  (bank_act_ready_next),
    .block           (init_block | refresh_block),
    .issue_act       (issue_act),
    .pick_data       (pick_data),
    .pick_onehot     (pick_onehot),
    .pick_row_bank   (pick_row_bank),
    .pick_read_bank  (pick_read_bank),
    .pick_write_bank (pick_write_bank)
  );

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  // A row command opens a closed bank and closes an open one. The bank of the
  // previous pick is masked, so its open state is current here.

  assign act_bank      = pick_row_bank & ~bank_open;
  assign pre_bank      = pick_row_bank &  bank_open;
  assign issue_act     = |act_bank;
  assign issue_pre     = |pre_bank;
  assign issue_read    = |pick_read_bank;
  assign issue_write   = |pick_write_bank;
  assign issue_pre_all = init_pre_all | refresh_pre_all;
  assign issue_refresh = init_refresh | refresh_refresh;
  assign issue_mode    = init_mode;
  assign close_bank    = pre_bank | {4{issue_pre_all}};

  always_comb begin
    command_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (pick_row_bank[b] | pick_read_bank[b] | pick_write_bank[b]) begin
        command_bank = b[1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ctm_bank_timer u_timer (
      .clk            (clk),
      .reset          (reset),
      .t_rcd          (t_rcd),
      .t_rp           (t_rp),
      .t_ras          (t_ras),
      .t_rc           (t_rc),
      .t_wr           (t_wr),
      .t_rfc          (t_rfc),
      .cmd_act        (act_bank[b]),
      .cmd_pre        (close_bank[b]),
      .cmd_read       (pick_read_bank[b]),
      .cmd_write      (pick_write_bank[b]),
      .cmd_refresh    (issue_refresh),
      .cmd_mode       (issue_mode),
      .cmd_row        (pick_row),
      .open           (bank_open[b]),
      .open_row       (open_row[b]),
      .rw_ready_next  (bank_rw_ready[b]),
      .pre_ready_next (bank_pre_ready_next[b]),
      .act_ready_next (bank_act_ready_next[b]),
      .pre_ready      (bank_pre_ready[b]),
      .act_ready      (bank_act_ready[b])
    );
  end

  assign all_pre_ready = &bank_pre_ready;
  assign all_act_ready = &bank_act_ready;

  // --------------------------------------------------------------------------
  // Initialisation and refresh
  // --------------------------------------------------------------------------

  ctm_sdram_init u_init (
    .clk           (clk),
    .reset         (reset),
    .init_wait     (init_wait),
    .config_valid  (config_valid),
    .apply_pulse   (apply_pulse),
    .init_complete (init_complete),
    .refresh_busy  (refresh_busy),
    .all_pre_ready (all_pre_ready),
    .all_act_ready (all_act_ready),
    .init_start    (init_start),
    .cke           (cke),
    .cmd_pre_all   (init_pre_all),
    .cmd_refresh   (init_refresh),
    .cmd_mode      (init_mode),
    .block         (init_block),
    .ready         (sdram_ready),
    .initialised   (initialised),
    .apply_waiting (apply_waiting)
  );

  ctm_refresh u_refresh (
    .clk              (clk),
    .reset            (reset),
    .refresh_interval (refresh_interval),
    .counting         (initialised),
    .allowed          (sdram_ready & ~apply_waiting),
    .queue_empty      (queue_empty),
    .all_pre_ready    (all_pre_ready),
    .all_act_ready    (all_act_ready),
    .cmd_pre_all      (refresh_pre_all),
    .cmd_refresh      (refresh_refresh),
    .block            (refresh_block),
    .busy             (refresh_busy)
  );

  // --------------------------------------------------------------------------
  // DFI port
  // --------------------------------------------------------------------------

  ctm_dfi_port u_dfi_port (
    .clk               (clk),
    .reset             (reset),
    .cas_latency       (cas_latency),
    .cmd_act           (issue_act),
    .cmd_pre           (issue_pre),
    .cmd_pre_all       (issue_pre_all),
    .cmd_read          (issue_read),
    .cmd_write         (issue_write),
    .cmd_refresh       (issue_refresh),
    .cmd_mode          (issue_mode),
    .cmd_bank          (command_bank),
    .cmd_row           (pick_row),
    .cmd_col           (pick_col),
    .cmd_payload       (pick_payload),
    .cke               (cke),
    .init_start        (init_start),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_init_start    (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .init_complete     (init_complete),
    .rd_issue          (rd_issue),
    .rd_issue_tag      (rd_issue_tag)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Off until the reset is known, since the reset synchronizer starts unknown
  a_one_command : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({issue_act, issue_pre, issue_read, issue_write,
              issue_pre_all, issue_refresh, issue_mode}));

endmodule
