-- Tracker read pipeline, one core

const
  LINES: 4;
  QUEUE: 2;
  ENTRIES: 3;
  HIT_BOUND: 6;
  MISS_BOUND: 9;
  AGE_MAX: 15;

  -- rejected rules, each false in the shipped model
  NO_FORWARD: false;
  NO_QUEUE_FORWARD: false;
  WRITE_PRIORITY: false;
  NO_MISS_SLOT: false;
  NO_MISS_RESERVE: false;
  LOWEST_WOKEN_FIRST: false;

type
  line_t: scalarset(LINES);
  queue_index_t: 0..QUEUE-1;
  entry_t: 0..ENTRIES-1;
  stage_t: 0..4;
  age_t: 0..AGE_MAX;

  line_state_t: enum { EMPTY, IN_FLIGHT, VALID };

  -- HIT: present when first presented, LATE: arrived before lookup,
  -- WOKEN: answered from a miss entry
  read_kind_t: enum { HIT, LATE, WOKEN };

  read_t: record
    valid: boolean;
    line: line_t;
    kind: read_kind_t;
    age: age_t;
    excused: boolean;
    forward: boolean;
    data_ok: boolean;
  end;

  queue_rec_t: record
    valid: boolean;
    line: line_t;
  end;

  entry_rec_t: record
    valid: boolean;
    line: line_t;
    woken: boolean;
    age: age_t;
  end;

  held_t: record
    valid: boolean;
    line: line_t;
    hit: boolean;
    age: age_t;
    excused: boolean;
  end;

var
  table: array [line_t] of line_state_t;
  written: array [line_t] of boolean;
  queue: array [queue_index_t] of queue_rec_t;
  -- stages 0 to 4 are the port register, lookup, memory address, memory read
  -- and output register
  stage: array [stage_t] of read_t;
  entry: array [entry_t] of entry_rec_t;
  held: held_t;
  ready_was_low: boolean;

function older(a: age_t): age_t;
begin
  return a < AGE_MAX ? a + 1 : AGE_MAX;
end;

-- Only reads with a latency bound keep an age.
procedure advance(var r: read_t);
begin
  if r.valid & !isundefined(r.age) then
    r.age := older(r.age);
  end;
end;

