-- ============================================================================
-- ctm_scheduler.m    Scheduler pipeline of the corner turn, cycle by cycle
-- ============================================================================

-- One rule firing is one sys_clk cycle. The geometry is that of the message
-- model: two lines of two words per page, a word group of one word, layout R
-- in bank w and column l, layout A in bank l and column w, and the page as
-- the row. A burst is one beat, all bank timings are 2 cycles and a WRITE
-- follows a READ by at least 4 (CL 2, the beat, one idle cycle). The turn
-- bounds stand for 48 and 192 cycles.

const
  QUEUE_DEPTH:    2;
  PHY_DEPTH:      4;
  R3_MASK:        true;
  SAME_ROW_ORDER: true;
  KIND_MASK:      true;

  T_RCD:      2;
  T_RP:       2;
  T_RRD:      2;
  T_RFC:      2;
  READ_WRITE: 4;
  WRITE_TURN: 1;
  READ_TURN:  2;

type
  bank_t:      0..1;
  row_t:       0..1;
  column_t:    0..1;
  half_t:      0..3;
  position_t:  0..3;
  tile_t:      0..1;
  slot_t:      0..1;
  index_t:     0..QUEUE_DEPTH-1;
  choice_t:    0..QUEUE_DEPTH;
  count_t:     0..QUEUE_DEPTH;
  phy_count_t: 0..PHY_DEPTH;
  location_t:  0..7;
  wait_t:      0..3;
  turn_t:      0..READ_TURN;

  kind_t:       enum { READ, WRITE };
  refresh_t:    enum { REFRESH_IDLE, REFRESH_PRECHARGE, REFRESH_REFRESH };
  tile_state_t: enum { FREE, RESERVED, FULL };

  request_t: record
    valid:      boolean;
    kind:       kind_t;
    bank:       bank_t;
    row:        row_t;
    column:     column_t;
    version:    0..1;
    tile:       tile_t;
    slot:       slot_t;
    generation: 0..1;
  end;

  bank_state_t: record
    open: boolean;
    row:  row_t;
    wait: wait_t;
  end;

  beat_t: record
    tile:    tile_t;
    slot:    slot_t;
    version: 0..1;
  end;

  tile_record_t: record
    state:   tile_state_t;
    filled:  array [slot_t] of boolean;
    version: 0..1;
  end;

var
  -- address generator
  ingest_half:     half_t;
  ingest_position: position_t;
  page_filled:     array [row_t] of boolean;
  egress_half:     half_t;
  egress_group:    0..1;
  egress_line:     0..1;
  egress_reserved: boolean;
  next_tile:       tile_t;

  -- input register, slots and the vectors registered from them
  incoming:    request_t;
  conflict:    boolean;
  free_slot:   choice_t;
  generation:  0..1;
  queue:       array [index_t] of request_t;
  data_vector: array [index_t] of boolean;
  row_vector:  array [index_t] of boolean;
  older:       array [index_t] of boolean;
  act_seen:    boolean;

  -- bus direction
  write_direction: boolean;
  turn_count:      turn_t;

  -- SDRAM and its timers
  banks:         array [bank_t] of bank_state_t;
  act_gap:       wait_t;
  write_gap:     wait_t;
  refresh_state: refresh_t;
  unread:        array [location_t] of boolean;
  stored:        array [location_t] of 0..1;

  -- PHY return and egress
  phy:          array [0..PHY_DEPTH-1] of beat_t;
  phy_count:    phy_count_t;
  tiles:        array [tile_t] of tile_record_t;
  stream_tile:  tile_t;
  stream_group: 0..1;
  stream_half:  half_t;


-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

function layout_of(h: half_t): 0..1;
begin
  return (h / 2) % 2;
end;

function page_of(h: half_t): row_t;
begin
  return h % 2;
end;

function bank_of(h: half_t; line: 0..1; word: 0..1): bank_t;
begin
  if layout_of(h) = 0 then return word; else return line; endif;
end;

function column_of(h: half_t; line: 0..1; word: 0..1): column_t;
begin
  if layout_of(h) = 0 then return line; else return word; endif;
end;

function location_of(bank: bank_t; row: row_t; column: column_t): location_t;
begin
  return bank * 4 + row * 2 + column;
end;


