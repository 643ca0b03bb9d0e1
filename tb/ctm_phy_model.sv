`timescale 1ns/1ps
// ============================================================================
// ctm_phy_model.sv    DFI 1:1 memory PHY in front of the SDRAM model
// ============================================================================

module ctm_phy_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] dfi_address,
  input  logic [1:0]  dfi_bank,
  input  logic        dfi_cs_n,
  input  logic        dfi_ras_n,
  input  logic        dfi_cas_n,
  input  logic        dfi_we_n,
  input  logic        dfi_cke,
  input  logic [71:0] dfi_wrdata,
  input  logic        dfi_wrdata_en,
  input  logic        dfi_rddata_en,
  output logic [71:0] dfi_rddata,
  output logic        dfi_rddata_valid,
  input  logic        dfi_init_start,
  output logic        dfi_init_complete
);

  ctm_sdram_model u_sdram ();

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // Read beats leave the PHY at least one cycle after they were on the
  // memory bus. latency_extra adds a fixed delay, latency_spread a random one
  // per beat, and gap_percent idle cycles inside a burst; order is kept. A
  // gap is left only while the beat is within gap_slack cycles of its ready
  // cycle, so that the latency stays bounded as in a real PHY.

  bit check_enable   = 1'b0;
  int latency_extra  = 0;
  int latency_spread = 0;
  int gap_percent    = 0;
  int gap_slack      = 4;
  int init_delay     = 12;

  // Stray beats
  // stray_percent is the chance of a stray beat in a cycle with no READ
  // outstanding. stray_after_reset gives beats on the edges after rst_sys_n
  // rises, bit i at edge i + 1, and stray_in_reset one beat while it is low.
  // With keep_in_reset the beats in flight at rst_sys_n are still returned.
  int        stray_percent     = 0;
  bit [15:0] stray_after_reset = '0;
  bit        stray_in_reset    = 1'b0;
  bit        keep_in_reset     = 1'b0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  typedef struct packed {
    longint      ready;
    logic [71:0] data;
  } return_t;
  return_t returns [$];

  longint    cycle          = 0;
  longint    last_ready     = 0;
  int        errors         = 0;
  int        init_count     = 0;
  int        complete_count = 0;
  int        reset_cycles   = 0;
  int        run_cycles     = 0;
  bit        init_done      = 1'b0;
  bit        cke_last       = 1'b0;
  bit        init_requested = 1'b0;
  bit        init_start_last = 1'b0;
  longint    beats_returned = 0;
  bit [31:0] random_state   = 32'h5bd1e995;

  int        beats_expected = 0;
  int        strays_counted = 0;
  int        strays_ignored = 0;
  int        beats_in_reset = 0;

  initial begin
    dfi_rddata        = '0;
    dfi_rddata_valid  = 1'b0;
    dfi_init_complete = 1'b0;
  end

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h85ebca6b;
    if (random_state == 0)
      random_state = 32'h1;
    u_sdram.seed(value + 7);
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR phy cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  // --------------------------------------------------------------------------
  // Bus side, sampled at the rising edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic        beat_valid;
    logic [71:0] beat_data;
    cycle++;

    u_sdram.check_enable = check_enable;
    u_sdram.clock_cycle(dfi_cke, dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_bank,
                        dfi_address, dfi_wrdata_en, dfi_wrdata, dfi_rddata_en,
                        beat_valid, beat_data);

    if (rst_n && dfi_cke === 1'b1 && {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} === 4'b0101)
      beats_expected += 4;

    if (beat_valid && (rst_n || keep_in_reset)) begin
      return_t entry;
      longint  ready;
      ready = cycle + latency_extra;
      if (latency_spread > 0)
        ready += next_random() % (latency_spread + 1);
      if (ready <= last_ready)
        ready = last_ready + 1;
      entry.ready = ready;
      entry.data  = beat_data;
      returns.push_back(entry);
      last_ready = ready;
    end

    // The PHY shares the system reset, so a reset drops init_complete and
    // every beat still on its way.
    if (!rst_n) begin
      reset_cycles++;
      run_cycles = 0;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end

    if (check_enable) begin
      // The reset reaches the port registers at the third edge through the
      // two-flop synchronizer, so the fourth edge is the first to see it.
      if (reset_cycles >= 4) begin
        if (dfi_cke !== 1'b0 || dfi_cs_n !== 1'b1)
          error("DFI not in deselect with CKE low during system reset");
        if (dfi_wrdata_en !== 1'b0 || dfi_rddata_en !== 1'b0 || dfi_init_start !== 1'b0)
          error("DFI enables active during system reset");
      end
      if (dfi_cke && !cke_last && !init_done)
        error("CKE raised before dfi_init_complete");
      if (!dfi_cke && cke_last && run_cycles > 3)
        error("CKE dropped outside a system reset");
      if ($isunknown({dfi_init_start, dfi_wrdata_en, dfi_rddata_en}))
        error("DFI enables unknown");
      if (dfi_init_start && init_done) begin
        complete_count++;
        if (complete_count > 32)
          error("dfi_init_start held long after dfi_init_complete");
      end else begin
        complete_count = 0;
      end
      // Initialisation is requested once after each system reset
      if (dfi_init_start === 1'b1 && !init_start_last && init_requested)
        error("dfi_init_start raised again without a system reset");
    end

    cke_last = dfi_cke;
    if (!rst_n)
      init_requested = 1'b0;
    else if (dfi_init_start === 1'b1)
      init_requested = 1'b1;
    init_start_last = dfi_init_start === 1'b1;

    if (rst_n && dfi_init_start && !init_done) begin
      init_count++;
      if (init_count >= init_delay)
        init_done = 1'b1;
    end
    if (!rst_n) begin
      init_done  = 1'b0;
      init_count = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Read data, driven at the falling edge
  // --------------------------------------------------------------------------

  // A beat driven here is sampled at the next rising edge. A stray beat is
  // sent only while the PHY owes no beat and no READ is on the command pins,
  // so that it lies outside every READ as the block counts them.

  always @(negedge clk) begin
    bit          send;
    bit          stray;
    logic [71:0] noise;

    if (!rst_n && !keep_in_reset) begin
      returns.delete();
      last_ready = cycle;
    end
    if (!rst_n) begin
      beats_expected = 0;
      if (returns.size() == 0)
        last_ready = cycle;
    end

    send = returns.size() > 0 && returns[0].ready <= cycle;
    if (send && gap_percent > 0 && cycle < returns[0].ready + gap_slack &&
        (next_random() % 100) < gap_percent)
      send = 1'b0;

    stray = 1'b0;
    if (!send) begin
      if (!rst_n) begin
        stray = stray_in_reset && reset_cycles >= 4;
        if (stray)
          stray_in_reset = 1'b0;
      end else if (reset_cycles > 0 || run_cycles < 16) begin
        stray = stray_after_reset[run_cycles];
        if (stray)
          stray_after_reset[run_cycles] = 1'b0;
      end else if (stray_percent > 0 && beats_expected == 0 && returns.size() == 0 &&
                   {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} !== 4'b0101) begin
        stray = (next_random() % 100) < stray_percent;
      end
    end

    // A beat of a READ from before rst_sys_n that is still returned after it
    // is a stray beat as well.
    if (send) begin
      return_t entry;
      entry = returns.pop_front();
      dfi_rddata       <= entry.data;
      dfi_rddata_valid <= 1'b1;
      beats_returned++;
      if (!rst_n)
        beats_in_reset++;
      else if (beats_expected == 0)
        stray = 1'b1;
      else
        beats_expected--;
    end else begin
      noise[31:0]      = next_random();
      noise[63:32]     = next_random();
      noise[71:64]     = 8'(next_random());
      dfi_rddata       <= noise;
      dfi_rddata_valid <= stray;
    end

    // The third edge after rst_sys_n rises is the first to sample a beat
    if (stray) begin
      if (rst_n && run_cycles >= 2)
        strays_counted++;
      else
        strays_ignored++;
    end

    dfi_init_complete <= init_done;
  end

endmodule