function queue_count(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for q: queue_index_t do
    if queue[q].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_queue(l: line_t): boolean;
begin
  for q: queue_index_t do
    if queue[q].valid & queue[q].line = l then
      return true;
    end;
  end;
  return false;
end;

function entries_taken(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Oldest woken entry first, or a later wake-up can overtake it for good
function woken_entry(): 0..ENTRIES;
var pick: 0..ENTRIES;
begin
  pick := ENTRIES;
  for e: entry_t do
    if entry[e].valid & entry[e].woken then
      if pick = ENTRIES then
        pick := e;
      elsif !LOWEST_WOKEN_FIRST & entry[e].age > entry[pick].age then
        pick := e;
      end;
    end;
  end;
  return pick;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !entry[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.line;
  undefine r.kind;
  undefine r.age;
  undefine r.excused;
  undefine r.forward;
  undefine r.data_ok;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].line;
  undefine entry[e].woken;
  undefine entry[e].age;
end;

startstate "reset"
begin
  for l: line_t do
    table[l] := EMPTY;
    written[l] := false;
  end;
  for q: queue_index_t do
    queue[q].valid := false;
    undefine queue[q].line;
  end;
  for s: stage_t do
    clear_read(stage[s]);
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  held.valid := false;
  undefine held.line;
  undefine held.hit;
  undefine held.age;
  undefine held.excused;
  ready_was_low := false;
end;

-- Step one clock cycle
-- The core may present read p, the return buffer may hand over line r and
-- the template expander may fetch line f. A name that is off is ignored.

function allowed(read_on: boolean; p: line_t; return_on: boolean; r: line_t;
                 fetch_on: boolean; f: line_t): boolean;
begin
  if held.valid & !(read_on & p = held.line) then
    return false;
  end;
  if return_on & !(table[r] = IN_FLIGHT & queue_count() < QUEUE) then
    return false;
  end;
  if fetch_on & table[f] != EMPTY then
    return false;
  end;
  return true;
end;

procedure cycle(read_on: boolean; p: line_t; return_on: boolean; r: line_t;
                fetch_on: boolean; f: line_t);
var
  stall: boolean;
  memory_read: boolean;
  drain: boolean;
  lookup_hit: boolean;
  lookup_miss: boolean;
  demand: boolean;
  forward_next: boolean;
  bubble_coming: boolean;
  reserve_low: boolean;
  ready: boolean;
  accept: boolean;
  present_hit: boolean;
  inject: 0..ENTRIES;
  inject_age: age_t;
  slot: 0..ENTRIES;
  next: array [stage_t] of read_t;
begin
  present_hit := read_on & table[p] = VALID;
  inject := woken_entry();
  if inject < ENTRIES then
    inject_age := older(entry[inject].age);
  else
    undefine inject_age;
  end;

  -- Decide the memory port
  -- Reads win the single-port buffer. Under the pre-fix rule a queued
  -- write wins and the read stages stall behind it.
  stall := WRITE_PRIORITY & queue[0].valid & stage[2].valid & !stage[2].forward;
  memory_read := stage[2].valid & !stage[2].forward & !stall;
  drain := queue[0].valid & !memory_read;

  -- Look up the port register
  lookup_hit := false;
  lookup_miss := false;
  demand := false;
  if stage[0].valid & !stall then
    if table[stage[0].line] = VALID | (!NO_FORWARD & return_on & r = stage[0].line) then
      lookup_hit := true;
    else
      lookup_miss := true;
      demand := table[stage[0].line] = EMPTY;
    end;
  end;

  -- Check the write queue for the lookup stage
  forward_next := false;
  if stage[1].valid & !stall then
    forward_next := !NO_QUEUE_FORWARD & in_queue(stage[1].line);
  end;

  -- Compute ready
  -- A read accepted now needs a free entry even if the read in the port
  -- register misses first, so that read counts as taking one.
  if NO_MISS_RESERVE then
    reserve_low := entries_taken() = ENTRIES;
  else
    reserve_low := ENTRIES - entries_taken() < (stage[0].valid ? 2 : 1);
  end;
  bubble_coming := !stage[0].valid | !stage[1].valid | forward_next
    | !stage[2].valid | stage[2].forward;
  if stall then
    ready := false;
  elsif reserve_low then
    ready := false;
  elsif ready_was_low then
    ready := true;
  elsif !NO_MISS_SLOT & inject < ENTRIES then
    ready := false;
  elsif queue_count() = QUEUE & !bubble_coming then
    ready := false;
  else
    ready := true;
  end;
  accept := read_on & ready;
  assert ready | !ready_was_low | reserve_low
    "read port not ready two cycles in a row";

  -- Answer from the output register
  if stage[4].valid then
    assert stage[4].data_ok "read answered with a line that was not in the buffer";
    assert stage[4].kind != HIT | stage[4].excused | stage[4].age <= HIT_BOUND
      "hit answered late";
    assert stage[4].kind != WOKEN | stage[4].age <= MISS_BOUND
      "miss answered late after its line arrived";
  end;

  -- Advance the stages
  for s: stage_t do
    clear_read(next[s]);
  end;
  if stage[3].valid then
    next[4] := stage[3];
    advance(next[4]);
  end;
  if stall then
    for s: stage_t do
      if s <= 2 & stage[s].valid then
        next[s] := stage[s];
        advance(next[s]);
      end;
    end;
  else
    if stage[2].valid then
      next[3] := stage[2];
      advance(next[3]);
      if !stage[2].forward then
        next[3].data_ok := written[stage[2].line];
      end;
      undefine next[3].forward;
    end;
    if stage[1].valid then
      next[2] := stage[1];
      advance(next[2]);
      next[2].forward := forward_next;
      if forward_next then
        next[2].data_ok := true;
      end;
    end;
    if lookup_hit then
      next[1] := stage[0];
      advance(next[1]);
    end;
  end;

  -- Drain the write queue
  if drain then
    written[queue[0].line] := true;
    for q: queue_index_t do
      if q < QUEUE - 1 then
        queue[q] := queue[q + 1];
      end;
    end;
    queue[QUEUE - 1].valid := false;
    undefine queue[QUEUE - 1].line;
  end;

  -- Age and wake the miss entries
  for e: entry_t do
    if entry[e].valid & entry[e].woken then
      entry[e].age := older(entry[e].age);
    end;
    if return_on & entry[e].valid & !entry[e].woken & entry[e].line = r then
      entry[e].woken := true;
      entry[e].age := 1;
    end;
  end;

  -- Consume the return into the write queue
  if return_on then
    table[r] := VALID;
    slot := queue_count();
    assert slot < QUEUE "write queue overflow";
    queue[slot].valid := true;
    queue[slot].line := r;
  end;

  -- Park a missed read
  if lookup_miss then
    slot := free_entry();
    assert slot < ENTRIES "miss with every entry taken";
    entry[slot].valid := true;
    entry[slot].line := stage[0].line;
    entry[slot].woken := false;
    undefine entry[slot].age;
  end;

  -- Fetch lines, demand ahead of the template
  if demand then
    table[stage[0].line] := IN_FLIGHT;
  elsif fetch_on then
    table[f] := IN_FLIGHT;
  end;

  -- Load the port register
  -- A woken miss takes the port register in any cycle that accepts no read.
  if !stall then
    if accept then
      next[0].valid := true;
      next[0].line := p;
      if held.valid then
        next[0].kind := held.hit ? HIT : LATE;
        next[0].excused := held.excused;
        next[0].age := older(held.age);
      else
        next[0].kind := present_hit ? HIT : LATE;
        next[0].excused := false;
        next[0].age := 1;
      end;
      if next[0].kind = LATE | next[0].excused then
        undefine next[0].age;
      end;
    elsif inject < ENTRIES then
      next[0].valid := true;
      next[0].line := entry[inject].line;
      next[0].kind := WOKEN;
      next[0].age := inject_age;
      next[0].excused := false;
      clear_entry(inject);
    end;
  end;

  -- Hold a read that was not accepted
  -- A read held while the miss entries are taken has no latency bound.
  if read_on & !accept then
    if held.valid then
      held.age := older(held.age);
      held.excused := held.excused | reserve_low;
    else
      held.valid := true;
      held.line := p;
      held.hit := present_hit;
      held.age := 1;
      held.excused := reserve_low;
    end;
  else
    held.valid := false;
    undefine held.line;
    undefine held.hit;
    undefine held.age;
    undefine held.excused;
  end;

  stage := next;
  ready_was_low := !ready;
end;

ruleset p: line_t; r: line_t; f: line_t do
  rule "read, return and fetch"
    allowed(true, p, true, r, true, f) ==> cycle(true, p, true, r, true, f);
  end;
end;

ruleset p: line_t; r: line_t do
  rule "read and return"
    allowed(true, p, true, r, false, p) ==> cycle(true, p, true, r, false, p);
  end;
end;

ruleset p: line_t; f: line_t do
  rule "read and fetch"
    allowed(true, p, false, p, true, f) ==> cycle(true, p, false, p, true, f);
  end;
end;

ruleset r: line_t; f: line_t do
  rule "return and fetch"
    allowed(false, r, true, r, true, f) ==> cycle(false, r, true, r, true, f);
  end;
end;

ruleset p: line_t do
  rule "read"
    allowed(true, p, false, p, false, p) ==> cycle(true, p, false, p, false, p);
  end;
  rule "return"
    allowed(false, p, true, p, false, p) ==> cycle(false, p, true, p, false, p);
  end;
  rule "fetch"
    allowed(false, p, false, p, true, p) ==> cycle(false, p, false, p, true, p);
  end;
  rule "idle"
    allowed(false, p, false, p, false, p) ==> cycle(false, p, false, p, false, p);
  end;
end;

-- Check ownership and order

invariant "a waiting read on a present line has been woken"
  forall e: entry_t do
    (entry[e].valid & !entry[e].woken) -> table[entry[e].line] != VALID
  end;

invariant "a queued line is marked present"
  forall q: queue_index_t do
    queue[q].valid -> (table[queue[q].line] = VALID & !written[queue[q].line])
  end;

invariant "a woken miss leaves its entry in time"
  forall e: entry_t do
    (entry[e].valid & entry[e].woken) -> entry[e].age <= MISS_BOUND
  end;
