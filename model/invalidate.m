-- SWITCHES
const
  FIX_OLD_EPOCH_STALE : true;   -- a miss from an old-epoch lookup allocates a stale entry

-- SIZES
  LOOKUPS      : 2;
  ENTRIES      : 2;
  BUS_DEPTH    : 2;             -- one line fill (one fill credit) and one invalidate
  LAST_VERSION : 3;

type
  lookup_id : scalarset(LOOKUPS);
  entry_id  : scalarset(ENTRIES);
  pointer   : 0..1;
  region    : 0..1;
  version   : 0..LAST_VERSION;
  epoch_bit : 0..1;
  host_step : 0..7;

  -- Table contents. A line value names the pointer it holds and the table it came from.
  scenario_t  : enum { PUBLISH, REBASE };
  line_value  : enum { LINE_P0, LINE_P1, LINE_R1 };
  chunk_value : enum { CHUNK_P0, CHUNK_P1_OLD, CHUNK_P1_NEW, CHUNK_FREE, CHUNK_R1 };
  scope_t     : enum { SCOPE_LINE, SCOPE_CHUNK, SCOPE_TENANT };

  place_t : enum { IDLE, BANK_QUEUE, MISS_QUEUE, LINE_WAIT, CHUNK_QUEUE, CHUNK_MISS, CHUNK_WAIT };
  lookup_t : record
    place  : place_t;
    epoch  : epoch_bit;
    oldest : version;           -- oldest table version it may return
    line   : line_value;
    entry  : entry_id;
  end;

  entry_kind : enum { LINE_READ, CHUNK_READ };
  entry_t : record
    valid    : boolean;
    kind     : entry_kind;
    target   : pointer;         -- chunk reads
    stale    : boolean;
    returned : boolean;
    line     : line_value;
    chunk    : chunk_value;
    sent     : boolean;         -- line put on the fill bus or dropped, chunk installed or left invalid
  end;

  bus_kind : enum { FILL, INVALIDATE };
  bus_message : record
    kind   : bus_kind;
    line   : line_value;
    scope  : scope_t;
  end;

  command_t : enum { COMMAND_IDLE, COMMAND_ACKS, COMMAND_DRAIN };

  cam_entry : record
    valid : boolean;
    chunk : chunk_value;
  end;

var
  -- HOST AND MEMORY
  scenario       : scenario_t;
  step           : host_step;
  table_version  : version;
  clean_version  : version;     -- table version covered by the last done (or enable)
  tenant_enabled : boolean;
  tenant_flushed : boolean;     -- tenant disabled and its TENANT invalidate done

  -- TOP
  command         : command_t;
  epoch           : epoch_bit;
  scope           : scope_t;
  target          : pointer;
  chunk_fill_acked : boolean;
  bank_acked       : boolean;

  -- WIRES
  inv_valid   : boolean;
  inv_ack     : boolean;
  hit_inv_ack : boolean;

  lookups : array[lookup_id] of lookup_t;

  -- BANK
  tag_valid    : boolean;
  tag          : line_value;
  buffer_valid : boolean;
  buffer       : line_value;
  installing   : boolean;
  walking      : boolean;
  walk_scope   : scope_t;

  -- CHUNK_FILL
  fill_epoch   : epoch_bit;
  entries      : array[entry_id] of entry_t;
  cam          : array[pointer] of cam_entry;
  fill_credits : 0..1;
  bus          : array[0..BUS_DEPTH-1] of bus_message;
  bus_count    : 0..BUS_DEPTH;

-- TABLES IN MEMORY

function BaseAt(v : version) : region;
begin
  if scenario = REBASE & v >= 1 then return 1; end;
  return 0;
end;

function LineAt(r : region; v : version) : line_value;
begin
  if r = 1 then return LINE_R1; end;
  if scenario = PUBLISH & v >= 2 then return LINE_P1; end;
  return LINE_P0;
end;

