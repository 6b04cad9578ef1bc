-- SWITCHES
const
  FIX_TOP_SLOT_RESERVE : true;  -- top pointers reserve a waiter slot, replays have their own input
  FIX_CHUNK_RECHECK    : true;  -- a chunk allocation rechecks the CAM, same-cycle install included
  FIX_LINE_TURN        : true;  -- a bank miss refused for entries takes a turn from chunk reads
  FIX_LANE_SPARE_SLOT  : true;  -- a top pointer enters only while it leaves a waiter slot spare

-- SIZES
  LOOKUPS       : 4;
  WAITER_SLOTS  : 3;
  ENTRIES       : 2;
  CHUNK_RESERVE : 1;            -- a line read needs more free entries than this
  CHUNK_SLOTS   : 2;
  LINES         : 2;
  CHUNKS        : 2;

type
  lookup_id   : scalarset(LOOKUPS);
  waiter_slot : scalarset(WAITER_SLOTS);
  entry_id    : scalarset(ENTRIES);
  line_id     : scalarset(LINES);
  chunk_id    : scalarset(CHUNKS);
  chunk_slot  : 0..CHUNK_SLOTS-1;
  list_index  : 0..LOOKUPS-1;
  list_count  : 0..LOOKUPS;

  -- The line entry a lookup selects points to its chunk.
  lookup_t : record
    busy     : boolean;
    line     : line_id;
    chunk    : chunk_id;
    old      : boolean;         -- accepted before the last invalidate
    has_slot : boolean;
    slot     : waiter_slot;
  end;

  owner_t : record
    valid : boolean;
    id    : lookup_id;
  end;

  list_t : record
    count : list_count;
    ids   : array[list_index] of lookup_id;
  end;

  entry_kind : enum { LINE_READ, CHUNK_READ };
  phase_t    : enum { ISSUED, READING, RETURNED };
  entry_t : record
    valid   : boolean;
    kind    : entry_kind;
    line    : line_id;
    chunk   : chunk_id;
    slot    : chunk_slot;
    stale   : boolean;
    phase   : phase_t;
    waiters : list_t;
  end;

  returned_t : record
    count : 0..ENTRIES;
    ids   : array[0..ENTRIES-1] of entry_id;
  end;

  stage_t : record
    valid  : boolean;
    id     : lookup_id;
    forced : boolean;           -- input stage: chunk slot given by the replay
    hit    : boolean;           -- match stage: CAM result
    slot   : chunk_slot;
  end;

  cam_t : record
    valid : boolean;
    key   : chunk_id;
  end;

  arrival_t : enum { NO_ARRIVAL, BANK_MISS, TOP_POINTER };

var
  lookups     : array[lookup_id] of lookup_t;
  owners      : array[waiter_slot] of owner_t;
  bank_queue  : owner_t;
  lane_queue  : owner_t;
  input_stage : stage_t;
  match_stage : stage_t;
  read_stage  : stage_t;
  miss_stage  : owner_t;
  entries     : array[entry_id] of entry_t;
  returned    : returned_t;     -- entries whose data is back, in walk order
  parked      : list_t;
  retry       : list_t;
  cam         : array[chunk_slot] of cam_t;
  store       : array[chunk_slot] of chunk_id;
  victim      : chunk_slot;
  lane_turn   : boolean;        -- shared input without the reserve
  line_turn   : boolean;        -- chunk misses park instead of allocating
  chunk_served : boolean;       -- a chunk read allocated since the bank last took a miss
  passed      : 0..2;           -- chunk reads allocated while the bank miss waited for entries

-- LISTS

procedure Append(var l : list_t; id : lookup_id);
begin
  assert l.count < LOOKUPS "list overflow";
  l.ids[l.count] := id;
  l.count := l.count + 1;
end;

function Head(l : list_t) : lookup_id;
begin
  return l.ids[0];
end;

procedure PopHead(var l : list_t);
begin
  for n : list_index do
    if n + 1 < l.count then l.ids[n] := l.ids[n + 1]; end;
  end;
  undefine l.ids[l.count - 1];
  l.count := l.count - 1;
