-- ============================================================================
-- ctm_messages.m    Queue, bank and refresh messages of the corner turn
-- ============================================================================

-- The page is cut down to two lines of two words and a word group to one
-- word, so a line rewrites exactly one group. Layout R puts word (l, w) in
-- bank w, column l; layout A in bank l, column w. The row is the page. The
-- address generator's output register and the queue's input register are
-- one register here, since both pass requests on in order.

const
  QUEUE_DEPTH:    2;
  PHY_DEPTH:      4;
  SAME_ROW_ORDER: true;

type
  bank_t:    0..1;
  row_t:     0..1;
  column_t:  0..1;
  half_t:    0..3;
  position_t: 0..3;
  tile_t:    0..1;
  slot_t:    0..1;
  count_t:   0..QUEUE_DEPTH;
  phy_count_t: 0..PHY_DEPTH;
  location_t: 0..7;

  kind_t:    enum { READ, WRITE };
  command_t: enum { NONE, ACTIVE, READ_CMD, WRITE_CMD, PRECHARGE, PRECHARGE_ALL, REFRESH };
  tile_state_t: enum { FREE, RESERVED, FULL };

  entry_t: record
    kind:    kind_t;
    bank:    bank_t;
    row:     row_t;
    column:  column_t;
    version: 0..1;
    tile:    tile_t;
    slot:    slot_t;
  end;

  message_t: record
    command: command_t;
    bank:    bank_t;
    row:     row_t;
    column:  column_t;
    version: 0..1;
    tile:    tile_t;
    slot:    slot_t;
  end;

  beat_t: record
    tile:    tile_t;
    slot:    slot_t;
    version: 0..1;
  end;

  bank_state_t: record
    open: boolean;
    row:  row_t;
  end;

  tile_record_t: record
    state:   tile_state_t;
    filled:  array [slot_t] of boolean;
    version: 0..1;
  end;

var
  -- address generator, ingest side
  ingest_half:     half_t;
  ingest_position: position_t;
  page_filled:     array [row_t] of boolean;

  -- address generator, egress side
  egress_half:     half_t;
  egress_group:    0..1;
  egress_line:     0..1;
  egress_reserved: boolean;
  next_tile:       tile_t;

  -- input register and queue, oldest first
  incoming:       entry_t;
  incoming_valid: boolean;
  queue:          array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count:    count_t;

  -- scheduler's bank table and refresh
  table:           array [bank_t] of bank_state_t;
  refresh_pending: boolean;

  -- command bus and SDRAM
  bus:        message_t;
  device:     array [bank_t] of bank_state_t;
  unread:     array [location_t] of boolean;
  stored:     array [location_t] of 0..1;

  -- PHY read return, in issue order
  phy:        array [0..PHY_DEPTH-1] of beat_t;
  phy_count:  phy_count_t;

  -- egress buffer and stream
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
-- Queue
-- ----------------------------------------------------------------------------

procedure push(kind: kind_t; h: half_t; line: 0..1; word: 0..1; tile: tile_t);
begin
  incoming.kind    := kind;
  incoming.bank    := bank_of(h, line, word);
  incoming.row     := page_of(h);
  incoming.column  := column_of(h, line, word);
  if kind = WRITE then
    incoming.version := layout_of(h);
    undefine incoming.tile;
    undefine incoming.slot;
  else
    undefine incoming.version;
    incoming.tile    := tile;
    incoming.slot    := line;
  endif;
  incoming_valid := true;
end;

procedure remove(index: 0..QUEUE_DEPTH-1);
begin
  for j := 0 to QUEUE_DEPTH - 2 do
    if j >= index then queue[j] := queue[j + 1]; endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- The input register is held while the queue has an entry of the other
-- kind to its bank and row, so that such a pair never shares the queue.
function same_row_conflict(): boolean;
begin
  if !SAME_ROW_ORDER then return false; endif;
  for j := 0 to QUEUE_DEPTH - 1 do
    if j < queue_count
       & queue[j].kind != incoming.kind
       & queue[j].bank = incoming.bank
       & queue[j].row = incoming.row then
      return true;
    endif;
  endfor;
  return false;
