`timescale 1ns/1ps
// ============================================================================
// ctm_sdram_model.sv    SDR SDRAM model with command and timing checks
// ============================================================================

module ctm_sdram_model;

  // --------------------------------------------------------------------------
  // Timing in force
  // --------------------------------------------------------------------------

  int t_rcd            = 2;
  int t_rp             = 2;
  int t_ras            = 5;
  int t_rc             = 7;
  int t_wr             = 2;
  int t_rrd            = 2;
  int t_rfc            = 7;
  int cas_latency      = 3;
  int refresh_interval = 780;
  int init_wait        = 20000;

  // Values written by the bench before an apply. Until the device takes them
  // (at CKE rise or at the mode register write) every minimum is the larger
  // of the two sets, because the bench cannot know the exact cycle of the
  // switch.
  bit staged           = 1'b0;
  int staged_t_rcd     = 2;
  int staged_t_rp      = 2;
  int staged_t_ras     = 5;
  int staged_t_rc      = 7;
  int staged_t_wr      = 2;
  int staged_t_rrd     = 2;
  int staged_t_rfc     = 7;
  int staged_cl        = 3;
  int staged_interval  = 780;
  int staged_init_wait = 20000;

  localparam longint NEVER = -64'sd1000000;

  localparam int STATE_OFF       = 0;
  localparam int STATE_WAIT_PREA = 1;
  localparam int STATE_WAIT_REF  = 2;
  localparam int STATE_READY     = 3;

  // --------------------------------------------------------------------------
  // Device state
  // --------------------------------------------------------------------------

  longint cycle         = 0;
  bit     check_enable  = 1'b0;
  int     init_state    = STATE_OFF;
  int     init_refreshes = 0;
  bit     cke_previous  = 1'b0;
  longint cke_rise_at   = NEVER;
  longint mode_cl       = 3;

  bit     bank_active    [4];
  int     bank_row       [4];
  longint act_at         [4];
  longint idle_at        [4];
  longint auto_pre_at    [4];
  longint last_write_at  [4];
  longint last_read_at   [4];
  longint last_act       = NEVER;
  longint last_refresh   = NEVER;
  longint last_mode      = NEVER;
  longint last_read_cmd  = NEVER;

  longint read_window_start [$];
  longint read_window_end   [$];

  typedef struct packed {
    longint      due;
    bit          written;
    logic [71:0] data;
  } beat_t;
  beat_t beats [$];

  longint refresh_base  = 0;
  int     refresh_done  = 0;
  bit     refresh_armed = 1'b0;

  logic [71:0] storage [int unsigned];

  // --------------------------------------------------------------------------
  // Error injection and statistics
  // --------------------------------------------------------------------------

  int inject_single_every = 0;
  int inject_single_left  = 0;
  int inject_double_every = 0;
  int inject_double_left  = 0;
  int injected_single     = 0;
  int injected_double     = 0;
  int eligible_beats      = 0;

  typedef struct packed {
    logic [63:0] original;
    logic [63:0] delivered;
  } corruption_t;
  corruption_t corruptions [$];

  int     errors          = 0;
  longint count_activate  = 0;
  longint count_read      = 0;
  longint count_write     = 0;
  longint count_refresh   = 0;
  longint count_precharge = 0;
  longint count_mode      = 0;
  longint count_init      = 0;

  bit [31:0] random_state = 32'h2545f491;

  // --------------------------------------------------------------------------
  // Near misses of the scheduler hazards
  // --------------------------------------------------------------------------
  // Each counter counts the legal command pair closest to one hazard that the
  // scheduler models found. A run names the pairs it must reach in
  // cover_required, and summary() fails the run on any that stayed at zero.

  localparam int COVER_ACT_COLUMN   = 0;
  localparam int COVER_PRE_ACT      = 1;
  localparam int COVER_READ_WRITE   = 2;
  localparam int COVER_ACT_ACT      = 3;
  localparam int COVER_REFRESH_HITS = 4;
  localparam int COVER_WRITE_READ   = 5;
  localparam int COVER_ACT_PRE      = 6;
  localparam int COVER_ACT_REOPEN   = 7;
  localparam int COVER_COUNT        = 8;

  // A READ counts as a read-out starting right behind its writes when its row
  // was written in the same activation no more than this many cycles before.
  localparam int WRITE_READ_WINDOW  = 256;

  longint cover_hits     [COVER_COUNT];
  bit     cover_required [COVER_COUNT];
  string  cover_name     [COVER_COUNT] = '{
    "ACTIVE then READ or WRITE to its bank at t_rcd",
    "PRECHARGE then ACTIVE of its bank at t_rp",
    "READ then WRITE to another bank at CL + 5",
    "ACTIVE then ACTIVE to another bank at t_rrd",
    "refresh with rows open, the same row opened after it",
    "WRITE then READ of its open row within 256 cycles",
    "ACTIVE then PRECHARGE of its bank at t_ras",
    "ACTIVE then ACTIVE of its bank at t_rc"
  };

  longint last_act_bank    = 0;
  longint last_read_bank   = 0;
  longint pre_at           [4];
  bit     refresh_reopen   [4];
  int     refresh_row      [4];
  longint last_prea        = NEVER;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b]   = 1'b0;
      bank_row[b]      = 0;
      act_at[b]        = NEVER;
      idle_at[b]       = NEVER;
      auto_pre_at[b]   = NEVER;
      last_write_at[b] = NEVER;
      last_read_at[b]  = NEVER;
      pre_at[b]         = NEVER;
      refresh_reopen[b] = 1'b0;
    end
    for (int i = 0; i < COVER_COUNT; i++) begin
      cover_hits[i]     = 0;
      cover_required[i] = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic void seed(input int unsigned value);
    random_state = value ^ 32'h9e3779b9;
    if (random_state == 0)
      random_state = 32'h1;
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
      $display("ERROR sdram cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic longint larger(input int current, input int next);
    if (staged && next > current)
      return next;
    return current;
  endfunction

  function automatic longint rcd();  return larger(t_rcd, staged_t_rcd); endfunction
  function automatic longint rp();   return larger(t_rp,  staged_t_rp);  endfunction
  function automatic longint ras();  return larger(t_ras, staged_t_ras); endfunction
  function automatic longint rc();   return larger(t_rc,  staged_t_rc);  endfunction
  function automatic longint wr();   return larger(t_wr,  staged_t_wr);  endfunction
  function automatic longint rrd();  return larger(t_rrd, staged_t_rrd); endfunction
  function automatic longint rfc();  return larger(t_rfc, staged_t_rfc); endfunction

  function automatic void stage_timing(input int rcd_value, input int rp_value,
                                       input int ras_value, input int rc_value,
                                       input int wr_value, input int rrd_value,
                                       input int rfc_value, input int cl_value,
                                       input int interval_value,
                                       input int init_wait_value);
    staged_t_rcd     = rcd_value;
    staged_t_rp      = rp_value;
    staged_t_ras     = ras_value;
    staged_t_rc      = rc_value;
    staged_t_wr      = wr_value;
    staged_t_rrd     = rrd_value;
    staged_t_rfc     = rfc_value;
    staged_cl        = cl_value;
    staged_interval  = interval_value;
    staged_init_wait = init_wait_value;
    staged           = 1'b1;
  endfunction

  function automatic void take_staged();
    if (!staged)
      return;
    t_rcd            = staged_t_rcd;
    t_rp             = staged_t_rp;
    t_ras            = staged_t_ras;
    t_rc             = staged_t_rc;
    t_wr             = staged_t_wr;
    t_rrd            = staged_t_rrd;
    t_rfc            = staged_t_rfc;
    cas_latency      = staged_cl;
    refresh_interval = staged_interval;
    init_wait        = staged_init_wait;
    staged           = 1'b0;
  endfunction

  function automatic int unsigned location(input int bank, input int row, input int column);
    return (int'(bank) << 23) | (int'(row) << 10) | int'(column);
  endfunction

  function automatic bit bank_idle(input int bank);
    return !bank_active[bank] && cycle >= idle_at[bank];
  endfunction

  function automatic void power_down();
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      idle_at[b]     = NEVER;
      auto_pre_at[b] = NEVER;
    end
    beats.delete();
    read_window_start.delete();
    read_window_end.delete();
    init_state    = STATE_OFF;
    refresh_armed = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  function automatic void do_activate(input int bank, input int row);
    if (init_state != STATE_READY)
      error($sformatf("ACTIVATE bank %0d before initialisation", bank));
    if (bank_active[bank])
      error($sformatf("ACTIVATE bank %0d while row %0d is open", bank, bank_row[bank]));
    else if (cycle < idle_at[bank])
      error($sformatf("ACTIVATE bank %0d %0d cycles after precharge (t_rp)", bank,
                      cycle - (idle_at[bank] - rp())));
    if (cycle - act_at[bank] < rc())
      error($sformatf("ACTIVATE bank %0d %0d cycles after the last (t_rc %0d)", bank,
                      cycle - act_at[bank], rc()));
    if (cycle - last_act < rrd())
      error($sformatf("ACTIVATE %0d cycles after the last one (t_rrd %0d)",
                      cycle - last_act, rrd()));
    if (cycle - last_refresh < rfc())
      error($sformatf("ACTIVATE %0d cycles after refresh (t_rfc %0d)",
                      cycle - last_refresh, rfc()));
    if (cycle - last_mode < 2)
      error("ACTIVATE within 2 cycles of the mode register write");

    // Near misses
    if (cycle - pre_at[bank] == rp())
      cover_hits[COVER_PRE_ACT]++;
    if (cycle - act_at[bank] == rc())
      cover_hits[COVER_ACT_REOPEN]++;
    if (last_act != NEVER && last_act_bank != bank && cycle - last_act == rrd())
      cover_hits[COVER_ACT_ACT]++;
    if (refresh_reopen[bank] && last_refresh > last_prea && row == refresh_row[bank])
      cover_hits[COVER_REFRESH_HITS]++;
    refresh_reopen[bank] = 1'b0;
    last_act_bank        = bank;

    bank_active[bank]   = 1'b1;
    bank_row[bank]      = row;
    act_at[bank]        = cycle;
    last_act            = cycle;
    auto_pre_at[bank]   = NEVER;
    last_write_at[bank] = NEVER;
    last_read_at[bank]  = NEVER;
    count_activate++;
  endfunction

  function automatic bit column_command_legal(input string name, input int bank);
    if (init_state != STATE_READY) begin
      error($sformatf("%s before initialisation", name));
      return 1'b0;
    end
    if (!bank_active[bank]) begin
      error($sformatf("%s to bank %0d with no open row", name, bank));
      return 1'b0;
    end
    if (cycle - act_at[bank] < rcd())
      error($sformatf("%s bank %0d %0d cycles after ACTIVATE (t_rcd %0d)", name, bank,
                      cycle - act_at[bank], rcd()));
    if (cycle - last_mode < 2)
      error($sformatf("%s within 2 cycles of the mode register write", name));
    if (cycle - act_at[bank] == rcd())
      cover_hits[COVER_ACT_COLUMN]++;
    return 1'b1;
  endfunction

  function automatic void close_automatically(input int bank, input longint start);
    longint begin_at;
    begin_at = start;
    if (act_at[bank] + ras() > begin_at)
      begin_at = act_at[bank] + ras();
    bank_active[bank] = 1'b0;
    auto_pre_at[bank] = begin_at;
    idle_at[bank]     = begin_at + rp();
  endfunction

  function automatic void do_read(input int bank, input logic [12:0] address);
    int column;
    column = int'(address[9:0]);
    if (!column_command_legal("READ", bank))
      return;
    if (column % 4 != 0)
      error($sformatf("READ at column %0d, not a multiple of 4", column));
    if (cycle - last_read_cmd < 4)
      error($sformatf("READ %0d cycles after the last READ cuts its burst",
                      cycle - last_read_cmd));
    if (last_write_at[bank] != NEVER && cycle - last_write_at[bank] <= WRITE_READ_WINDOW)
      cover_hits[COVER_WRITE_READ]++;
    for (int beat = 0; beat < 4; beat++) begin
      beat_t entry;
      int unsigned key;
      key = location(bank, bank_row[bank], (column & ~3) + beat);
      entry.due = cycle + mode_cl + longint'(beat);
      entry.written = storage.exists(key);
      if (entry.written) begin
        entry.data = storage[key];
      end else begin
        entry.data[31:0]  = next_random();
        entry.data[63:32] = next_random();
        entry.data[71:64] = 8'(next_random());
      end
      beats.push_back(entry);
    end
    read_window_start.push_back(cycle + mode_cl);
    read_window_end.push_back(cycle + mode_cl + 3);
    last_read_cmd      = cycle;
    last_read_bank     = bank;
    last_read_at[bank] = cycle;
    count_read++;
    if (address[10])
      close_automatically(bank, cycle + 4);
  endfunction

  function automatic void do_write(input int bank, input logic [12:0] address,
                                   input logic data_enable, input logic [71:0] data);
    int column;
    column = int'(address[9:0]);
    if (!column_command_legal("WRITE", bank))
      return;
    if (!data_enable)
      error("WRITE without dfi_wrdata_en");
    if ($isunknown(data))
      error("WRITE data has unknown bits");
    for (int i = 0; i < read_window_start.size(); i++)
      if (cycle >= read_window_start[i] - 1 && cycle <= read_window_end[i] + 1)
        error($sformatf("WRITE data in cycle %0d meets read data of cycles %0d to %0d",
                        cycle, read_window_start[i], read_window_end[i]));
    if (last_read_bank != bank && cycle - last_read_cmd == mode_cl + 5)
      cover_hits[COVER_READ_WRITE]++;
    storage[location(bank, bank_row[bank], column)] = data;
    last_write_at[bank] = cycle;
    count_write++;
    if (address[10])
      close_automatically(bank, cycle + wr());
  endfunction

  function automatic void precharge_bank(input int bank);
    if (auto_pre_at[bank] != NEVER && cycle < auto_pre_at[bank]) begin
      error($sformatf("PRECHARGE bank %0d with an auto precharge pending", bank));
      return;
    end
    if (!bank_active[bank])
      return;
    if (cycle - act_at[bank] < ras())
      error($sformatf("PRECHARGE bank %0d %0d cycles after ACTIVATE (t_ras %0d)", bank,
                      cycle - act_at[bank], ras()));
    if (cycle - last_write_at[bank] < wr())
      error($sformatf("PRECHARGE bank %0d %0d cycles after WRITE (t_wr %0d)", bank,
                      cycle - last_write_at[bank], wr()));
    if (cycle - last_read_at[bank] < 4)
      error($sformatf("PRECHARGE bank %0d cuts the read burst of cycle %0d", bank,
                      last_read_at[bank]));
    if (cycle - act_at[bank] == ras())
      cover_hits[COVER_ACT_PRE]++;
    bank_active[bank] = 1'b0;
    idle_at[bank]     = cycle + rp();
    pre_at[bank]      = cycle;
  endfunction

  function automatic void do_precharge(input int bank, input logic all_banks);
    if (init_state == STATE_OFF) begin
      error("PRECHARGE before CKE");
      return;
    end
    if (cycle - last_refresh < rfc())
      error($sformatf("PRECHARGE %0d cycles after refresh (t_rfc %0d)",
                      cycle - last_refresh, rfc()));
    if (cycle - last_mode < 2)
      error("PRECHARGE within 2 cycles of the mode register write");
    if (init_state == STATE_WAIT_PREA) begin
      if (!all_banks)
        error("first command after CKE is not PRECHARGE ALL");
      if (cycle - cke_rise_at < longint'(init_wait))
        error($sformatf("PRECHARGE ALL %0d cycles after CKE (init_wait %0d)",
                        cycle - cke_rise_at, init_wait));
      init_state     = STATE_WAIT_REF;
      init_refreshes = 0;
    end
    if (all_banks) begin
      // Rows still open at a refresh, with a column command in the last
      // 16 cycles, were being hit when the refresh fell due.
      if (init_state == STATE_READY) begin
        last_prea = cycle;
        for (int b = 0; b < 4; b++) begin
          refresh_reopen[b] = bank_active[b] &&
                              (cycle - last_write_at[b] <= 16 || cycle - last_read_at[b] <= 16);
          refresh_row[b]    = bank_row[b];
        end
      end
      for (int b = 0; b < 4; b++)
        precharge_bank(b);
    end else begin
      precharge_bank(bank);
    end
    count_precharge++;
  endfunction

  function automatic void do_refresh();
    if (init_state == STATE_OFF || init_state == STATE_WAIT_PREA) begin
      error("AUTO REFRESH before PRECHARGE ALL of the initialisation");
      return;
    end
    for (int b = 0; b < 4; b++)
      if (!bank_idle(b))
        error($sformatf("AUTO REFRESH with bank %0d not idle", b));
    if (cycle - last_refresh < rfc())
      error($sformatf("AUTO REFRESH %0d cycles after the last (t_rfc %0d)",
                      cycle - last_refresh, rfc()));
    if (cycle - last_mode < 2)
      error("AUTO REFRESH within 2 cycles of the mode register write");
    last_refresh = cycle;
    count_refresh++;
    if (init_state == STATE_WAIT_REF)
      init_refreshes++;
    else
      refresh_done++;
  endfunction

  function automatic void do_mode(input logic [1:0] bank, input logic [12:0] address);
    logic [12:0] expected;
    if (init_state == STATE_OFF || init_state == STATE_WAIT_PREA) begin
      error("LOAD MODE REGISTER before PRECHARGE ALL of the initialisation");
      return;
    end
    if (init_state == STATE_WAIT_REF && init_refreshes < 2)
      error($sformatf("LOAD MODE REGISTER after %0d initialisation refreshes", init_refreshes));
    for (int b = 0; b < 4; b++)
      if (!bank_idle(b))
        error($sformatf("LOAD MODE REGISTER with bank %0d not idle", b));
    if (cycle - last_refresh < rfc())
      error($sformatf("LOAD MODE REGISTER %0d cycles after refresh (t_rfc %0d)",
                      cycle - last_refresh, rfc()));
    take_staged();
    expected = {3'b000, 1'b1, 2'b00, 3'(cas_latency), 1'b0, 3'b010};
    if (address !== expected || bank !== 2'b00)
      error($sformatf("mode register %h bank %0d, expected %h bank 0", address, bank, expected));
    if (init_state == STATE_WAIT_REF)
      count_init++;
    mode_cl       = longint'(address[6:4]);
    last_mode     = cycle;
    init_state    = STATE_READY;
    refresh_base  = cycle + 2 + 16;
    refresh_done  = 0;
    refresh_armed = 1'b1;
    count_mode++;
  endfunction

  // --------------------------------------------------------------------------
  // One clock cycle
  // --------------------------------------------------------------------------
  // Called once per sys_clk cycle with the command of that cycle. Returns the
  // word on the data bus in that cycle when a read burst drives it.

  function automatic void clock_cycle(input logic cke, input logic cs_n,
                                      input logic ras_n, input logic cas_n,
                                      input logic we_n, input logic [1:0] bank,
                                      input logic [12:0] address,
                                      input logic write_enable,
                                      input logic [71:0] write_data,
                                      input logic read_enable,
                                      output logic beat_valid,
                                      output logic [71:0] beat_data);
    beat_valid = 1'b0;
    beat_data  = '0;
    cycle++;

    if (!check_enable) begin
      cke_previous = cke;
      return;
    end

    if ($isunknown(cke))
      error("dfi_cke is unknown");
    if (cke && $isunknown({cs_n, ras_n, cas_n, we_n}))
      error("command pins unknown");

    // Clock enable
    if (cke && !cke_previous) begin
      cke_rise_at = cycle;
      take_staged();
      init_state  = STATE_WAIT_PREA;
    end
    if (!cke && cke_previous)
      power_down();
    cke_previous = cke;

    while (read_window_end.size() > 0 && read_window_end[0] + 2 < cycle) begin
      void'(read_window_start.pop_front());
      void'(read_window_end.pop_front());
    end

    // Command
    if (!cs_n && !(ras_n && cas_n && we_n)) begin
      if (!cke) begin
        error("command while CKE is low");
      end else if ($isunknown(bank) || $isunknown(address)) begin
        error("command with unknown bank or address");
      end else begin
        case ({ras_n, cas_n, we_n})
          3'b011:  do_activate(int'(bank), int'(address));
          3'b101:  do_read(int'(bank), address);
          3'b100:  do_write(int'(bank), address, write_enable, write_data);
          3'b010:  do_precharge(int'(bank), address[10]);
          3'b001:  do_refresh();
          3'b000:  do_mode(bank, address);
          default: error("BURST TERMINATE is not used by this controller");
        endcase
      end
    end

    if (write_enable && !(!cs_n && ras_n && !cas_n && !we_n))
      error("dfi_wrdata_en without a WRITE command");

    // Read data enable, CL cycles after READ for four cycles
    begin
      bit expected_enable;
      expected_enable = 1'b0;
      for (int i = 0; i < read_window_start.size(); i++)
        if (cycle >= read_window_start[i] && cycle <= read_window_end[i])
          expected_enable = 1'b1;
      if (read_enable !== expected_enable)
        error($sformatf("dfi_rddata_en is %b, expected %b", read_enable, expected_enable));
    end

    // Refresh debt
    if (refresh_armed && cycle > refresh_base) begin
      longint owed;
      owed = (cycle - refresh_base) / longint'(refresh_interval);
      // The controller refreshes only what it owes, at most one interval early
      if (longint'(refresh_done) > owed + 1)
        error($sformatf("%0d refreshes done after %0d intervals", refresh_done, owed));
      if (owed - longint'(refresh_done) > 8) begin
        error($sformatf("refresh postponed by more than 8 intervals (%0d owed, %0d done)",
                        owed, refresh_done));
        refresh_done = int'(owed);
      end
    end

    // Read data on the bus
    if (beats.size() > 0 && beats[0].due <= cycle) begin
      beat_t entry;
      entry = beats.pop_front();
      if (entry.due != cycle)
        error("read beat schedule slipped");
      beat_valid = 1'b1;
      // Unwritten locations return noise on masked beats, whose ECC events
      // are not counted, so they are never corrupted. An if statement keeps
      // the call, which counts beats, off the unwritten ones.
      beat_data = entry.data;
      if (entry.written)
        beat_data = corrupt(entry.data);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Bit errors on read beats
  // --------------------------------------------------------------------------

  function automatic logic [71:0] corrupt(input logic [71:0] word);
    logic [71:0] result;
    int          first;
    int          second;
    result = word;
    if (word[63:0] == 64'd0)
      return result;
    eligible_beats++;
    if (inject_single_left > 0 && inject_single_every > 0 &&
        eligible_beats % inject_single_every == 0) begin
      first = injected_single % 72;
      result[first] = ~result[first];
      injected_single++;
      inject_single_left--;
    end else if (inject_double_left > 0 && inject_double_every > 0 &&
                 eligible_beats % inject_double_every == 0) begin
      first  = int'(next_random() % 72);
      second = int'(next_random() % 71);
      if (second >= first)
        second++;
      result[first]  = ~result[first];
      result[second] = ~result[second];
      injected_double++;
      inject_double_left--;
      if (result[63:0] != word[63:0])
        corruptions.push_back('{original: word[63:0], delivered: result[63:0]});
    end
    return result;
  endfunction

  // Covers are judged only for a run that reached its end without an error
  function automatic void summary(input bit judge_covers);
    $display("sdram: %0d ACT, %0d READ, %0d WRITE, %0d PRE, %0d REF, %0d MRS, %0d inits, %0d+%0d errors injected",
             count_activate, count_read, count_write, count_precharge, count_refresh,
             count_mode, count_init, injected_single, injected_double);
    for (int i = 0; i < COVER_COUNT; i++) begin
      $display("sdram cover %-54s %8d%s", cover_name[i], cover_hits[i],
               cover_required[i] ? "  required" : "");
      if (judge_covers && cover_required[i] && cover_hits[i] == 0)
        error($sformatf("never seen: %s", cover_name[i]));
    end
  endfunction

endmodule