end;

-- SLOTS AND ENTRIES

function FreeWaiterSlot() : boolean;
begin
  return exists s : waiter_slot do !owners[s].valid end;
end;

function FreeWaiterSlots() : 0..WAITER_SLOTS;
var n : 0..WAITER_SLOTS;
begin
  n := 0;
  for s : waiter_slot do
    if !owners[s].valid then n := n + 1; end;
  end;
  return n;
end;

procedure TakeWaiterSlot(id : lookup_id);
var done : boolean;
begin
  done := false;
  for s : waiter_slot do
    if !done & !owners[s].valid then
      owners[s].valid := true;
      owners[s].id := id;
      lookups[id].has_slot := true;
      lookups[id].slot := s;
      done := true;
    end;
  end;
  assert done "no free waiter slot";
end;

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_id do
    if !entries[e].valid then n := n + 1; end;
  end;
  return n;
end;

function SlotBusy(s : chunk_slot) : boolean;
begin
  return exists e : entry_id do
    entries[e].valid & entries[e].kind = CHUNK_READ & entries[e].slot = s
  end;
end;

-- First invalid slot, else round robin, among the slots no live entry owns.
function ChooseChunkSlot() : chunk_slot;
var s : chunk_slot;
begin
  for k : chunk_slot do
    if !SlotBusy(k) & !cam[k].valid then return k; end;
  end;
  s := victim;
  for k : chunk_slot do
    if !SlotBusy(s) then return s; end;
    s := (s + 1) % CHUNK_SLOTS;
  end;
  error "every chunk slot busy";
  return 0;
end;

function CamHas(c : chunk_id) : boolean;
begin
  return exists s : chunk_slot do cam[s].valid & cam[s].key = c end;
end;

-- A new-epoch miss never joins a stale entry; an old-epoch miss may.
function Joinable(e : entry_id; id : lookup_id; k : entry_kind) : boolean;
begin
  if !entries[e].valid | entries[e].kind != k then return false; end;
  if entries[e].stale & !lookups[id].old then return false; end;
  if k = LINE_READ then return entries[e].line = lookups[id].line; end;
  return entries[e].chunk = lookups[id].chunk;
end;

-- An old-epoch miss can match a stale and a live entry of one key; the live one wins.
function FindJoin(id : lookup_id; k : entry_kind; var found : entry_id) : boolean;
begin
  for e : entry_id do
    if Joinable(e, id, k) & !entries[e].stale then
      found := e;
      return true;
    end;
  end;
  for e : entry_id do
    if Joinable(e, id, k) then
      found := e;
      return true;
    end;
  end;
  return false;
end;

procedure Allocate(id : lookup_id; k : entry_kind);
var done : boolean;
    s : chunk_slot;
begin
  if k = CHUNK_READ then s := ChooseChunkSlot(); end;
  done := false;
  for e : entry_id do
    if !done & !entries[e].valid then
      undefine entries[e];
      entries[e].valid := true;
      entries[e].kind := k;
      entries[e].stale := lookups[id].old;
      entries[e].phase := ISSUED;
      entries[e].waiters.count := 0;
      Append(entries[e].waiters, id);
      if k = LINE_READ then
        entries[e].line := lookups[id].line;
      else
        entries[e].chunk := lookups[id].chunk;
        if cam[s].valid then victim := (s + 1) % CHUNK_SLOTS; end;
        entries[e].slot := s;
        cam[s].valid := false;
        undefine cam[s].key;
      end;
      done := true;
    end;
  end;
  assert done "no free merge entry";
end;

-- MERGE FILE

function CanTakeLineMiss(id : lookup_id) : boolean;
var e : entry_id;
begin
  if !FreeWaiterSlot() then return false; end;
  return FindJoin(id, LINE_READ, e) | FreeEntries() > CHUNK_RESERVE;
end;