-- ----------------------------------------------------------------------------
-- Address generator conditions
-- ----------------------------------------------------------------------------

function group_freed(group: 0..1): boolean;
var distance: half_t;
begin
  distance := (ingest_half + 4 - egress_half) % 4;
  if distance <= 1 then return true; endif;
  if distance = 2 then return egress_group > group; endif;
  return false;
end;

function can_write(): boolean;
begin
  return !page_filled[page_of(ingest_half)] | group_freed(ingest_position / 2);
end;

function can_reserve(): boolean;
begin
  return !egress_reserved & ingest_half != egress_half & tiles[next_tile].state = FREE;
end;


-- ----------------------------------------------------------------------------
-- Queue state as seen by stage V
-- ----------------------------------------------------------------------------

-- The hit bits are corrected in the cycle after an ACT or PRECHARGE, so
-- they always follow the bank state at the start of the cycle.
function hit(i: index_t): boolean;
begin
  return queue[i].valid
         & banks[queue[i].bank].open
         & banks[queue[i].bank].row = queue[i].row;
end;

function bank_has_hit(b: bank_t): boolean;
begin
  for i: index_t do
    if hit(i) & queue[i].bank = b then return true; endif;
  endfor;
  return false;
end;

function hit_waiting(kind: kind_t): boolean;
begin
  for i: index_t do
    if hit(i) & queue[i].kind = kind then return true; endif;
  endfor;
  return false;
end;

function turn_due(): boolean;
begin
  if write_direction then
    return turn_count = READ_TURN;
  else
    return turn_count = WRITE_TURN;
  endif;
end;

function serve_write(): boolean;
begin
  if !hit_waiting(READ) then return true; endif;
  if !hit_waiting(WRITE) then return false; endif;
  return write_direction != turn_due();
end;

function data_candidate(i: index_t): boolean;
begin
  if !hit(i) | banks[queue[i].bank].wait > 1 then return false; endif;
  if queue[i].kind = WRITE then
    return serve_write() & write_gap <= 1;
  else
    return !serve_write();
  endif;
end;

function row_candidate(i: index_t): boolean;
var b: bank_t;
begin
  if !queue[i].valid | hit(i) then return false; endif;
  b := queue[i].bank;
  if banks[b].wait > 1 then return false; endif;
  if banks[b].open then
    return !bank_has_hit(b);
  else
    return act_gap <= 1;
  endif;
end;

function older_generation(i: index_t): boolean;
begin
  return queue[i].valid & queue[i].generation != generation;
end;

function any_older(): boolean;
begin
  for i: index_t do
    if older_generation(i) then return true; endif;
  endfor;
  return false;
end;

-- Stage P: data before row, the older generation first, then the lowest slot.
function pick_of(data: boolean; upper: boolean): choice_t;
begin
  for i: index_t do
    if older[i] = upper then
      if data & data_vector[i] then return i; endif;
      if !data & row_vector[i] then return i; endif;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

function pick_slot(): choice_t;
var choice: choice_t;
begin
  choice := pick_of(true, true);
  if choice = QUEUE_DEPTH then choice := pick_of(true, false); endif;
  if choice = QUEUE_DEPTH then choice := pick_of(false, true); endif;
  if choice = QUEUE_DEPTH then choice := pick_of(false, false); endif;
  return choice;
end;

function any_data_vector(): boolean;
begin
  for i: index_t do
    if data_vector[i] then return true; endif;
  endfor;
  return false;
end;

-- A request of the other kind to the same bank and row in the queue
function same_row(kind: kind_t; bank: bank_t; row: row_t): boolean;
begin
  for i: index_t do
    if queue[i].valid & queue[i].kind != kind
       & queue[i].bank = bank & queue[i].row = row then
      return true;
    endif;
  endfor;
  return false;
end;

function lowest_free(taken: choice_t; picked: choice_t): choice_t;
begin
  for i: index_t do
    if (!queue[i].valid | i = picked) & i != taken then return i; endif;
  endfor;
  return QUEUE_DEPTH;
end;

function enqueue_ready(): boolean;
begin
  return !incoming.valid | (!conflict & free_slot < QUEUE_DEPTH);
end;

function all_banks_idle(): boolean;
begin
  for b: bank_t do
    if banks[b].wait > 0 then return false; endif;
  endfor;
  return true;