function ChunkAt(r : region; p : pointer; v : version) : chunk_value;
begin
  if r = 1 then
    if p = 0 then return CHUNK_R1; end;
    return CHUNK_FREE;
  end;
  if p = 0 then
    if scenario = PUBLISH & v >= 3 then return CHUNK_FREE; end;
    return CHUNK_P0;
  end;
  if scenario = PUBLISH & v >= 1 then return CHUNK_P1_NEW; end;
  return CHUNK_P1_OLD;
end;

function PointerOf(l : line_value) : pointer;
begin
  if l = LINE_P1 then return 1; end;
  return 0;
end;

-- The pair was the table at some version from oldest to now.
function Consistent(l : line_value; c : chunk_value; oldest : version) : boolean;
begin
  for v := oldest to table_version do
    if LineAt(BaseAt(v), v) = l & ChunkAt(BaseAt(v), PointerOf(l), v) = c then return true; end;
  end;
  return false;
end;

function LineFresh(l : line_value) : boolean;
begin
  for v := clean_version to table_version do
    if LineAt(BaseAt(v), v) = l then return true; end;
  end;
  return false;
end;

function ChunkFresh(p : pointer; c : chunk_value) : boolean;
begin
  for v := clean_version to table_version do
    if ChunkAt(BaseAt(v), p, v) = c then return true; end;
  end;
  return false;
end;

-- SCOPES

function LineInScope(s : scope_t) : boolean;
begin
  return s != SCOPE_CHUNK;
end;

function ChunkInScope(s : scope_t; t : pointer; p : pointer) : boolean;
begin
  return s = SCOPE_TENANT | (s = SCOPE_CHUNK & t = p);
end;

function EntryInScope(s : scope_t; t : pointer; e : entry_t) : boolean;
begin
  if e.kind = LINE_READ then return LineInScope(s); end;
  return ChunkInScope(s, t, e.target);
end;

-- COUNTS

function OldCount() : 0..LOOKUPS;
var n : 0..LOOKUPS;
begin
  n := 0;
  for i : lookup_id do
    if lookups[i].place != IDLE & lookups[i].epoch != epoch then n := n + 1; end;
  end;
  return n;
end;

function StaleBusy() : boolean;
begin
  return exists e : entry_id do entries[e].valid & entries[e].stale end;
end;

function HasWaiter(e : entry_id) : boolean;
begin
  return exists i : lookup_id do
    (lookups[i].place = LINE_WAIT | lookups[i].place = CHUNK_WAIT) & lookups[i].entry = e
  end;
end;

function FreeEntry() : boolean;
begin
  return exists e : entry_id do !entries[e].valid end;
end;

-- A new-epoch miss never joins a stale entry; an old-epoch miss may.
function Joinable(e : entry_id; k : entry_kind; p : pointer; old : boolean) : boolean;
begin
  return entries[e].valid & entries[e].kind = k & (k = LINE_READ | entries[e].target = p)
         & (!entries[e].stale | old);
end;

function CanTake(k : entry_kind; p : pointer; old : boolean) : boolean;
begin
  return FreeEntry() | exists e : entry_id do Joinable(e, k, p, old) end;
end;

-- CHANNELS

procedure Push(m : bus_message);
begin
  if bus_count = BUS_DEPTH then error "fill bus overflow"; end;
  bus[bus_count] := m;
  bus_count := bus_count + 1;
end;

procedure Pop();
begin
  for n := 1 to BUS_DEPTH - 1 do
    bus[n - 1] := bus[n];
  end;
  undefine bus[BUS_DEPTH - 1];
  bus_count := bus_count - 1;
end;

procedure ReturnFillCredit();
begin
  if fill_credits = 1 then error "fill credit returned twice"; end;
  fill_credits := 1;
end;

procedure Answer(i : lookup_id; c : chunk_value);
begin
  assert Consistent(lookups[i].line, c, 0) "lookup mixes table versions";
  assert Consistent(lookups[i].line, c, lookups[i].oldest) "lookup returns a version older than the last done";
  undefine lookups[i];
  lookups[i].place := IDLE;
end;