-- The bank miss has a waiter slot but no entries.
function LineRefused() : boolean;
begin
  return bank_queue.valid & FreeWaiterSlot() & !CanTakeLineMiss(bank_queue.id);
end;

function ChunkHold() : boolean;
begin
  return FIX_LINE_TURN & line_turn;
end;

-- False only for a top pointer that has no waiter slot and finds none.
function TakeChunkMiss(id : lookup_id) : boolean;
var e : entry_id;
begin
  if !lookups[id].has_slot then
    if !FreeWaiterSlot() then return false; end;
    TakeWaiterSlot(id);
  end;

  if FindJoin(id, CHUNK_READ, e) then
    Append(entries[e].waiters, id);
  elsif FreeEntries() > 0 & FIX_CHUNK_RECHECK & CamHas(lookups[id].chunk) then
    cover "recheck sends a chunk miss back" true;
    Append(retry, id);
  elsif FreeEntries() > 0 & !ChunkHold() then
    if LineRefused() & passed < 2 then passed := passed + 1; end;
    Allocate(id, CHUNK_READ);
    chunk_served := true;
  else
    cover "chunk miss parked with a free entry" FreeEntries() > 0;
    Append(parked, id);
  end;
  return true;
end;

procedure TakeLineMiss(id : lookup_id);
var e : entry_id;
begin
  TakeWaiterSlot(id);
  if FindJoin(id, LINE_READ, e) then
    Append(entries[e].waiters, id);
  else
    Allocate(id, LINE_READ);
  end;
end;

-- One miss a cycle: the chunk miss register, then parked waiters, then the bank.
procedure Merge();
var id : lookup_id;
begin
  if miss_stage.valid then
    if TakeChunkMiss(miss_stage.id) then
      undefine miss_stage;
      miss_stage.valid := false;
      return;
    end;
  end;

  if parked.count > 0 & FreeEntries() > 0 & !ChunkHold() then
    id := Head(parked);
    PopHead(parked);
    if !TakeChunkMiss(id) then error "parked waiter without a slot"; end;
    return;
  end;

  if bank_queue.valid then
    if CanTakeLineMiss(bank_queue.id) then
      TakeLineMiss(bank_queue.id);
      undefine bank_queue;
      bank_queue.valid := false;
      line_turn := false;
      chunk_served := false;
      passed := 0;
    end;
  end;
end;

-- WALK

function WalkReady() : boolean;
begin
  return retry.count > 0 | returned.count > 0;
end;

-- One waiter a cycle into the replay input: retries first, then the oldest returned entry.
procedure Walk();
var e : entry_id;
begin
  undefine input_stage;
  input_stage.valid := true;
  if retry.count > 0 then
    input_stage.id := Head(retry);
    input_stage.forced := false;
    PopHead(retry);
    return;
  end;

  e := returned.ids[0];
  input_stage.id := Head(entries[e].waiters);
  PopHead(entries[e].waiters);
  if entries[e].kind = CHUNK_READ then
    input_stage.forced := true;
    input_stage.slot := entries[e].slot;
  else
    input_stage.forced := false;
  end;

  if entries[e].waiters.count = 0 then
    undefine entries[e];
    entries[e].valid := false;
    for n := 0 to ENTRIES - 2 do
      if n + 1 < returned.count then returned.ids[n] := returned.ids[n + 1]; end;
    end;
    undefine returned.ids[returned.count - 1];
    returned.count := returned.count - 1;
  end;
end;

procedure LaneEnters();
begin
  if FIX_TOP_SLOT_RESERVE then TakeWaiterSlot(lane_queue.id); end;
  undefine input_stage;
  input_stage.valid := true;
  input_stage.id := lane_queue.id;
  input_stage.forced := false;
  undefine lane_queue;
  lane_queue.valid := false;
end;

-- RESULT

procedure Answer(id : lookup_id);
begin
  assert lookups[id].busy "lookup answered twice";
  if lookups[id].has_slot then
    assert owners[lookups[id].slot].valid & owners[lookups[id].slot].id = id "waiter slot not owned";
    undefine owners[lookups[id].slot];
    owners[lookups[id].slot].valid := false;
  end;
  undefine lookups[id];
  lookups[id].busy := false;
