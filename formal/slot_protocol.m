-- Slot and packet-memory protocol

const
  SLOTS: 2;
  -- The staging store holds two lines more than the window, as the design's
  -- ten lines do for eight slots.
  STORE: 4;
  PACKETS: 3;
  EDITS: 2;

  -- rejected rules, each false in the shipped model
  GEN_BUMP_EVERY_SQUASH: false;
  RELEASE_KEEPS_EDIT: false;
  RELEASE_KEEPS_LINES: false;

type
  slot_t: 0..SLOTS-1;
  entry_t: 0..STORE-1;
  gen_t: 0..1;
  packet_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  version_t: 0..EDITS;
  ticket_t: scalarset(2);

  slot_state_t: enum { EMPTY, IN_FLIGHT, REBUILD, VALID };
  entry_state_t: enum { FREE, RESERVED, PRESENT, DISCARD };

  -- Ghost content of a line, the packet and the edit version of the mapping
  -- it was fetched under
  line_t: record
    packet: packet_t;
    version: version_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    gen: gen_t;
    stale: boolean;
    line: line_t;
    expected: version_t;
    template: boolean;
    read: boolean;
    read_version: version_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
  end;

  request_t: record
    valid: boolean;
    line: line_t;
  end;

  -- A slot fetch is granted with the slot's generation in its tag, and the
  -- tracker sees it a cycle later, when it is taken or superseded
  fetch_t: record
    valid: boolean;
    issued: boolean;
    gen: gen_t;
    line: line_t;
  end;

var
  busy: boolean;
  released: boolean;
  packet: packet_t;
  dispatched: count_t;
  version: version_t;
  edit_first: slot_t;
  slot: array [slot_t] of slot_rec_t;

  align_active: boolean;
  align_line: line_t;
  align_first: slot_t;
  align_identity: boolean;
  align_shift: boolean;
  align_written: array [slot_t] of boolean;
  entry: array [entry_t] of entry_rec_t;

  slot_request: array [slot_t] of array [ticket_t] of fetch_t;
  align_request: array [entry_t] of request_t;

-- Map aligner sources
-- Entry 0 is the identity line when the first rebuilt line keeps bytes below
-- the edit point. The shifted lines follow in memory order, one per window
-- line without a shift and one more with a shift.

function entries_used(): 0..STORE;
var base: 0..1;
begin
  base := align_identity ? 1 : 0;
  return base + (SLOTS - align_first) + (align_shift ? 1 : 0);
end;

function source_ready(w: slot_t): boolean;
var
  base: 0..1;
  j: 0..SLOTS;
begin
  base := align_identity ? 1 : 0;
  j := w - align_first;
  if align_identity & j = 0 & entry[0].state != PRESENT then
    return false;
  end;
  if entry[base + j].state != PRESENT then
    return false;
  end;
  if align_shift & entry[base + j + 1].state != PRESENT then
    return false;
  end;
  return true;
end;

function grant_waiting(w: slot_t): boolean;
begin
  return exists t: ticket_t do
    slot_request[w][t].valid & !slot_request[w][t].issued
  end;
end;

function tag_out(w: slot_t; g: gen_t): boolean;
begin
  return exists t: ticket_t do
    slot_request[w][t].valid & slot_request[w][t].issued & slot_request[w][t].gen = g
  end;
end;

function old_line(w: slot_t; t: ticket_t): boolean;
begin
  return slot_request[w][t].valid & slot_request[w][t].issued
         & !(slot_request[w][t].gen = slot[w].gen & slot[w].state = IN_FLIGHT);
end;

function slot_outstanding(w: slot_t): boolean;
begin
  return slot[w].state = IN_FLIGHT | slot[w].stale | grant_waiting(w);
end;

-- A slot has one grant at a time, since the candidate checks and the
-- request arbiter drop a fetch of a slot granted in the last two cycles.
function fetch_allowed(w: slot_t): boolean;
begin
  return busy & !released & slot[w].state = EMPTY & !slot[w].stale & !grant_waiting(w);
end;

function aligner_holds(): boolean;
begin
  if align_active then
    return true;
  end;
  for e: entry_t do
    if entry[e].state != FREE then
      return true;
    end;
  end;
  return false;
end;

-- Squash a slot
-- The generation moves once for each request in flight, at the first squash
-- or release. With a 1-bit generation a second move would make the stale line
-- match again.

procedure squash(w: slot_t);
begin
  if slot[w].state = IN_FLIGHT | (GEN_BUMP_EVERY_SQUASH & slot[w].stale) then
    slot[w].gen := 1 - slot[w].gen;
    slot[w].stale := true;
  end;
end;

procedure grant_slot_fetch(w: slot_t; t: ticket_t);
begin
  assert !exists u: ticket_t do
    slot_request[w][u].valid & slot_request[w][u].gen = slot[w].gen
  end "slot fetch sent with a tag already in flight";
  slot_request[w][t].valid := true;
  slot_request[w][t].issued := false;
  slot_request[w][t].gen := slot[w].gen;
  slot_request[w][t].line.packet := packet;
  slot_request[w][t].line.version := slot[w].expected;
  slot[w].template := false;
