-- Round, record, spill and drain messages

const
  SOURCE_COUNT: 2;
  SEQ_SIZE: 4;
  HALF_SEQ: 2;
  PAGE_COUNT: 2;
  BANK_COUNT: 1;
  QUEUE_DEPTH: 2;
  STAGING_DEPTH: 1;
  ROUND_COUNT: 2;
  MAX_INFLIGHT: 8;

  -- design rules; setting one to false must make the model fail
  CHECK_CUTS_WRITTEN: true;
  CLEAR_FILTERS: true;
  COUNT_SPILLS: true;
  COMPARE_SLOT: true;

type
  source_t: 0..SOURCE_COUNT-1;
  seq_t: 0..SEQ_SIZE-1;
  page_t: 0..PAGE_COUNT-1;
  bank_t: 0..BANK_COUNT-1;
  slot_t: 0..1;
  round_t: 0..ROUND_COUNT-1;
  count_t: 0..MAX_INFLIGHT;

  -- region 0 is one 2 MB region below 64 GB; region 1 stands for a frame at or above 64 GB
  region_t: 0..1;

  -- cuts are held relative to the source's next sequence, since every compare is modular
  offset_t: 0..SEQ_SIZE-1;

  record_t: record
    page: page_t;
    slot: slot_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of record_t;
  end;

  way_t: record
    bit: array [slot_t] of boolean;
    page: page_t;
  end;

  filter_t: record
    valid: boolean;
    region: region_t;
  end;

  spill_t: record
    valid: boolean;
    region: region_t;
    slot: slot_t;
  end;

  drain_word_t: record
    valid: boolean;
    has_page: boolean;
    page: page_t;
  end;

  bank_state_t: record
    queue: queue_t;
    way: way_t;
    filter: array [slot_t] of filter_t;
    spill: spill_t;
    drain_pending: boolean;
    drain_word: drain_word_t;
  end;

  word_kind_t: enum { WORD_REGION, WORD_RUN, WORD_END };

  request_state_t: enum { REQUEST_IDLE, REQUEST_PENDING, REQUEST_DONE };
  result_t: enum { ARMED, ALREADY_OPEN, BUSY, CUTS_MISSING, WRONG_ROUND, TOO_FAR };

var
  -- watermarks and cuts
  watermark_valid: array [source_t] of boolean;
  passed: array [source_t] of boolean;
  enabled: array [source_t] of boolean;
  cut_written: array [source_t] of boolean;
  cut_staging: array [source_t] of offset_t;
  cut_active: array [source_t] of offset_t;

  -- rounds
  newest: round_t;
  closing: boolean;
  draining: boolean;
  drain_slot: slot_t;
  inflight: array [slot_t] of count_t;

  -- banks
  bank: array [bank_t] of bank_state_t;

  -- top spill path and bitmap
  top_filter: array [slot_t] of filter_t;
  bitmap_write: spill_t;
  bitmap: array [slot_t] of boolean;

  -- drain, merge and list port
  walk_done: boolean;
  bank_drained: array [bank_t] of boolean;
  staging_count: 0..STAGING_DEPTH;
  staging: array [0..STAGING_DEPTH-1] of page_t;
  host_seen_run: boolean;

  -- register request held by software
  request: request_state_t;
  request_round: round_t;
  request_result: result_t;

  -- ghost state for the checks
  logged: array [slot_t] of array [page_t] of boolean;
  spilled: array [slot_t] of boolean;
  lost: array [slot_t] of array [page_t] of boolean;
  listed_page: array [page_t] of boolean;
  listed_region: boolean;

function BankOf(page: page_t): bank_t;
begin
  return 0;
end;

function RegionOf(page: page_t): region_t;
begin
  if page = 2 then
    return 1;
  end;
  return 0;
end;

-- the next record's sequence is before a cut at this offset from it
function Before(offset: offset_t): boolean;
begin
  return offset >= 1 & offset <= HALF_SEQ - 1;
end;

function OlderSlot(): slot_t;
begin
  return (newest + ROUND_COUNT - 1) % 2;
end;

function AllPassed(): boolean;
begin
  for source: source_t do
    if !passed[source] then
      return false;
    end;
  end;
  return true;
end;

-- a message for a slot whose round is neither open nor closing is unexpected
function SlotOpen(slot: slot_t): boolean;
begin
  return slot = newest % 2 | (closing & slot = OlderSlot());
end;

procedure Land(slot: slot_t);
begin
  inflight[slot] := inflight[slot] - 1;