procedure Take(i : lookup_id; k : entry_kind; p : pointer; w : place_t);
var old : boolean;
begin
  old := lookups[i].epoch != fill_epoch;
  for e : entry_id do
    if lookups[i].place != w & Joinable(e, k, p, old) & !entries[e].stale then
      lookups[i].place := w;
      lookups[i].entry := e;
    end;
  end;
  for e : entry_id do
    if lookups[i].place != w & Joinable(e, k, p, old) then
      lookups[i].place := w;
      lookups[i].entry := e;
    end;
  end;
  for e : entry_id do
    if lookups[i].place != w & !entries[e].valid then
      undefine entries[e];
      entries[e].valid := true;
      entries[e].kind := k;
      if k = CHUNK_READ then entries[e].target := p; end;
      entries[e].stale := FIX_OLD_EPOCH_STALE & old;
      entries[e].returned := false;
      entries[e].sent := false;
      lookups[i].place := w;
      lookups[i].entry := e;
    end;
  end;
end;

-- START

ruleset s : scenario_t; warm_line : boolean; warm_p0 : boolean; warm_p1 : boolean do
startstate "cold or warm caches"
begin
  scenario := s;
  step := 0;
  table_version := 0;
  clean_version := 0;
  tenant_enabled := true;
  tenant_flushed := false;

  command := COMMAND_IDLE;
  epoch := 0;
  undefine scope;
  undefine target;
  chunk_fill_acked := false;
  bank_acked := false;
  inv_valid := false;
  inv_ack := false;
  hit_inv_ack := false;

  for i : lookup_id do
    undefine lookups[i];
    lookups[i].place := IDLE;
  end;

  tag_valid := warm_line;
  if warm_line then tag := LINE_P0; else undefine tag; end;
  buffer_valid := false;
  undefine buffer;
  installing := false;
  walking := false;
  undefine walk_scope;

  fill_epoch := 0;
  for e : entry_id do
    undefine entries[e];
    entries[e].valid := false;
  end;
  cam[0].valid := warm_p0;
  if warm_p0 then cam[0].chunk := CHUNK_P0; else undefine cam[0].chunk; end;
  cam[1].valid := warm_p1;
  if warm_p1 then cam[1].chunk := CHUNK_P1_OLD; else undefine cam[1].chunk; end;
  fill_credits := 1;
  undefine bus;
  bus_count := 0;
end;
end;

-- HOST

procedure Command(s : scope_t; p : pointer);
begin
  if command != COMMAND_IDLE then error "host wrote a command while one is busy"; end;
  if inv_valid then error "invalidate still pending at the next command"; end;
  command := COMMAND_ACKS;
  epoch := 1 - epoch;
  scope := s;
  target := p;
  inv_valid := true;
end;

rule "host writes new chunk P1"
  scenario = PUBLISH & step = 0 ==>
begin
  table_version := 1;
  step := 1;
end;

rule "host invalidates chunk P1"
  scenario = PUBLISH & step = 1 ==>
begin
  Command(SCOPE_CHUNK, 1);
  step := 2;
end;

rule "host publishes P1 in the line"
  scenario = PUBLISH & step = 2 & command = COMMAND_IDLE ==>
begin
  table_version := 2;
  step := 3;
end;

rule "host invalidates the line"
  scenario = PUBLISH & step = 3 ==>
begin
  Command(SCOPE_LINE, 0);
  step := 4;
end;

rule "host frees chunk P0"
  scenario = PUBLISH & step = 4 & command = COMMAND_IDLE ==>
begin
  table_version := 3;
  step := 5;
end;

rule "host disables the tenant"
  scenario = REBASE & step = 0 ==>
begin
  tenant_enabled := false;
  step := 1;
end;

rule "host invalidates the tenant"
  scenario = REBASE & step = 1 ==>
begin
  Command(SCOPE_TENANT, 0);
  step := 2;
end;

rule "host writes the new base"
  scenario = REBASE & step = 2 & command = COMMAND_IDLE ==>
begin
  table_version := 1;
  step := 3;
end;