end;

procedure answer_read(w: slot_t);
begin
  if slot[w].read then
    assert slot[w].line.packet = packet & slot[w].line.version >= slot[w].read_version
      "read answered with bytes older than its notice";
    slot[w].read := false;
    undefine slot[w].read_version;
  end;
end;

procedure clear_entries();
begin
  for e: entry_t do
    entry[e].state := FREE;
    undefine entry[e].line;
  end;
end;

startstate "reset"
begin
  busy := false;
  released := false;
  undefine packet;
  dispatched := 0;
  version := 0;
  undefine edit_first;
  for w: slot_t do
    slot[w].state := EMPTY;
    slot[w].gen := 0;
    slot[w].stale := false;
    undefine slot[w].line;
    slot[w].expected := 0;
    slot[w].template := false;
    slot[w].read := false;
    undefine slot[w].read_version;
    for t: ticket_t do
      slot_request[w][t].valid := false;
      slot_request[w][t].issued := false;
      undefine slot_request[w][t].gen;
      undefine slot_request[w][t].line;
    end;
  end;
  align_active := false;
  undefine align_line;
  undefine align_first;
  undefine align_identity;
  undefine align_shift;
  for w: slot_t do
    align_written[w] := true;
  end;
  clear_entries();
  for e: entry_t do
    align_request[e].valid := false;
    undefine align_request[e].line;
  end;
end;

-- Dispatch a packet

ruleset mask: 0..3 do
  rule "dispatch"
    !busy & dispatched < PACKETS
  ==>
  begin
    busy := true;
    packet := dispatched;
    dispatched := dispatched + 1;
    version := 0;
    undefine edit_first;
    for w: slot_t do
      slot[w].expected := 0;
      slot[w].template := ((mask >> w) & 1) = 1;
    end;
  end;
end;

-- Fetch for the template or a demand miss

ruleset w: slot_t; t: ticket_t do
  rule "template fetch"
    fetch_allowed(w) & slot[w].template & !slot_request[w][t].valid
  ==>
  begin
    grant_slot_fetch(w, t);
  end;

  rule "demand miss"
    fetch_allowed(w) & slot[w].read & !slot_request[w][t].valid
  ==>
  begin
    grant_slot_fetch(w, t);
  end;
end;

-- Issue a granted fetch into the tracker
-- A slot that an edit or a release took since the grant supersedes the
-- fetch, which flips the generation so that its line is dropped.

ruleset w: slot_t; t: ticket_t do
  rule "slot issue"
    slot_request[w][t].valid & !slot_request[w][t].issued
  ==>
  begin
    slot_request[w][t].issued := true;
    if busy & !released & slot[w].state = EMPTY then
      slot[w].state := IN_FLIGHT;
    else
      slot[w].gen := 1 - slot[w].gen;
      slot[w].stale := true;
    end;
  end;
end;

-- Read a slot

ruleset w: slot_t do
  rule "core read"
    busy & !released & !slot[w].read
  ==>
  begin
    if slot[w].state = VALID then
      assert slot[w].line.packet = packet & slot[w].line.version = slot[w].expected
        "hit returns bytes of another packet or mapping";
    else
      slot[w].read := true;
      slot[w].read_version := slot[w].expected;
    end;
  end;
end;

-- Return a slot fetch

ruleset w: slot_t; t: ticket_t do
  rule "slot return"
    slot_request[w][t].valid & slot_request[w][t].issued
  ==>
  var
    line: line_t;
    g: gen_t;
  begin
    line := slot_request[w][t].line;
    g := slot_request[w][t].gen;
    slot_request[w][t].valid := false;
    slot_request[w][t].issued := false;
    undefine slot_request[w][t].gen;
    undefine slot_request[w][t].line;
    if g = slot[w].gen then
      assert slot[w].state = IN_FLIGHT
        "line accepted by a slot with no live request";
      assert busy & !released & line.packet = packet & line.version = slot[w].expected
        "line of another packet or mapping written to a slot";
      slot[w].state := VALID;
      slot[w].line := line;
      answer_read(w);
    else
      assert slot[w].stale
        "stale line returned to a slot with no stale request";
      slot[w].stale := false;
    end;
  end;
end;

-- Take an edit notice
-- A notice composes only at or after the record's edit point, so its first
-- rebuilt line is never below the record's. One edit at a time.