end;

-- ONE CLOCK CYCLE

-- Stages are taken from the output back, so a register is read before it is loaded. The CAM
-- compare sees the CAM of the last edge, the allocation recheck also sees this cycle's install.
-- Unused arguments are undefined, so they are passed by reference.
procedure Cycle(answer : boolean; var answering : entry_id;
                arrival : arrival_t; var l : line_id; var c : chunk_id;
                invalidate : boolean);
var cam_start : array[chunk_slot] of cam_t;
    id : lookup_id;
    found : boolean;
    matches : 0..CHUNK_SLOTS;
    hit_slot : chunk_slot;
    s : chunk_slot;
begin
  cam_start := cam;

  -- chunk output register
  if read_stage.valid then
    s := read_stage.slot;
    assert !isundefined(store[s]) "chunk read from an empty slot";
    assert store[s] = lookups[read_stage.id].chunk "chunk read returns another chunk";
    Answer(read_stage.id);
    undefine read_stage;
    read_stage.valid := false;
  end;

  -- memory data and install
  if answer then
    entries[answering].phase := RETURNED;
    if entries[answering].kind = CHUNK_READ then
      s := entries[answering].slot;
      store[s] := entries[answering].chunk;
      if !entries[answering].stale then
        cam[s].valid := true;
        cam[s].key := entries[answering].chunk;
      end;
    end;
    returned.ids[returned.count] := answering;
    returned.count := returned.count + 1;
  end;

  -- AR register, so data comes two cycles after the allocation at the earliest
  for e : entry_id do
    if entries[e].valid & entries[e].phase = ISSUED then entries[e].phase := READING; end;
  end;

  Merge();
  if FIX_LINE_TURN & LineRefused() & chunk_served then
    line_turn := true;
  end;

  -- match register to read or miss register
  if match_stage.valid then
    if match_stage.hit then
      read_stage := match_stage;
      undefine match_stage;
      match_stage.valid := false;
    elsif !miss_stage.valid then
      miss_stage.valid := true;
      miss_stage.id := match_stage.id;
      undefine match_stage;
      match_stage.valid := false;
    end;
  end;

  -- CAM compare
  if input_stage.valid & !match_stage.valid then
    match_stage := input_stage;
    if input_stage.forced then
      match_stage.hit := true;
    else
      matches := 0;
      for k : chunk_slot do
        if cam_start[k].valid & cam_start[k].key = lookups[input_stage.id].chunk then
          matches := matches + 1;
          hit_slot := k;
        end;
      end;
      assert matches <= 1 "double CAM match";
      match_stage.hit := matches = 1;
      if matches = 1 then match_stage.slot := hit_slot; else undefine match_stage.slot; end;
    end;
    match_stage.forced := false;
    undefine input_stage;
    input_stage.valid := false;
  end;

  -- chunk input register
  if !input_stage.valid then
    if FIX_TOP_SLOT_RESERVE then
      if WalkReady() then
        Walk();
      elsif lane_queue.valid & (FIX_LANE_SPARE_SLOT ? FreeWaiterSlots() >= 2 : FreeWaiterSlot()) then
        LaneEnters();
      end;
    else
      if lane_queue.valid & (lane_turn | !WalkReady()) then
        LaneEnters();
        lane_turn := false;
      elsif WalkReady() then
        Walk();
        lane_turn := true;
      end;
    end;
  end;

  -- new lookups
  if arrival != NO_ARRIVAL then
    found := false;
    for i : lookup_id do
      if !found & !lookups[i].busy then
        id := i;
        found := true;
      end;
    end;
    lookups[id].busy := true;
    lookups[id].chunk := c;
    lookups[id].old := false;
    lookups[id].has_slot := false;
    if arrival = BANK_MISS then
      lookups[id].line := l;
      bank_queue.valid := true;
      bank_queue.id := id;
    else
      lane_queue.valid := true;
      lane_queue.id := id;
    end;
  end;

  -- invalidate of scope ALL
  if invalidate then
    for i : lookup_id do
      if lookups[i].busy then lookups[i].old := true; end;
    end;
    for e : entry_id do
      if entries[e].valid then entries[e].stale := true; end;
    end;
    for k : chunk_slot do
      cam[k].valid := false;
      undefine cam[k].key;
    end;
  end;
