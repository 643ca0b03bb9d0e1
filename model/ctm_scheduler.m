-- ============================================================================
-- ctm_scheduler.m    Scheduler pipeline of the corner turn, cycle by cycle
-- ============================================================================

-- One rule firing is one sys_clk cycle. The row-hit, bank-ready and order
-- vectors are registered in one cycle from the state at its start and used
-- by the pick in the next. The geometry is that of the message model: two lines
-- of two words per page, a word group of one word, layout R in bank w and
-- column l, layout A in bank l and column w, and the page as the row.
--
-- Timing in cycles: t_rcd = t_ras = t_rp = t_rrd = t_rfc = 2, a burst of one
-- beat, CL = 2, so a WRITE follows a READ by at least 4 (CL, the beat, one
-- idle cycle).

const
  QUEUE_DEPTH:       2;
  PHY_DEPTH:         4;
  R3_MASK:           true;
  SAME_ROW_ORDER:    true;
  GLOBAL_REGISTERED: false;
  SYSTEM_LIVENESS:   false;

  T_RCD:       2;
  T_RP:        2;
  T_RRD:       2;
  T_RFC:       2;
  READ_WRITE:  4;

type
  bank_t:     0..1;
  row_t:      0..1;
  column_t:   0..1;
  half_t:     0..3;
  position_t: 0..3;
  tile_t:     0..1;
  slot_t:     0..1;
  index_t:    0..QUEUE_DEPTH-1;
  choice_t:   0..QUEUE_DEPTH;
  count_t:    0..QUEUE_DEPTH;
  phy_count_t: 0..PHY_DEPTH;
  location_t: 0..7;
  wait_t:     0..3;

  kind_t:       enum { READ, WRITE };
  action_t:     enum { ACTIVATE, PRECHARGE, ACCESS };
  refresh_t:    enum { REFRESH_IDLE, REFRESH_PENDING, REFRESH_WAIT };
  tile_state_t: enum { FREE, RESERVED, FULL };

  entry_t: record
    valid:   boolean;
    kind:    kind_t;
    bank:    bank_t;
    row:     row_t;
    column:  column_t;
    age:     index_t;
    version: 0..1;
    tile:    tile_t;
    slot:    slot_t;
  end;

  vector_t: record
    valid:  boolean;
    action: action_t;
    ready:  boolean;
    held:   boolean;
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

  -- queue slots and the vectors registered from them
  queue:       array [index_t] of entry_t;
  queue_count: count_t;
  vectors:     array [index_t] of vector_t;
  act_ok:      boolean;
  write_ok:    boolean;
  last_valid:  boolean;
  last_slot:   index_t;
  last_bank:   bank_t;

  -- SDRAM and its timers
  banks:         array [bank_t] of bank_state_t;
  act_gap:       wait_t;
  write_gap:     wait_t;
  refresh_state: refresh_t;
  refresh_wait:  wait_t;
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
  return queue_count < QUEUE_DEPTH
         & (!page_filled[page_of(ingest_half)] | group_freed(ingest_position / 2));
end;

function can_reserve(): boolean;
begin
  return !egress_reserved & ingest_half != egress_half & tiles[next_tile].state = FREE;
end;

function can_read(): boolean;
begin
  return egress_reserved & queue_count < QUEUE_DEPTH;
end;


-- ----------------------------------------------------------------------------
-- Vectors and pick
-- ----------------------------------------------------------------------------

function older_opposite(i: index_t): boolean;
begin
  for j: index_t do
    if j != i & queue[j].valid
       & queue[j].age < queue[i].age
       & queue[j].kind != queue[i].kind
       & queue[j].bank = queue[i].bank
       & queue[j].row = queue[i].row then
      return true;
    endif;
  endfor;
  return false;
end;

function vector_of(i: index_t): vector_t;
var vector: vector_t;
    bank: bank_t;
begin
  if !queue[i].valid then
    vector.valid := false;
    undefine vector.action;
    undefine vector.ready;
    undefine vector.held;
    return vector;
  endif;
  bank := queue[i].bank;
  vector.valid := true;
  if !banks[bank].open then
    vector.action := ACTIVATE;
  elsif banks[bank].row != queue[i].row then
    vector.action := PRECHARGE;
  else
    vector.action := ACCESS;
  endif;
  vector.ready := banks[bank].wait <= 1;
  vector.held := SAME_ROW_ORDER & vector.action = ACCESS & older_opposite(i);
  return vector;
end;

-- Global conditions: one counter each, read in the pick cycle unless
-- GLOBAL_REGISTERED puts them beside the vectors.
function activate_allowed(): boolean;
begin
  if GLOBAL_REGISTERED then return act_ok; else return act_gap = 0; endif;
end;

function write_allowed(): boolean;
begin
  if GLOBAL_REGISTERED then return write_ok; else return write_gap = 0; endif;
end;