ruleset first: slot_t; identity: boolean; shift: boolean do
  rule "edit notice"
    busy & !released & !aligner_holds() & version < EDITS
    & (version = 0 | first >= edit_first)
  ==>
  begin
    version := version + 1;
    if version = 1 then
      edit_first := first;
    end;
    for w: slot_t do
      if w >= first then
        squash(w);
        slot[w].state := REBUILD;
        undefine slot[w].line;
        slot[w].expected := version;
        slot[w].template := false;
      end;
      align_written[w] := w < first;
    end;
    align_active := true;
    align_line.packet := packet;
    align_line.version := version;
    align_first := first;
    align_identity := identity;
    align_shift := shift;
  end;
end;

-- Fetch, return and write aligner lines

ruleset e: entry_t do
  rule "aligner fetch"
    align_active & e < entries_used() & entry[e].state = FREE
  ==>
  begin
    assert !align_request[e].valid "aligner fetch sent with a tag already in flight";
    entry[e].state := RESERVED;
    align_request[e].valid := true;
    align_request[e].line := align_line;
  end;

  rule "aligner return"
    align_request[e].valid
  ==>
  begin
    assert entry[e].state = RESERVED | entry[e].state = DISCARD
      "aligner line returned to an entry that did not ask for it";
    if entry[e].state = RESERVED then
      entry[e].state := PRESENT;
      entry[e].line := align_request[e].line;
    else
      entry[e].state := FREE;
    end;
    align_request[e].valid := false;
    undefine align_request[e].line;
  end;
end;

ruleset w: slot_t do
  rule "aligner write"
    align_active & !align_written[w] & source_ready(w)
  ==>
  var done: boolean;
  begin
    assert busy & !released & align_line.packet = packet
      "aligner writes into a thread that no longer holds its packet";
    assert slot[w].state = REBUILD
      "aligner writes a slot that is not being rebuilt";
    slot[w].state := VALID;
    slot[w].line := align_line;
    align_written[w] := true;
    answer_read(w);
    done := true;
    for v: slot_t do
      if !align_written[v] then
        done := false;
      end;
    end;
    if done then
      align_active := false;
      undefine align_line;
      undefine align_first;
      undefine align_identity;
      undefine align_shift;
      clear_entries();
    end;
  end;
end;

-- Release the thread and report it
-- Release cancels the thread's edit. Lines still in flight for the aligner
-- are discarded as they return, and the report waits for them.

rule "release"
  busy & !released
==>
begin
  released := true;
  for w: slot_t do
    squash(w);
    if !(RELEASE_KEEPS_LINES & slot[w].state = VALID) then
      slot[w].state := EMPTY;
      undefine slot[w].line;
    end;
    slot[w].template := false;
    slot[w].read := false;
    undefine slot[w].read_version;
  end;
  if !RELEASE_KEEPS_EDIT & align_active then
    for e: entry_t do
      if entry[e].state = RESERVED then
        entry[e].state := DISCARD;
      elsif entry[e].state = PRESENT then
        entry[e].state := FREE;
        undefine entry[e].line;
      end;
    end;
    for w: slot_t do
      align_written[w] := true;
    end;
    align_active := false;
    undefine align_line;
    undefine align_first;
    undefine align_identity;
    undefine align_shift;
  end;
end;

rule "release report"
  released
  & forall w: slot_t do !slot_outstanding(w) end
  & (RELEASE_KEEPS_EDIT | !aligner_holds())
==>
begin
  busy := false;
  released := false;
  undefine packet;
  version := 0;
  undefine edit_first;
end;

rule "all packets done"
  !busy & dispatched = PACKETS & !aligner_holds()
  & forall w: slot_t do !slot_outstanding(w) end
==>
begin
end;

-- Check ownership

invariant "a slot that is not stale has no old line in flight"
  forall w: slot_t do
    forall t: ticket_t do
      old_line(w, t) -> slot[w].stale
    end
  end;

invariant "a free thread has no slot line in flight"
  !busy ->
    forall w: slot_t do
      forall t: ticket_t do !slot_request[w][t].valid end
    end;

invariant "one live request per slot, only while in flight"
  forall w: slot_t do
    tag_out(w, slot[w].gen) = (slot[w].state = IN_FLIGHT)
    & tag_out(w, 1 - slot[w].gen) = slot[w].stale
  end;

invariant "fetch waits while a stale line is out"
  forall w: slot_t do
    !(slot[w].state = IN_FLIGHT & slot[w].stale)
  end;

invariant "aligner lines in flight only for reserved or discarded entries"
  forall e: entry_t do
    align_request[e].valid = (entry[e].state = RESERVED | entry[e].state = DISCARD)
  end;

-- Check data

invariant "a valid slot holds the current packet's mapping"
  forall w: slot_t do
    slot[w].state = VALID ->
      (busy & !released & slot[w].line.packet = packet
       & slot[w].line.version = slot[w].expected)
  end;

invariant "staged lines belong to the edit in progress"
  forall e: entry_t do
    (align_active & entry[e].state = PRESENT) -> entry[e].line = align_line
  end;

-- Check for deadlock

liveness "every request returns and every release is reported"
  !busy & !aligner_holds()
  & forall w: slot_t do !slot_outstanding(w) end;