end;

function CanInvalidate() : boolean;
begin
  return !(exists e : entry_id do entries[e].valid & entries[e].stale end)
       & forall i : lookup_id do !lookups[i].busy | !lookups[i].old end;
end;

-- START

startstate
begin
  for i : lookup_id do
    undefine lookups[i];
    lookups[i].busy := false;
  end;
  for s : waiter_slot do
    undefine owners[s];
    owners[s].valid := false;
  end;
  undefine bank_queue;
  bank_queue.valid := false;
  undefine lane_queue;
  lane_queue.valid := false;
  undefine input_stage;
  input_stage.valid := false;
  undefine match_stage;
  match_stage.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine miss_stage;
  miss_stage.valid := false;
  for e : entry_id do
    undefine entries[e];
    entries[e].valid := false;
  end;
  undefine returned;
  returned.count := 0;
  undefine parked;
  parked.count := 0;
  undefine retry;
  retry.count := 0;
  for k : chunk_slot do
    undefine cam[k];
    cam[k].valid := false;
  end;
  undefine store;
  victim := 0;
  lane_turn := false;
  line_turn := false;
  chunk_served := false;
  passed := 0;
end;

-- CLOCK

function ClockAllowed(invalidate : boolean) : boolean;
begin
  return !invalidate | CanInvalidate();
end;

function Answerable(e : entry_id) : boolean;
begin
  return entries[e].valid & entries[e].phase = READING;
end;

function FreeLookup() : boolean;
begin
  return exists i : lookup_id do !lookups[i].busy end;
end;

-- An invalidate is taken only in cycles without a new lookup.
ruleset invalidate : boolean do
  rule "clock"
    ClockAllowed(invalidate) ==>
  var answering : entry_id; line : line_id; chunk : chunk_id;
  begin
    undefine answering; undefine line; undefine chunk;
    Cycle(false, answering, NO_ARRIVAL, line, chunk, invalidate);
  end;

  ruleset e : entry_id do
    rule "clock, memory answers"
      ClockAllowed(invalidate) & Answerable(e) ==>
    var answering : entry_id; line : line_id; chunk : chunk_id;
    begin
      answering := e; undefine line; undefine chunk;
      Cycle(true, answering, NO_ARRIVAL, line, chunk, invalidate);
    end;
  end;
end;

ruleset l : line_id; c : chunk_id do
  rule "clock, bank miss arrives"
    FreeLookup() & !bank_queue.valid ==>
  var answering : entry_id; line : line_id; chunk : chunk_id;
  begin
    undefine answering; line := l; chunk := c;
    Cycle(false, answering, BANK_MISS, line, chunk, false);
  end;

  ruleset e : entry_id do
    rule "clock, memory answers, bank miss arrives"
      Answerable(e) & FreeLookup() & !bank_queue.valid ==>
    var answering : entry_id; line : line_id; chunk : chunk_id;
    begin
      answering := e; line := l; chunk := c;
      Cycle(true, answering, BANK_MISS, line, chunk, false);
    end;
  end;
end;

ruleset c : chunk_id do
  rule "clock, top pointer arrives"
    FreeLookup() & !lane_queue.valid ==>
  var answering : entry_id; line : line_id; chunk : chunk_id;
  begin
    undefine answering; undefine line; chunk := c;
    Cycle(false, answering, TOP_POINTER, line, chunk, false);
  end;

  ruleset e : entry_id do
    rule "clock, memory answers, top pointer arrives"
      Answerable(e) & FreeLookup() & !lane_queue.valid ==>
    var answering : entry_id; line : line_id; chunk : chunk_id;
    begin
      answering := e; undefine line; chunk := c;
      Cycle(true, answering, TOP_POINTER, line, chunk, false);
    end;
  end;