function eligible(i: index_t): boolean;
begin
  if refresh_state != REFRESH_IDLE then return false; endif;
  if !vectors[i].valid then return false; endif;
  if !vectors[i].ready | vectors[i].held then return false; endif;
  if R3_MASK & last_valid then
    if i = last_slot then return false; endif;
    if queue[i].valid & queue[i].bank = last_bank then return false; endif;
  endif;
  if !queue[i].valid then return true; endif;
  if vectors[i].action = ACTIVATE & !activate_allowed() then return false; endif;
  if vectors[i].action = ACCESS & queue[i].kind = WRITE & !write_allowed() then return false; endif;
  return true;
end;

function any_eligible(): boolean;
begin
  for i: index_t do
    if eligible(i) then return true; endif;
  endfor;
  return false;
end;

function vectors_current(): boolean;
var vector: vector_t;
begin
  for i: index_t do
    vector := vector_of(i);
    if vector.valid != vectors[i].valid then return false; endif;
    if vector.valid then
      if vector.action != vectors[i].action
         | vector.ready != vectors[i].ready
         | vector.held != vectors[i].held then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function free_slot(): index_t;
begin
  for i: index_t do
    if !queue[i].valid then return i; endif;
  endfor;
  error "no free slot";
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

  for i: index_t do
    undefine queue[i];
    queue[i].valid := false;
    undefine vectors[i];
    vectors[i].valid := false;
  endfor;
  queue_count := 0;
  if GLOBAL_REGISTERED then
    act_ok := true;
    write_ok := true;
  else
    undefine act_ok;
    undefine write_ok;
  endif;
  last_valid := false;
  undefine last_slot;
  undefine last_bank;

  for b: bank_t do
    banks[b].open := false;
    undefine banks[b].row;
    banks[b].wait := 0;
  endfor;
  act_gap := 0;
  write_gap := 0;
  refresh_state := REFRESH_IDLE;
  refresh_wait := 0;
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