rule "host enables the tenant"
  scenario = REBASE & step = 3 ==>
begin
  tenant_enabled := true;
  tenant_flushed := false;
  clean_version := table_version;
  step := 4;
end;

-- TOP

ruleset i : lookup_id do
rule "top accepts a lookup"
  lookups[i].place = IDLE & command != COMMAND_ACKS & tenant_enabled ==>
begin
  lookups[i].place := BANK_QUEUE;
  lookups[i].epoch := epoch;
  lookups[i].oldest := clean_version;
end;
end;

rule "top takes inv_ack"
  inv_ack ==>
begin
  inv_ack := false;
  if command != COMMAND_ACKS | chunk_fill_acked then error "unexpected inv_ack"; end;
  chunk_fill_acked := true;
end;

rule "top takes hit_inv_ack"
  hit_inv_ack ==>
begin
  hit_inv_ack := false;
  if command != COMMAND_ACKS | bank_acked then error "unexpected hit_inv_ack"; end;
  bank_acked := true;
end;

rule "top reopens the lanes"
  command = COMMAND_ACKS & chunk_fill_acked & bank_acked ==>
begin
  command := COMMAND_DRAIN;
  chunk_fill_acked := false;
  bank_acked := false;
end;

rule "top reports done"
  command = COMMAND_DRAIN & OldCount() = 0 & !StaleBusy() ==>
begin
  command := COMMAND_IDLE;
  clean_version := table_version;
  if scope = SCOPE_TENANT then tenant_flushed := true; end;
  undefine scope;
  undefine target;
end;

-- BANK

ruleset i : lookup_id do
rule "bank reads a lookup"
  lookups[i].place = BANK_QUEUE ==>
begin
  if buffer_valid then
    lookups[i].line := buffer;
    lookups[i].place := CHUNK_QUEUE;
  elsif tag_valid then
    lookups[i].line := tag;
    lookups[i].place := CHUNK_QUEUE;
  else
    lookups[i].place := MISS_QUEUE;
  end;
end;
end;

rule "bank takes the fill bus"
  bus_count > 0 ==>
var m : bus_message;
begin
  m := bus[0];
  Pop();
  switch m.kind
  case FILL:
    if buffer_valid then error "fill without a free fill-buffer entry"; end;
    buffer_valid := true;
    buffer := m.line;
  case INVALIDATE:
    if walking then error "invalidate during a tag walk"; end;
    if buffer_valid & LineInScope(m.scope) then
      buffer_valid := false;
      undefine buffer;
      installing := false;
      ReturnFillCredit();
    end;
    walking := true;
    walk_scope := m.scope;
  end;
end;

rule "bank install reads the tag"
  buffer_valid & !installing ==>
begin
  installing := true;
end;

-- Every line here has the same tag, so a valid way is a duplicate.
rule "bank install writes"
  installing ==>
begin
  if !tag_valid then
    tag_valid := true;
    tag := buffer;
  end;
  installing := false;
  buffer_valid := false;
  undefine buffer;
  ReturnFillCredit();
end;

rule "bank walks the tags"
  walking ==>
begin
  if LineInScope(walk_scope) then
    tag_valid := false;
    undefine tag;
  end;
  walking := false;
  undefine walk_scope;
  if hit_inv_ack then error "hit_inv_ack still pending"; end;
  hit_inv_ack := true;
end;

-- CHUNK_FILL

rule "chunk_fill takes an invalidate"
  inv_valid ==>
var m : bus_message;
begin
  inv_valid := false;
  if StaleBusy() then error "invalidate while a stale read is live"; end;
  fill_epoch := 1 - fill_epoch;

  for e : entry_id do
    if entries[e].valid & EntryInScope(scope, target, entries[e]) then
      entries[e].stale := true;
    end;
  end;

  for p : pointer do
    if ChunkInScope(scope, target, p) then
      cam[p].valid := false;
      undefine cam[p].chunk;
    end;
  end;

  undefine m;
  m.kind := INVALIDATE;
  m.scope := scope;
  Push(m);

  if inv_ack then error "inv_ack still pending"; end;
  inv_ack := true;