end;

-- A queued entry hits the open row of bank b.
function row_hit_waiting(b: bank_t): boolean;
begin
  for j := 0 to QUEUE_DEPTH - 1 do
    if j < queue_count & queue[j].bank = b
       & table[b].open & queue[j].row = table[b].row then
      return true;
    endif;
  endfor;
  return false;
end;

-- Reads of word group g of half aperture ingest_half - 2 have all been
-- enqueued. The egress is then on h-2 past that group, on h-1, or waiting
-- for h itself to be written (distance 0).
function group_freed(group: 0..1): boolean;
var distance: half_t;
begin
  distance := (ingest_half + 4 - egress_half) % 4;
  if distance <= 1 then return true; endif;
  if distance = 2 then return egress_group > group; endif;
  return false;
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
  incoming_valid := false;
  undefine queue;
  queue_count := 0;

  for b: bank_t do
    table[b].open := false;
    undefine table[b].row;
    device[b].open := false;
    undefine device[b].row;
  endfor;
  refresh_pending := false;

  bus.command := NONE;
  undefine bus.bank;
  undefine bus.row;
  undefine bus.column;
  undefine bus.version;
  undefine bus.tile;
  undefine bus.slot;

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
-- Address generator
-- ----------------------------------------------------------------------------

rule "ingest write"
  !incoming_valid
  & (!page_filled[page_of(ingest_half)] | group_freed(ingest_position / 2))
==>
begin
  push(WRITE, ingest_half, ingest_position / 2, ingest_position % 2, 0);
  if ingest_position = 3 then
    page_filled[page_of(ingest_half)] := true;
    ingest_half := (ingest_half + 1) % 4;
    ingest_position := 0;
  else
    ingest_position := ingest_position + 1;
  endif;
end;

-- A tile is reserved before any read of its group is queued.
rule "egress reserve"
  !egress_reserved
  & ingest_half != egress_half
  & tiles[next_tile].state = FREE
==>
begin
  tiles[next_tile].state := RESERVED;
  tiles[next_tile].version := layout_of(egress_half);
  egress_reserved := true;
end;

rule "egress read"
  egress_reserved & !incoming_valid
==>
begin
  push(READ, egress_half, egress_line, egress_group, next_tile);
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
end;


rule "enqueue"
  incoming_valid & queue_count < QUEUE_DEPTH & !same_row_conflict()
==>
begin
  queue[queue_count] := incoming;
  queue_count := queue_count + 1;
  undefine incoming;
  incoming_valid := false;
end;


-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

-- The pick may take any entry that can move, which covers every priority
-- among them. An entry needs ACTIVE, PRECHARGE or its own READ or WRITE.
-- An open row is closed only when no queued entry hits it, and nothing is
-- picked while a refresh is pending.
function can_move(i: 0..QUEUE_DEPTH-1): boolean;
var bank: bank_t;
begin
  if i >= queue_count | refresh_pending then return false; endif;
  bank := queue[i].bank;
  if !table[bank].open then return true; endif;
  if table[bank].row != queue[i].row then return !row_hit_waiting(bank); endif;
  return true;
end;

ruleset i: 0..QUEUE_DEPTH-1 do
  rule "pick"
    bus.command = NONE & can_move(i)
  ==>
  var bank: bank_t;
  begin
    bank := queue[i].bank;
    if !table[bank].open then
      bus.command := ACTIVE;
      bus.bank := bank;
      bus.row := queue[i].row;
      table[bank].open := true;
      table[bank].row := queue[i].row;
    elsif table[bank].row != queue[i].row then
      bus.command := PRECHARGE;
      bus.bank := bank;
      table[bank].open := false;
      undefine table[bank].row;
    else
      for j := 0 to QUEUE_DEPTH - 1 do
        if j < i
           & queue[j].kind != queue[i].kind
           & queue[j].bank = bank
           & queue[j].row = queue[i].row then
          error "order: an access passed an older one of the other kind to its bank and row";
        endif;
      endfor;
      if queue[i].kind = READ then
        bus.command := READ_CMD;
        bus.tile := queue[i].tile;
        bus.slot := queue[i].slot;
      else
        bus.command := WRITE_CMD;
        bus.version := queue[i].version;
      endif;
      bus.bank := bank;
      bus.row := queue[i].row;
      bus.column := queue[i].column;
      remove(i);
    endif;
  end;