-- pick: a queue slot, or QUEUE_DEPTH for none (only when nothing can move)
-- feed: 0 idle, 1 ingest write, 2 tile reservation, 3 egress read
ruleset pick: choice_t; feed: 0..3; beat: boolean; stream: boolean; due: boolean do
  rule "cycle"
    (pick < QUEUE_DEPTH -> eligible(pick))
    & (pick = QUEUE_DEPTH -> !any_eligible())
    & (feed = 1 -> can_write())
    & (feed = 2 -> can_reserve())
    & (feed = 3 -> can_read())
    & (beat -> phy_count > 0)
    & (stream -> tiles[stream_tile].state = FULL)
    & (due -> refresh_state = REFRESH_IDLE)
  ==>
  var next_vectors: array [index_t] of vector_t;
      next_act_ok:    boolean;
      next_write_ok:  boolean;
      set_wait:       array [bank_t] of boolean;
      set_act:        boolean;
      set_write:      boolean;
      set_refresh:    boolean;
      issued:         boolean;
      issued_bank:    bank_t;
      bank:           bank_t;
      location:       location_t;
      slot:           index_t;
      removed_age:    index_t;
      all_closed:     boolean;
      done:           boolean;
      head:           beat_t;
      start_slot:     index_t;
  begin
    if queue_count < QUEUE_DEPTH then
      start_slot := free_slot();
    else
      undefine start_slot;
    endif;

    -- Vectors from the state at the start of the cycle
    for i: index_t do
      next_vectors[i] := vector_of(i);
    endfor;
    next_act_ok := act_gap <= 1;
    next_write_ok := write_gap <= 1;

    for b: bank_t do set_wait[b] := false; endfor;
    set_act := false;
    set_write := false;
    set_refresh := false;
    issued := false;
    undefine issued_bank;

    -- Entry command
    if pick < QUEUE_DEPTH then
      if !queue[pick].valid then
        error "R3: an entry was picked again after it had issued";
      endif;
      bank := queue[pick].bank;
      issued := true;
      issued_bank := bank;

      switch vectors[pick].action
      case ACTIVATE:
        if banks[bank].open then error "ACTIVE to a bank that is open"; endif;
        if banks[bank].wait > 0 then error "ACTIVE before t_rp"; endif;
        if act_gap > 0 then error "ACTIVE before t_rrd"; endif;
        banks[bank].open := true;
        banks[bank].row := queue[pick].row;
        banks[bank].wait := T_RCD - 1;
        set_wait[bank] := true;
        act_gap := T_RRD - 1;
        set_act := true;

      case PRECHARGE:
        if !banks[bank].open then error "PRECHARGE to an idle bank"; endif;
        if banks[bank].wait > 0 then error "PRECHARGE before t_ras or t_wr"; endif;
        banks[bank].open := false;
        undefine banks[bank].row;
        banks[bank].wait := T_RP - 1;
        set_wait[bank] := true;

      case ACCESS:
        if !banks[bank].open | banks[bank].row != queue[pick].row then
          error "READ or WRITE to a row that is not open";
        endif;
        if banks[bank].wait > 0 then error "READ or WRITE before t_rcd"; endif;
        if older_opposite(pick) then
          error "order: an access passed an older one of the other kind to its bank and row";
        endif;
        location := location_of(bank, queue[pick].row, queue[pick].column);
        if queue[pick].kind = READ then
          if !unread[location] then error "ownership: read of a location not written since its last read"; endif;
          if phy_count = PHY_DEPTH then error "PHY return queue overflow"; endif;
          phy[phy_count].tile := queue[pick].tile;
          phy[phy_count].slot := queue[pick].slot;
          phy[phy_count].version := stored[location];
          phy_count := phy_count + 1;
          unread[location] := false;
          undefine stored[location];
          write_gap := READ_WRITE - 1;
          set_write := true;
        else
          if write_gap > 0 then error "WRITE cuts a read burst"; endif;
          if unread[location] then error "ownership: rewrite before read"; endif;
          unread[location] := true;
          stored[location] := queue[pick].version;
        endif;

        removed_age := queue[pick].age;
        undefine queue[pick];
        queue[pick].valid := false;
        queue_count := queue_count - 1;
        for i: index_t do
          if queue[i].valid & queue[i].age > removed_age then
            queue[i].age := queue[i].age - 1;
          endif;
        endfor;
      endswitch;

    -- Refresh commands, from the state of this cycle
    elsif refresh_state = REFRESH_PENDING then
      done := false;
      for b: bank_t do
        if !done & banks[b].open & banks[b].wait = 0 then
          banks[b].open := false;
          undefine banks[b].row;
          banks[b].wait := T_RP - 1;
          set_wait[b] := true;
          done := true;
        endif;
      endfor;
      all_closed := true;
      for b: bank_t do
        if banks[b].open | banks[b].wait > 0 then all_closed := false; endif;
      endfor;
      if !done & all_closed then
        refresh_state := REFRESH_WAIT;
        refresh_wait := T_RFC - 1;
        set_refresh := true;
      endif;
    endif;

    -- Timers
    for b: bank_t do
      if !set_wait[b] & banks[b].wait > 0 then banks[b].wait := banks[b].wait - 1; endif;
    endfor;
    if !set_act & act_gap > 0 then act_gap := act_gap - 1; endif;
    if !set_write & write_gap > 0 then write_gap := write_gap - 1; endif;
    if refresh_state = REFRESH_WAIT & !set_refresh then
      refresh_wait := refresh_wait - 1;
      if refresh_wait = 0 then refresh_state := REFRESH_IDLE; endif;
    endif;
    if due then refresh_state := REFRESH_PENDING; endif;

    -- Address generator, into a slot free at the start of the cycle
    if feed = 1 | feed = 3 then
      slot := start_slot;
      queue[slot].valid := true;
      queue[slot].age := queue_count;
      queue_count := queue_count + 1;
      if feed = 1 then
        queue[slot].kind := WRITE;
        queue[slot].bank := bank_of(ingest_half, ingest_position / 2, ingest_position % 2);
        queue[slot].row := page_of(ingest_half);
        queue[slot].column := column_of(ingest_half, ingest_position / 2, ingest_position % 2);
        queue[slot].version := layout_of(ingest_half);
        if ingest_position = 3 then
          page_filled[page_of(ingest_half)] := true;
          ingest_half := (ingest_half + 1) % 4;
          ingest_position := 0;
        else
          ingest_position := ingest_position + 1;
        endif;
      else
        queue[slot].kind := READ;
        queue[slot].bank := bank_of(egress_half, egress_line, egress_group);
        queue[slot].row := page_of(egress_half);
        queue[slot].column := column_of(egress_half, egress_line, egress_group);
        queue[slot].tile := next_tile;
        queue[slot].slot := egress_line;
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
    elsif feed = 2 then
      tiles[next_tile].state := RESERVED;
      tiles[next_tile].version := layout_of(egress_half);
      egress_reserved := true;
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

    -- Registers of the pipeline
    vectors := next_vectors;
    if GLOBAL_REGISTERED then
      act_ok := next_act_ok;
      write_ok := next_write_ok;
    endif;
    last_valid := issued;
    if issued then
      last_slot := pick;
      last_bank := issued_bank;
    else
      undefine last_slot;
      undefine last_bank;
    endif;
  end;
end;


-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A settled queue always has an entry that can move: no refresh under
-- way, every timer run out, the vectors current and no pick to mask.
invariant "deadlock: a settled queue with nothing to pick"
  (queue_count > 0
   & refresh_state = REFRESH_IDLE
   & !last_valid
   & act_gap = 0 & write_gap = 0
   & (forall b: bank_t do banks[b].wait = 0 end)
   & vectors_current())
  -> any_eligible();

-- Every state can reach both halves of the tile cycle, so the egress can
-- always stream another tile. This takes about five minutes and is left
-- out of the regular run.
liveness "the egress can stream an even tile"
  !SYSTEM_LIVENESS | stream_group = 0;

liveness "the egress can stream an odd tile"
  !SYSTEM_LIVENESS | stream_group = 1;