end;

ruleset i : lookup_id do
rule "merge file takes a line miss"
  lookups[i].place = MISS_QUEUE & CanTake(LINE_READ, 0, lookups[i].epoch != fill_epoch) ==>
begin
  Take(i, LINE_READ, 0, LINE_WAIT);
end;

rule "merge file takes a chunk miss"
  lookups[i].place = CHUNK_MISS
  & CanTake(CHUNK_READ, PointerOf(lookups[i].line), lookups[i].epoch != fill_epoch) ==>
begin
  Take(i, CHUNK_READ, PointerOf(lookups[i].line), CHUNK_WAIT);
end;

rule "chunk stage reads the CAM"
  lookups[i].place = CHUNK_QUEUE ==>
var p : pointer;
begin
  p := PointerOf(lookups[i].line);
  if cam[p].valid then
    Answer(i, cam[p].chunk);
  else
    lookups[i].place := CHUNK_MISS;
  end;
end;

rule "line waiter answered"
  lookups[i].place = LINE_WAIT & entries[lookups[i].entry].returned ==>
begin
  lookups[i].line := entries[lookups[i].entry].line;
  undefine lookups[i].entry;
  lookups[i].place := CHUNK_QUEUE;
end;

rule "chunk waiter answered"
  lookups[i].place = CHUNK_WAIT & entries[lookups[i].entry].sent ==>
begin
  Answer(i, entries[lookups[i].entry].chunk);
end;
end;

ruleset e : entry_id do
rule "memory answers"
  entries[e].valid & !entries[e].returned ==>
var r : region;
begin
  r := BaseAt(table_version);
  if entries[e].kind = LINE_READ then
    entries[e].line := LineAt(r, table_version);
  else
    entries[e].chunk := ChunkAt(r, entries[e].target, table_version);
  end;
  entries[e].returned := true;
end;

rule "line goes to the fill bus"
  entries[e].valid & entries[e].kind = LINE_READ & entries[e].returned & !entries[e].sent
  & (entries[e].stale | fill_credits > 0) ==>
var m : bus_message;
begin
  if !entries[e].stale then
    fill_credits := fill_credits - 1;
    undefine m;
    m.kind := FILL;
    m.line := entries[e].line;
    Push(m);
  end;
  entries[e].sent := true;
end;

rule "chunk install"
  entries[e].valid & entries[e].kind = CHUNK_READ & entries[e].returned & !entries[e].sent ==>
begin
  if !entries[e].stale then
    cam[entries[e].target].valid := true;
    cam[entries[e].target].chunk := entries[e].chunk;
  end;
  entries[e].sent := true;
end;

rule "merge entry frees"
  entries[e].valid & entries[e].sent & !HasWaiter(e) ==>
begin
  undefine entries[e];
  entries[e].valid := false;
end;
end;

-- PROPERTIES

invariant "bank tag older than the last done"
  tag_valid -> LineFresh(tag);

invariant "fill buffer older than the last done"
  buffer_valid -> LineFresh(buffer);

invariant "chunk CAM older than the last done"
  forall p : pointer do cam[p].valid -> ChunkFresh(p, cam[p].chunk) end;

invariant "flushed tenant still cached"
  tenant_flushed -> !tag_valid & !buffer_valid & forall p : pointer do !cam[p].valid end;

liveness "every lookup answered and every command done"
  command = COMMAND_IDLE & !inv_valid & bus_count = 0
  & forall i : lookup_id do lookups[i].place = IDLE end
  & forall e : entry_id do !entries[e].valid end;

cover "stale read returned"
  exists e : entry_id do entries[e].valid & entries[e].stale & entries[e].returned end;

cover "line fill queued ahead of an invalidate"
  bus_count = 2 & bus[0].kind = FILL & bus[1].kind = INVALIDATE;

cover "old-epoch lookup after the lanes reopen"
  command = COMMAND_DRAIN & OldCount() > 0;