end;

rule "refresh due"
  !refresh_pending
==>
begin
  refresh_pending := true;
end;

rule "refresh precharge all"
  refresh_pending & bus.command = NONE & (table[0].open | table[1].open)
==>
begin
  bus.command := PRECHARGE_ALL;
  for b: bank_t do
    table[b].open := false;
    undefine table[b].row;
  endfor;
end;

rule "refresh"
  refresh_pending & bus.command = NONE & !table[0].open & !table[1].open
==>
begin
  bus.command := REFRESH;
  refresh_pending := false;
end;


-- ----------------------------------------------------------------------------
-- SDRAM
-- ----------------------------------------------------------------------------

rule "sdram"
  bus.command != NONE
==>
var location: location_t;
begin
  switch bus.command
  case ACTIVE:
    if device[bus.bank].open then error "ACTIVE to an open bank"; endif;
    device[bus.bank].open := true;
    device[bus.bank].row := bus.row;
  case PRECHARGE:
    if !device[bus.bank].open then error "PRECHARGE to an idle bank"; endif;
    device[bus.bank].open := false;
    undefine device[bus.bank].row;
  case PRECHARGE_ALL:
    for b: bank_t do
      device[b].open := false;
      undefine device[b].row;
    endfor;
  case REFRESH:
    for b: bank_t do
      if device[b].open then error "REFRESH with a bank open"; endif;
    endfor;
  case READ_CMD:
    if !device[bus.bank].open | device[bus.bank].row != bus.row then
      error "READ to a row that is not open";
    endif;
    location := location_of(bus.bank, bus.row, bus.column);
    if !unread[location] then error "ownership: read of a location not written since its last read"; endif;
    if phy_count = PHY_DEPTH then error "PHY return queue overflow"; endif;
    phy[phy_count].tile := bus.tile;
    phy[phy_count].slot := bus.slot;
    phy[phy_count].version := stored[location];
    phy_count := phy_count + 1;
    unread[location] := false;
    undefine stored[location];
  case WRITE_CMD:
    if !device[bus.bank].open | device[bus.bank].row != bus.row then
      error "WRITE to a row that is not open";
    endif;
    location := location_of(bus.bank, bus.row, bus.column);
    if unread[location] then error "ownership: rewrite before read"; endif;
    unread[location] := true;
    stored[location] := bus.version;
  endswitch;

  bus.command := NONE;
  undefine bus.bank;
  undefine bus.row;
  undefine bus.column;
  undefine bus.version;
  undefine bus.tile;
  undefine bus.slot;
end;


-- ----------------------------------------------------------------------------
-- Read path and egress
-- ----------------------------------------------------------------------------

rule "read beat"
  phy_count > 0
==>
var beat: beat_t;
begin
  beat := phy[0];
  for j := 0 to PHY_DEPTH - 2 do
    phy[j] := phy[j + 1];
  endfor;
  undefine phy[PHY_DEPTH - 1];
  phy_count := phy_count - 1;

  if tiles[beat.tile].state != RESERVED then error "beat for a tile that is not reserved"; endif;
  if tiles[beat.tile].filled[beat.slot] then error "second beat for one buffer word"; endif;
  if beat.version != tiles[beat.tile].version then error "data: read returned the wrong half aperture"; endif;
  tiles[beat.tile].filled[beat.slot] := true;
  if tiles[beat.tile].filled[0] & tiles[beat.tile].filled[1] then
    tiles[beat.tile].state := FULL;
  endif;
end;

rule "stream tile"
  tiles[stream_tile].state = FULL
==>
begin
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
end;


-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "the egress keeps completing half apertures"
  stream_half = 0 & stream_group = 0;

liveness "refresh is always issued again"
  !refresh_pending;