end;

-- PROPERTIES

procedure Count(var places : array[lookup_id] of 0..2 * LOOKUPS + 8; l : list_t);
begin
  for k : list_index do
    if k < l.count then places[l.ids[k]] := places[l.ids[k]] + 1; end;
  end;
end;

function PlacesRight() : boolean;
var places : array[lookup_id] of 0..2 * LOOKUPS + 8;
begin
  for i : lookup_id do places[i] := 0; end;
  if bank_queue.valid then places[bank_queue.id] := places[bank_queue.id] + 1; end;
  if lane_queue.valid then places[lane_queue.id] := places[lane_queue.id] + 1; end;
  if input_stage.valid then places[input_stage.id] := places[input_stage.id] + 1; end;
  if match_stage.valid then places[match_stage.id] := places[match_stage.id] + 1; end;
  if read_stage.valid then places[read_stage.id] := places[read_stage.id] + 1; end;
  if miss_stage.valid then places[miss_stage.id] := places[miss_stage.id] + 1; end;
  for e : entry_id do
    if entries[e].valid then Count(places, entries[e].waiters); end;
  end;
  Count(places, parked);
  Count(places, retry);
  for i : lookup_id do
    if places[i] != (lookups[i].busy ? 1 : 0) then return false; end;
  end;
  return true;
end;

function ListHasSlots(l : list_t) : boolean;
begin
  for k : list_index do
    if k < l.count then
      if !lookups[l.ids[k]].has_slot then return false; end;
    end;
  end;
  return true;
end;

function ListAllOld(l : list_t) : boolean;
begin
  for k : list_index do
    if k < l.count then
      if !lookups[l.ids[k]].old then return false; end;
    end;
  end;
  return true;
end;

invariant "double CAM match"
  forall a : chunk_slot do forall b : chunk_slot do
    (a != b & cam[a].valid & cam[b].valid) -> cam[a].key != cam[b].key
  end end;

invariant "lookup lost or held twice"
  PlacesRight();

invariant "waiter slot leaked or owned twice"
  (forall s : waiter_slot do
     owners[s].valid -> (lookups[owners[s].id].busy & lookups[owners[s].id].has_slot
                         & lookups[owners[s].id].slot = s)
   end)
  & (forall i : lookup_id do
       (lookups[i].busy & lookups[i].has_slot)
       -> (owners[lookups[i].slot].valid & owners[lookups[i].slot].id = i)
     end);

invariant "waiter in the store without a slot"
  ListHasSlots(parked) & ListHasSlots(retry)
  & forall e : entry_id do entries[e].valid -> ListHasSlots(entries[e].waiters) end;

invariant "chunk slot owned by two entries"
  forall a : entry_id do forall b : entry_id do
    (a != b & entries[a].valid & entries[b].valid
     & entries[a].kind = CHUNK_READ & entries[b].kind = CHUNK_READ) -> entries[a].slot != entries[b].slot
  end end;

invariant "merge entry without a waiter"
  forall e : entry_id do entries[e].valid -> entries[e].waiters.count > 0 end;

invariant "new-epoch waiter on a stale entry"
  forall e : entry_id do (entries[e].valid & entries[e].stale) -> ListAllOld(entries[e].waiters) end;

invariant "line miss passed over by two chunk reads"
  passed < 2;

liveness "every lookup answered"
  forall i : lookup_id do !lookups[i].busy end;

cover "chunk miss parked"
  parked.count > 0;

cover "every waiter slot held"
  forall s : waiter_slot do owners[s].valid end;

cover "stale chunk returned"
  exists e : entry_id do
    entries[e].valid & entries[e].kind = CHUNK_READ & entries[e].stale & entries[e].phase = RETURNED
  end;

cover "miss joins a returned entry"
  exists e : entry_id do entries[e].valid & entries[e].phase = RETURNED & entries[e].waiters.count > 1 end;