end;


-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  ingest_half := 0;
  ingest_position := 0;
  for p: row_t do page_filled[p] := false; endfor;
  egress_half := 0;
  egress_group := 0;
  egress_line := 0;
  egress_reserved := false;
  next_tile := 0;

  undefine incoming;
  incoming.valid := false;
  conflict := false;
  free_slot := 0;
  generation := 0;
  for i: index_t do
    undefine queue[i];
    queue[i].valid := false;
    data_vector[i] := false;
    row_vector[i] := false;
    older[i] := false;
  endfor;
  act_seen := false;

  write_direction := false;
  turn_count := 0;

  for b: bank_t do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].wait := 0;
  endfor;
  act_gap := 0;
  write_gap := 0;
  refresh_state := REFRESH_IDLE;
  for l: location_t do
    unread[l] := false;
    undefine stored[l];
  endfor;

  undefine phy;
  phy_count := 0;
  for t: tile_t do
    tiles[t].state := FREE;
    for s: slot_t do tiles[t].filled[s] := false; endfor;
    undefine tiles[t].version;
  endfor;
  stream_tile := 0;
  stream_group := 0;
  stream_half := 0;
end;


-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------

-- feed: 0 idle, 1 ingest write, 2 tile reservation, 3 egress read
-- due: a refresh starts (it may fall due in any cycle)
ruleset feed: 0..3; beat: boolean; stream: boolean; due: boolean do
  rule "cycle"
    (feed = 1 -> can_write())
    & (feed = 2 -> can_reserve())
    & (feed = 3 -> egress_reserved)
    & ((feed = 1 | feed = 3) -> enqueue_ready())
    & (beat -> phy_count > 0)
    & (stream -> tiles[stream_tile].state = FULL)
    & (due -> refresh_state = REFRESH_IDLE)
  ==>
  var pick:           choice_t;
      pick_data:      boolean;
      picked_bank:    bank_t;
      issue_act:      boolean;
      issue_read:     boolean;
      issue_write:    boolean;
      refresh_cmd:    boolean;
      refresh_next:   refresh_t;
      block:          boolean;
      moving:         boolean;
      taken:          choice_t;
      accept:         boolean;
      request:        request_t;
      check:          request_t;
      next_conflict:  boolean;
      next_data:      array [index_t] of boolean;
      next_row:       array [index_t] of boolean;
      next_older:     array [index_t] of boolean;
      flip:           boolean;
      other_waiting:  boolean;
      set_wait:       array [bank_t] of boolean;
      set_act:        boolean;
      set_write:      boolean;
      bank:           bank_t;
      location:       location_t;
      head:           beat_t;
  begin
    -- Stage P: pick from the vectors registered in the previous cycle
    pick := pick_slot();
    pick_data := any_data_vector();
    issue_act := false;
    issue_read := false;
    issue_write := false;
    undefine picked_bank;
    if pick < QUEUE_DEPTH & !queue[pick].valid then
      error "R3: an entry was picked again after it had issued";
    endif;
    if pick < QUEUE_DEPTH then
      picked_bank := queue[pick].bank;
      if !pick_data then
        issue_act := !banks[picked_bank].open;
      elsif queue[pick].kind = READ then
        issue_read := true;
      else
        issue_write := true;
      endif;
    endif;

    -- Refresh sequence, started in any cycle and then blocking stage V
    refresh_cmd := false;
    refresh_next := refresh_state;
    switch refresh_state
    case REFRESH_IDLE:
      if due then refresh_next := REFRESH_PRECHARGE; endif;
    case REFRESH_PRECHARGE:
      if forall b: bank_t do !banks[b].open | banks[b].wait = 0 end then
        refresh_cmd := true;
        refresh_next := REFRESH_REFRESH;
      endif;
    case REFRESH_REFRESH:
      if all_banks_idle() then
        refresh_cmd := true;
        refresh_next := REFRESH_IDLE;
      endif;
    endswitch;
    block := refresh_next != REFRESH_IDLE | refresh_cmd;
    if refresh_cmd & pick < QUEUE_DEPTH then
      error "two commands in one cycle";
    endif;

    -- Stage V: vectors from the state at the start of the cycle
    for i: index_t do
      next_data[i] := !block & data_candidate(i);
      next_row[i] := !block & row_candidate(i);
      if R3_MASK & pick < QUEUE_DEPTH then
        if queue[i].valid & queue[i].bank = picked_bank then
          next_data[i] := false;
          next_row[i] := false;
        endif;
      endif;
      if KIND_MASK & issue_read then next_data[i] := false; endif;
      if KIND_MASK & issue_act then next_row[i] := false; endif;
      next_older[i] := (next_data[i] | next_row[i]) & older_generation(i);
    endfor;
    flip := !any_older();

    -- Turn counter
    if write_direction then
      other_waiting := hit_waiting(READ);
    else
      other_waiting := hit_waiting(WRITE);
    endif;
    if !other_waiting | (issue_read & write_direction) | (issue_write & !write_direction) then
      turn_count := 0;
    elsif !turn_due() then
      turn_count := turn_count + 1;
    endif;
    if issue_write then write_direction := true; endif;
    if issue_read then write_direction := false; endif;

    -- Input register and the same-row check
    moving := incoming.valid & !conflict & free_slot < QUEUE_DEPTH;
    accept := feed = 1 | feed = 3;
    undefine request;
    request.valid := false;
    if feed = 1 then
      request.valid := true;
      request.kind := WRITE;
      request.bank := bank_of(ingest_half, ingest_position / 2, ingest_position % 2);
      request.row := page_of(ingest_half);
      request.column := column_of(ingest_half, ingest_position / 2, ingest_position % 2);
      request.version := layout_of(ingest_half);
    elsif feed = 3 then
      request.valid := true;
      request.kind := READ;
      request.bank := bank_of(egress_half, egress_line, egress_group);
      request.row := page_of(egress_half);
      request.column := column_of(egress_half, egress_line, egress_group);
      request.tile := next_tile;
      request.slot := egress_line;
    endif;

    if incoming.valid & !moving then
      check := incoming;
    else
      check := request;
    endif;
    next_conflict := false;
    if check.valid & SAME_ROW_ORDER then
      next_conflict := act_seen | same_row(check.kind, check.bank, check.row);
      if moving & incoming.kind != check.kind
         & incoming.bank = check.bank & incoming.row = check.row then
        next_conflict := true;
      endif;
    endif;

    -- Entry command on the SDRAM
    if pick < QUEUE_DEPTH then
      bank := picked_bank;
      if !pick_data then
        if issue_act then
          if banks[bank].wait > 0 then error "ACTIVE before t_rp or t_rfc"; endif;
          if act_gap > 0 then error "ACTIVE before t_rrd"; endif;
          banks[bank].open := true;
          banks[bank].row := queue[pick].row;
          banks[bank].wait := T_RCD - 1;
          act_gap := T_RRD - 1;
        else
          if banks[bank].wait > 0 then error "PRECHARGE before t_ras"; endif;
          banks[bank].open := false;
          undefine banks[bank].row;
          banks[bank].wait := T_RP - 1;
        endif;
      else
        if !banks[bank].open | banks[bank].row != queue[pick].row then
          error "READ or WRITE to a row that is not open";
        endif;
        if banks[bank].wait > 0 then error "READ or WRITE before t_rcd"; endif;
        location := location_of(bank, queue[pick].row, queue[pick].column);
        if issue_read then
          if !unread[location] then error "ownership: read of a location not written since its last read"; endif;
          if phy_count = PHY_DEPTH then error "PHY return queue overflow"; endif;
          phy[phy_count].tile := queue[pick].tile;
          phy[phy_count].slot := queue[pick].slot;
          phy[phy_count].version := stored[location];
          phy_count := phy_count + 1;
          unread[location] := false;
          undefine stored[location];
          write_gap := READ_WRITE - 1;
        else
          if write_gap > 0 then error "WRITE cuts a read burst"; endif;
          if unread[location] then error "ownership: rewrite before read"; endif;
          unread[location] := true;
          stored[location] := queue[pick].version;
        endif;
      endif;
    endif;

    -- Refresh commands
    if refresh_cmd then
      for b: bank_t do
        if refresh_state = REFRESH_PRECHARGE then
          banks[b].open := false;
          undefine banks[b].row;
          banks[b].wait := T_RP - 1;
        else
          if banks[b].open then error "REFRESH with a bank open"; endif;
          banks[b].wait := T_RFC - 1;
        endif;
      endfor;
    endif;
    refresh_state := refresh_next;

    -- Timers
    for b: bank_t do set_wait[b] := false; endfor;
    if pick < QUEUE_DEPTH & !pick_data then set_wait[picked_bank] := true; endif;
    if refresh_cmd then
      for b: bank_t do set_wait[b] := true; endfor;
    endif;
    set_act := issue_act;
    set_write := issue_read;
    for b: bank_t do
      if !set_wait[b] & banks[b].wait > 0 then banks[b].wait := banks[b].wait - 1; endif;
    endfor;
    if !set_act & act_gap > 0 then act_gap := act_gap - 1; endif;
    if !set_write & write_gap > 0 then write_gap := write_gap - 1; endif;

    -- Slots: the pick leaves, the input register moves into the free slot
    taken := QUEUE_DEPTH;
    if moving then taken := free_slot; endif;
    if pick_data & pick < QUEUE_DEPTH then
      free_slot := lowest_free(taken, pick);
      undefine queue[pick];
      queue[pick].valid := false;
    else
      free_slot := lowest_free(taken, QUEUE_DEPTH);
    endif;
    if moving then
      queue[taken] := incoming;
      queue[taken].generation := generation;
    endif;
    if flip then generation := 1 - generation; endif;

    if accept then
      incoming := request;
    elsif moving then
      undefine incoming;
      incoming.valid := false;
    endif;
    if incoming.valid then
      conflict := next_conflict;
    else
      conflict := false;
    endif;
    act_seen := issue_act;

    data_vector := next_data;
    row_vector := next_row;
    older := next_older;

    -- Address generator
    if feed = 1 then
      if ingest_position = 3 then
        page_filled[page_of(ingest_half)] := true;
        ingest_half := (ingest_half + 1) % 4;
        ingest_position := 0;
      else
        ingest_position := ingest_position + 1;
      endif;
    elsif feed = 2 then
      tiles[next_tile].state := RESERVED;
      tiles[next_tile].version := layout_of(egress_half);
      egress_reserved := true;
    elsif feed = 3 then
      if egress_line = 1 then
        egress_line := 0;
        egress_reserved := false;
        next_tile := 1 - next_tile;
        if egress_group = 1 then
          egress_group := 0;
          egress_half := (egress_half + 1) % 4;
        else
          egress_group := 1;
        endif;
      else
        egress_line := 1;
      endif;
    endif;

    -- Read beat from the PHY, oldest first
    if beat then
      head := phy[0];
      for j := 0 to PHY_DEPTH - 2 do
        phy[j] := phy[j + 1];
      endfor;
      undefine phy[PHY_DEPTH - 1];
      phy_count := phy_count - 1;
      if tiles[head.tile].state != RESERVED then error "beat for a tile that is not reserved"; endif;
      if tiles[head.tile].filled[head.slot] then error "second beat for one buffer word"; endif;
      if head.version != tiles[head.tile].version then error "data: read returned the wrong half aperture"; endif;
      tiles[head.tile].filled[head.slot] := true;
      if tiles[head.tile].filled[0] & tiles[head.tile].filled[1] then
        tiles[head.tile].state := FULL;
      endif;
    endif;

    -- Egress stream
    if stream then
      tiles[stream_tile].state := FREE;
      for s: slot_t do tiles[stream_tile].filled[s] := false; endfor;
      undefine tiles[stream_tile].version;
      stream_tile := 1 - stream_tile;
      if stream_group = 1 then
        stream_group := 0;
        stream_half := (stream_half + 1) % 4;
      else
        stream_group := 1;
      endif;
    endif;
  end;
end;


-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A settled queue always has an entry that can move: no refresh under way,
-- every timer run out, and stage V would register a candidate.
invariant "deadlock: a settled queue with nothing to pick"
  ((exists i: index_t do queue[i].valid end)
   & refresh_state = REFRESH_IDLE
   & act_gap = 0 & write_gap = 0
   & (forall b: bank_t do banks[b].wait = 0 end))
  -> (exists i: index_t do data_candidate(i) | row_candidate(i) end);