end;

procedure ClearFilter(var filter: filter_t);
begin
  filter.valid := false;
  undefine filter.region;
end;

procedure ClearQueueEntry(var queue: queue_t; index: 0..QUEUE_DEPTH-1);
begin
  undefine queue.entry[index];
end;

procedure PopQueue(var queue: queue_t);
begin
  for index: 0..QUEUE_DEPTH-1 do
    if index < queue.count - 1 then
      queue.entry[index] := queue.entry[index + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure ClearGhost(slot: slot_t);
begin
  for page: page_t do
    logged[slot][page] := false;
    lost[slot][page] := false;
  end;
  spilled[slot] := false;
end;

procedure ClearListed();
begin
  for page: page_t do
    listed_page[page] := false;
  end;
  listed_region := false;
end;

procedure EndDrain();
begin
  draining := false;
  undefine drain_slot;
  undefine walk_done;
  undefine bank_drained;
  host_seen_run := false;
end;

-- host side of the list port; a word that its state does not expect is an error
procedure Deliver(kind: word_kind_t; page: page_t);
begin
  if !draining then
    error "list word while no round drains";
  end;
  switch kind
  case WORD_REGION:
    if host_seen_run then
      error "region word after a run word";
    end;
    if !spilled[drain_slot] then
      error "region word that no record of the round spilled";
    end;
    listed_region := true;
  case WORD_RUN:
    host_seen_run := true;
    if !logged[drain_slot][page] then
      error "run page that the round did not log";
    end;
    listed_page[page] := true;
  case WORD_END:
    for logged_page: page_t do
      if logged[drain_slot][logged_page] & !listed_page[logged_page]
         & !(RegionOf(logged_page) = 0 & listed_region) & !lost[drain_slot][logged_page] then
        error "logged page missing from its round";
      end;
    end;
    ClearGhost(drain_slot);
    ClearListed();
    EndDrain();
  end;
end;

-- reset the core and the banks; sources and the register request are outside
procedure ResetCore();
begin
  for source: source_t do
    watermark_valid[source] := false;
    passed[source] := false;
    enabled[source] := true;
    cut_written[source] := false;
    cut_staging[source] := 0;
    undefine cut_active[source];
  end;
  newest := 0;
  closing := false;
  EndDrain();
  for slot: slot_t do
    inflight[slot] := 0;
    ClearFilter(top_filter[slot]);
    bitmap[slot] := false;
    ClearGhost(slot);
  end;
  for b: bank_t do
    bank[b].queue.count := 0;
    undefine bank[b].queue.entry;
    bank[b].way.bit[0] := false;
    bank[b].way.bit[1] := false;
    undefine bank[b].way.page;
    for slot: slot_t do
      ClearFilter(bank[b].filter[slot]);
    end;
    bank[b].spill.valid := false;
    undefine bank[b].spill.region;
    undefine bank[b].spill.slot;
    bank[b].drain_pending := false;
    bank[b].drain_word.valid := false;
    undefine bank[b].drain_word.has_page;
    undefine bank[b].drain_word.page;
  end;
  bitmap_write.valid := false;
  undefine bitmap_write.region;
  undefine bitmap_write.slot;
  staging_count := 0;
  undefine staging;
  ClearListed();
end;

-- tag a record at E1 and advance its source's watermark
function Tag(source: source_t): slot_t;
begin
  if closing & enabled[source] & !passed[source] & Before(cut_active[source]) then
    return OlderSlot();
  end;
  return newest % 2;
end;

procedure Advance(source: source_t);
begin
  watermark_valid[source] := true;
  if closing then
    if !Before(cut_active[source]) then
      passed[source] := true;
    end;
    cut_active[source] := (cut_active[source] + SEQ_SIZE - 1) % SEQ_SIZE;
  end;
  cut_staging[source] := (cut_staging[source] + SEQ_SIZE - 1) % SEQ_SIZE;
end;

startstate "reset"
begin
  request := REQUEST_IDLE;
  undefine request_round;
  undefine request_result;
  ResetCore();
end;

-- sources

ruleset source: source_t; page: page_t do
  rule "source logs a page"
    bank[BankOf(page)].queue.count < QUEUE_DEPTH
  ==>
  var slot: slot_t;
      twin: boolean;
  begin
    slot := Tag(source);
    Advance(source);
    inflight[slot] := inflight[slot] + 1;
    logged[slot][page] := true;

    -- drop a repeat while its twin still waits
    twin := false;
    alias queue: bank[BankOf(page)].queue do
      for index: 0..QUEUE_DEPTH-1 do
        if index < queue.count then
          if queue.entry[index].page = page & (queue.entry[index].slot = slot | !COMPARE_SLOT) then
            twin := true;
          end;
        end;
      end;
      if twin then
        Land(slot);
      else
        queue.entry[queue.count].page := page;
        queue.entry[queue.count].slot := slot;
        queue.count := queue.count + 1;
      end;
    end;
  end;
end;

ruleset source: source_t do
  rule "source sends a marker"
    true
  ==>
  begin
    Advance(source);
  end;
end;

-- software

ruleset source: source_t; value: offset_t do
  rule "software writes a cut"
    !closing & request = REQUEST_IDLE
  ==>
  begin
    cut_staging[source] := value;
    cut_written[source] := true;
  end;
end;

rule "software toggles source 1"
  request = REQUEST_IDLE
==>
begin
  enabled[1] := !enabled[1];
  if closing & !enabled[1] then
    passed[1] := true;
  end;
end;

ruleset number: round_t do
  rule "software requests an arm"
    request = REQUEST_IDLE
  ==>
  begin
    request := REQUEST_PENDING;
    request_round := number;
  end;
end;

-- arm checks in the specification's order
rule "core runs the arm request"
  request = REQUEST_PENDING
==>
var too_far: boolean;
begin
  too_far := false;
  for source: source_t do
    if enabled[source] & watermark_valid[source] then
      if (cut_staging[source] + 1) % SEQ_SIZE > HALF_SEQ then
        too_far := true;
      end;
    end;
  end;

  if request_round = newest then
    request_result := ALREADY_OPEN;
  elsif closing | draining then
    request_result := BUSY;
  elsif CHECK_CUTS_WRITTEN & !(cut_written[0] & cut_written[1]) then
    request_result := CUTS_MISSING;
  elsif request_round != (newest + 1) % ROUND_COUNT then
    request_result := WRONG_ROUND;
  elsif too_far then
    request_result := TOO_FAR;
  else
    assert cut_written[0] & cut_written[1] "round armed with a cut not written since the core reset";
    request_result := ARMED;
    newest := request_round;
    closing := true;
    for source: source_t do
      cut_active[source] := cut_staging[source];
      passed[source] := !enabled[source] | (watermark_valid[source] & !Before((cut_staging[source] + 1) % SEQ_SIZE));
    end;
  end;
  request := REQUEST_DONE;
end;

rule "software takes the acknowledge"
  request = REQUEST_DONE
==>
begin
  if request_result = ARMED | request_result = ALREADY_OPEN then
    assert newest = request_round "acknowledged arm does not match the open round";
  end;
  request := REQUEST_IDLE;
  undefine request_round;
  undefine request_result;
end;

-- resets; a held request is answered again afterwards
rule "register reset"
  request = REQUEST_DONE
==>
begin
  request := REQUEST_PENDING;
  undefine request_result;
end;

rule "core reset"
  true
==>
begin
  ResetCore();
  if request = REQUEST_DONE then
    request := REQUEST_PENDING;
    undefine request_result;
  end;
end;

-- banks

ruleset b: bank_t do
  rule "bank looks up the oldest record"
    bank[b].queue.count > 0 & !bank[b].spill.valid
  ==>
  var page: page_t;
      slot: slot_t;
      region: region_t;
  begin
    page := bank[b].queue.entry[0].page;
    slot := bank[b].queue.entry[0].slot;
    if !SlotOpen(slot) then
      error "record for a round that is not open";
    end;
    PopQueue(bank[b].queue);
    alias way: bank[b].way do
      if (way.bit[0] | way.bit[1]) & way.page = page then
        way.bit[slot] := true;
        Land(slot);
      elsif !way.bit[0] & !way.bit[1] then
        way.page := page;
        way.bit[slot] := true;
        Land(slot);
      else
        region := RegionOf(page);
        if region = 0 then
          spilled[slot] := true;
        else
          lost[slot][page] := true;
        end;
        if bank[b].filter[slot].valid & bank[b].filter[slot].region = region then
          Land(slot);
        else
          bank[b].filter[slot].valid := true;
          bank[b].filter[slot].region := region;
          bank[b].spill.valid := true;
          bank[b].spill.region := region;
          bank[b].spill.slot := slot;
          if !COUNT_SPILLS then
            Land(slot);
          end;
        end;
      end;
    end;
  end;

  rule "bank drains its set"
    bank[b].drain_pending & !bank[b].drain_word.valid
  ==>
  begin
    alias way: bank[b].way do
      bank[b].drain_word.valid := true;
      bank[b].drain_word.has_page := way.bit[drain_slot];
      if way.bit[drain_slot] then
        bank[b].drain_word.page := way.page;
      end;
      way.bit[drain_slot] := false;
      if !way.bit[0] & !way.bit[1] then
        undefine way.page;
      end;
    end;
    bank[b].drain_pending := false;
  end;

  rule "top takes a spill"
    bank[b].spill.valid & !bitmap_write.valid
  ==>
  var region: region_t;
      slot: slot_t;
  begin
    region := bank[b].spill.region;
    slot := bank[b].spill.slot;
    if !SlotOpen(slot) then
      error "spill for a round that is not open";
    end;
    bank[b].spill.valid := false;
    undefine bank[b].spill.region;
    undefine bank[b].spill.slot;
    if region = 1 | (top_filter[slot].valid & top_filter[slot].region = region) then
      if COUNT_SPILLS then
        Land(slot);
      end;
    else
      top_filter[slot].valid := true;
      top_filter[slot].region := region;
      bitmap_write.valid := true;
      bitmap_write.region := region;
      bitmap_write.slot := slot;
    end;
  end;

  rule "merge takes a drain word"
    bank[b].drain_word.valid & staging_count < STAGING_DEPTH
  ==>
  begin
    if !draining then
      error "drain word while no round drains";
    end;
    if bank[b].drain_word.has_page then
      staging[staging_count] := bank[b].drain_word.page;
      staging_count := staging_count + 1;
    end;
    bank_drained[b] := true;
    bank[b].drain_word.valid := false;
    undefine bank[b].drain_word.has_page;
    undefine bank[b].drain_word.page;
  end;
end;

rule "bitmap read-modify-write"
  bitmap_write.valid
==>
begin
  if !SlotOpen(bitmap_write.slot) then
    error "bitmap write for a round that is not open";
  end;
  bitmap[bitmap_write.slot] := true;
  if COUNT_SPILLS then
    Land(bitmap_write.slot);
  end;
  bitmap_write.valid := false;
  undefine bitmap_write.region;
  undefine bitmap_write.slot;
end;

-- completion of the older round
rule "older round completes"
  closing & AllPassed() & inflight[OlderSlot()] = 0
==>
begin
  closing := false;
  draining := true;
  drain_slot := OlderSlot();
  for source: source_t do
    passed[source] := false;
  end;
  undefine cut_active;
  if CLEAR_FILTERS then
    ClearFilter(top_filter[drain_slot]);
  end;
  for b: bank_t do
    if bank[b].drain_pending | bank[b].drain_word.valid then
      error "drain start while the bank still drains";
    end;
    bank[b].drain_pending := true;
    bank_drained[b] := false;
    if CLEAR_FILTERS then
      ClearFilter(bank[b].filter[drain_slot]);
    end;
  end;
  walk_done := false;
end;

rule "region walk"
  draining & !walk_done
==>
begin
  if bitmap[drain_slot] then
    Deliver(WORD_REGION, 0);
    bitmap[drain_slot] := false;
  end;
  walk_done := true;
end;

rule "list port sends a run word"
  draining & walk_done & staging_count > 0
==>
begin
  Deliver(WORD_RUN, staging[0]);
  for index: 0..STAGING_DEPTH-1 do
    if index < staging_count - 1 then
      staging[index] := staging[index + 1];
    end;
  end;
  staging_count := staging_count - 1;
  undefine staging[staging_count];
end;

rule "list port sends the end-of-round word"
  draining & walk_done & staging_count = 0
  & forall b: bank_t do bank_drained[b] end
==>
begin
  Deliver(WORD_END, 0);
end;

-- ownership of table and bitmap state
invariant "table bit belongs to a page logged in that slot's round"
  forall b: bank_t do
    forall slot: slot_t do
      bank[b].way.bit[slot] -> logged[slot][bank[b].way.page]
    end
  end;

invariant "bitmap bit belongs to a spill of that slot's round"
  forall slot: slot_t do
    bitmap[slot] -> spilled[slot]
  end;

invariant "a round in flight only while it is open or closing"
  forall slot: slot_t do
    inflight[slot] > 0 -> (slot = newest % 2 | closing)
  end;

liveness "the older round can always complete"
  !closing & !draining;
