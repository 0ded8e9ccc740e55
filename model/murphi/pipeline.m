-- Bank table pipeline, cycle by cycle

const
  PAGE_COUNT: 3;
  WAY_COUNT: 2;
  BUFFER_DEPTH: 1;
  SPILL_DEPTH: 4;

  -- design rules; setting one to false must make the model fail
  FORWARD_TWO_AHEAD: true;
  CHECK_SPILL_ROOM: true;
  CLEAR_FILTER: true;
  BUFFER_COMPARES_SLOT: true;

type
  -- every page lies in the one modelled set
  page_t: scalarset(PAGE_COUNT);
  slot_t: 0..1;
  way_index_t: 0..WAY_COUNT-1;

  entry_t: record
    bit: array [slot_t] of boolean;
    page: page_t;
  end;

  -- a set as read from its SRAM words; garbage after a collided or uninitialised read
  set_t: record
    garbage: boolean;
    way: array [way_index_t] of entry_t;
  end;

  op_kind_t: enum { OP_INIT, OP_LOOKUP, OP_DRAIN };

  op_t: record
    valid: boolean;
    kind: op_kind_t;
    page: page_t;
    slot: slot_t;
  end;

  forward_t: record
    valid: boolean;
    set: set_t;
  end;

  request_t: record
    page: page_t;
    slot: slot_t;
  end;

var
  -- the set in the table SRAMs
  table: set_t;

  -- T0 address, T1 read, T2 read data, T3 decision and write
  stage0: op_t;
  stage1: op_t;
  stage2: op_t;
  read_data: set_t;
  registered_data: set_t;
  forward_near: forward_t;
  forward_far: forward_t;

  -- combining buffer and issue
  buffer_count: 0..BUFFER_DEPTH;
  buffer: array [0..BUFFER_DEPTH-1] of request_t;
  init_pending: boolean;

  -- drain
  drain_pending: boolean;
  drain_slot: slot_t;
  draining: array [slot_t] of boolean;

  -- spill path; the FIFO is held as a count per slot, since its order does not matter here
  filter: array [slot_t] of boolean;
  spill_count: array [slot_t] of 0..SPILL_DEPTH;

  -- ghost state for the checks
  logged: array [slot_t] of array [page_t] of boolean;
  spilled: array [slot_t] of array [page_t] of boolean;
  filter_current: array [slot_t] of boolean;

function Holds(set: set_t; way: way_index_t): boolean;
begin
  return set.way[way].bit[0] | set.way[way].bit[1];
end;

function ReadsTable(op: op_t): boolean;
begin
  return op.valid & op.kind != OP_INIT;
end;

procedure FreeWay(var set: set_t; way: way_index_t);
begin
  set.way[way].bit[0] := false;
  set.way[way].bit[1] := false;
  undefine set.way[way].page;
end;

procedure ClearOp(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.page;
  undefine op.slot;
end;

procedure ClearForward(var forward: forward_t);
begin
  forward.valid := false;
  undefine forward.set;
end;

function LookupsInFlight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if stage0.valid & stage0.kind = OP_LOOKUP then
    count := count + 1;
  end;
  if stage1.valid & stage1.kind = OP_LOOKUP then
    count := count + 1;
  end;
  if stage2.valid & stage2.kind = OP_LOOKUP then
    count := count + 1;
  end;
  return count;
end;

-- a lookup issues only when the spill FIFO has room for every op in flight
function LookupAllowed(): boolean;
begin
  if init_pending | buffer_count = 0 then
    return false;
  end;
  return !CHECK_SPILL_ROOM | LookupsInFlight() + 1 <= SPILL_DEPTH - spill_count[0] - spill_count[1];
end;

function SlotBusy(slot: slot_t): boolean;
begin
  for index: 0..BUFFER_DEPTH-1 do
    if index < buffer_count then
      if buffer[index].slot = slot then
        return true;
      end;
    end;
  end;
  if spill_count[slot] > 0 then
    return true;
  end;
  return (stage0.valid & stage0.kind = OP_LOOKUP & stage0.slot = slot)
       | (stage1.valid & stage1.kind = OP_LOOKUP & stage1.slot = slot)
       | (stage2.valid & stage2.kind = OP_LOOKUP & stage2.slot = slot);
end;

-- a repeat is dropped while its twin still waits in the buffer
function Twin(page: page_t; slot: slot_t): boolean;
begin
  for index: 0..BUFFER_DEPTH-1 do
    if index < buffer_count then
      if buffer[index].page = page & (buffer[index].slot = slot | !BUFFER_COMPARES_SLOT) then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure Spill(slot: slot_t; page: page_t; new_region: boolean);
begin
  spilled[slot][page] := true;

  -- drop a region equal to the last one sent for this slot
  if filter[slot] & !new_region then
    if !filter_current[slot] then
      error "spill dropped by a filter entry of an earlier round";
    end;
    return;
  end;

  if spill_count[0] + spill_count[1] = SPILL_DEPTH then
    error "spill FIFO overflow";
  end;
  spill_count[slot] := spill_count[slot] + 1;
  filter[slot] := true;
  filter_current[slot] := true;
end;

procedure Drain(slot: slot_t; input: set_t; var result: set_t);
begin
  -- check the round's pages against the set
  for page: page_t do
    if logged[slot][page] & !spilled[slot][page] then
      if !exists way: way_index_t do Holds(input, way) & input.way[way].page = page & input.way[way].bit[slot] end then
        error "logged page missing from the drain";
      end;
    end;
  end;
  for way: way_index_t do
    if input.way[way].bit[slot] then
      if !logged[slot][input.way[way].page] then
        error "drain finds a page its round did not log";
      end;
    end;
  end;

  -- clear the slot's bits with a masked write
  for way: way_index_t do
    result.way[way].bit[slot] := false;
    if !table.garbage then
      table.way[way].bit[slot] := false;
      if table.way[way].bit[1 - slot] != input.way[way].bit[1 - slot] then
        error "drain changed the other slot's bits";
      end;
    end;
    if !Holds(result, way) then
      undefine result.way[way].page;
      if !table.garbage then
        undefine table.way[way].page;
      end;
    end;
  end;

  -- open the slot for its next round
  for page: page_t do
    logged[slot][page] := false;
    spilled[slot][page] := false;
  end;
  filter_current[slot] := false;
  draining[slot] := false;
end;

procedure Lookup(op: op_t; input: set_t; var result: set_t; var writes: boolean; new_region: boolean);
var hit: boolean;
    free: boolean;
    chosen: way_index_t;
begin
  -- hit in a way that is not free
  hit := false;
  for way: way_index_t do
    if !hit & Holds(input, way) then
      if input.way[way].page = op.page then
        hit := true;
        if !input.way[way].bit[op.slot] then
          result.way[way].bit[op.slot] := true;
          table.way[way].bit[op.slot] := true;
          writes := true;
        end;
      end;
    end;
  end;
  if hit then
    return;
  end;

  -- write the lowest free way
  free := false;
  for way: way_index_t do
    if !free & !Holds(input, way) then
      free := true;
      chosen := way;
    end;
  end;
  if free then
    result.way[chosen].page := op.page;
    result.way[chosen].bit[op.slot] := true;
    table.way[chosen].page := op.page;
    table.way[chosen].bit[op.slot] := true;
    table.way[chosen].bit[1 - op.slot] := false;
    writes := true;
    return;
  end;

  Spill(op.slot, op.page, new_region);
end;

-- decide the op in T3 and write the table at this edge
procedure Decide(op: op_t; var result: set_t; var writes: boolean; new_region: boolean);
var input: set_t;
begin
  -- take the nearer op ahead, then the farther one, then the read data
  if forward_near.valid then
    input := forward_near.set;
  elsif forward_far.valid & FORWARD_TWO_AHEAD then
    input := forward_far.set;
  else
    input := registered_data;
  end;

  writes := false;
  if op.kind = OP_INIT then
    result.garbage := false;
    for way: way_index_t do
      FreeWay(result, way);
      FreeWay(table, way);
    end;
    table.garbage := false;
    writes := true;
    return;
  end;

  if input.garbage then
    error "decision uses a collided or uninitialised read";
  end;
  if input != table then
    error "decision uses stale set data";
  end;
  result := input;
  if op.kind = OP_LOOKUP then
    Lookup(op, input, result, writes, new_region);
  else
    Drain(op.slot, input, result);
    writes := true;
  end;
end;

procedure PopBuffer(var request: request_t);
begin
  request := buffer[0];
  for index: 0..BUFFER_DEPTH-1 do
    if index < buffer_count - 1 then
      buffer[index] := buffer[index + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

-- one clock edge
procedure Cycle(take_drain: boolean; new_region: boolean);
var result: set_t;
    writes: boolean;
    read: set_t;
    issue: op_t;
    request: request_t;
begin
  -- T3: decision and masked write
  writes := false;
  undefine result;
  if stage2.valid then
    Decide(stage2, result, writes, new_region);
  end;

  -- T1: the read of the op in T0 sees the table before this edge's write
  undefine read;
  if ReadsTable(stage0) then
    if writes then
      read.garbage := true;
    else
      read := table;
    end;
  end;

  -- choose the next op; drain takes idle slots and may take a busy one
  ClearOp(issue);
  if init_pending then
    issue.valid := true;
    issue.kind := OP_INIT;
    init_pending := false;
  elsif drain_pending & (take_drain | !LookupAllowed()) then
    issue.valid := true;
    issue.kind := OP_DRAIN;
    issue.slot := drain_slot;
    drain_pending := false;
    undefine drain_slot;
  elsif LookupAllowed() then
    PopBuffer(request);
    issue.valid := true;
    issue.kind := OP_LOOKUP;
    issue.page := request.page;
    issue.slot := request.slot;
  end;

  -- shift the pipeline and the forwarding registers
  forward_far := forward_near;
  if stage2.valid then
    forward_near.valid := true;
    forward_near.set := result;
  else
    ClearForward(forward_near);
  end;
  stage2 := stage1;
  registered_data := read_data;
  stage1 := stage0;
  read_data := read;
  stage0 := issue;

  -- forget forwarding data that no later decision reads
  if !ReadsTable(stage2) then
    ClearForward(forward_far);
    if !ReadsTable(stage1) then
      ClearForward(forward_near);
    end;
  end;
end;

procedure Arrive(page: page_t; slot: slot_t);
begin
  logged[slot][page] := true;
  if !Twin(page, slot) then
    buffer[buffer_count].page := page;
    buffer[buffer_count].slot := slot;
    buffer_count := buffer_count + 1;
  end;
end;

startstate "reset"
begin
  table.garbage := true;
  undefine table.way;
  ClearOp(stage0);
  ClearOp(stage1);
  ClearOp(stage2);
  undefine read_data;
  undefine registered_data;
  ClearForward(forward_near);
  ClearForward(forward_far);
  buffer_count := 0;
  undefine buffer;
  init_pending := true;
  drain_pending := false;
  undefine drain_slot;
  for slot: slot_t do
    draining[slot] := false;
    filter[slot] := false;
    filter_current[slot] := false;
    spill_count[slot] := 0;
    for page: page_t do
      logged[slot][page] := false;
      spilled[slot][page] := false;
    end;
  end;
end;

-- new_region tells whether a spill at this edge names a region other than the filter's
ruleset take_drain: boolean; new_region: boolean do
  rule "edge without a record"
    (!take_drain | (drain_pending & LookupAllowed()))
    & (!new_region | (stage2.valid & stage2.kind = OP_LOOKUP))
  ==>
  begin
    Cycle(take_drain, new_region);
  end;
end;

-- a record of an open round arrives; the top holds it back while the buffer is full
ruleset page: page_t; slot: slot_t; take_drain: boolean; new_region: boolean do
  rule "edge with a record"
    (buffer_count < BUFFER_DEPTH | Twin(page, slot)) & !draining[slot]
    & (!take_drain | (drain_pending & LookupAllowed()))
    & (!new_region | (stage2.valid & stage2.kind = OP_LOOKUP))
  ==>
  begin
    Cycle(take_drain, new_region);
    Arrive(page, slot);
  end;
end;

-- completion of a round once none of its records is left in the bank
ruleset slot: slot_t do
  rule "drain start"
    !draining[0] & !draining[1] & !init_pending & !SlotBusy(slot)
  ==>
  begin
    draining[slot] := true;
    drain_pending := true;
    drain_slot := slot;
    if CLEAR_FILTER then
      filter[slot] := false;
    end;
  end;

  rule "spill leaves for the top"
    spill_count[slot] > 0
  ==>
  begin
    spill_count[slot] := spill_count[slot] - 1;
  end;
end;

invariant "no page in two ways"
  !table.garbage ->
  forall first: way_index_t do
    forall second: way_index_t do
      (first < second & Holds(table, first) & Holds(table, second)) -> table.way[first].page != table.way[second].page
    end
  end;

liveness "the bank can go idle"
  buffer_count = 0 & !stage0.valid & !stage1.valid & !stage2.valid
  & spill_count[0] = 0 & spill_count[1] = 0 & !drain_pending;
