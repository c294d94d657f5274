-- Aggregator message protocol: intake, tracker, slots, channel and status

const
  DIES: 2;
  ENTRIES_PER_DIE: 2;
  UNIT_PAGES: 2;
  SECTORS: 2;
  SLOTS: 2;
  CHANNEL_CAP: 2;
  STATUS_DEPTH: 2;
  FAULT_BUDGET: 1;

  -- rule switches, 0 runs the rule as first written
  HOLD_SAME_DIE: 1;
  HIT_NEEDS_OPEN: 1;
  WAIT_NEEDS_PASS: 1;
  DIE_TURN: 1;

  -- 1 also asks for word-line order across the units of a die
  STRICT_UNIT_ORDER: 0;

  HOST: 0;
  READBACK: 1;

  -- workload: A (die 0, host), B (die 0, read-back), C (die 1, read-back)
  UNITS: 3;
  MAX_POSITIONS: 4;

type
  stream_t: 0..1;
  die_t: 0..DIES - 1;
  header_die_t: 0..DIES;
  unit_t: 0..UNITS - 1;
  tag_t: 0..UNITS;
  index_t: 0..UNIT_PAGES;
  entry_t: 0..ENTRIES_PER_DIE - 1;
  slot_t: 0..SLOTS - 1;
  position_t: 0..MAX_POSITIONS - 1;
  pointer_t: 0..MAX_POSITIONS;
  sector_t: 0..SECTORS;
  depth_t: 0..STATUS_DEPTH;
  queue_length_t: 0..SLOTS;

  phase_t: enum { IDLE, HEADER, SLOT_WAIT, FILL, DISCARD, COMMIT, REPORT, CONFIG_HOLD };
  kind_t: enum { WORK, OWNER_FAULT, RANGE_FAULT, INTERLEAVE_FAULT, MAP_FAULT, CONFIG };
  decision_t: enum { HOLD, PASS, VIOLATION, UNMAPPED, TAKE_CONFIG };
  lookup_t: enum { HIT_PASS, MISS_PASS, MISS_WAIT, FAIL };
  answer_t: enum { NOT_YET, APPLIED, BUSY, REFUSED };
  report_kind_t: enum { WORK_DROPPED, FAULT_DROPPED, UNIT_DONE, CONFIG_ANSWER };
  send_state_t: enum { UNSENT, SENDING, SENT, DROPPED };

  stream_state_t: record
    phase: phase_t;
    kind: kind_t;
    die: header_die_t;
    unit: tag_t;
    index: index_t;
    position: position_t;
    parity: boolean;
    bad_sector: sector_t;
    sectors: sector_t;
    dropped: boolean;
    slot: slot_t;
    config_valid: boolean;
  end;

  slot_state_t: record
    busy: boolean;
    kind: kind_t;
    die: die_t;
    position: position_t;
    good: boolean;
    entry: entry_t;
  end;

  entry_state_t: record
    valid: boolean;
    unit: tag_t;
    owner: stream_t;
    next: 0..UNIT_PAGES + 1;
    drained: 0..UNIT_PAGES + 1;
  end;

  report_t: record
    kind: report_kind_t;
    die: die_t;
    position: position_t;
    parity: boolean;
  end;

var
  stream: array [stream_t] of stream_state_t;
  slots: array [slot_t] of slot_state_t;
  slot_turn: stream_t;
  channel_queue: array [slot_t] of slot_t;
  channel_length: queue_length_t;
  tracker: array [die_t] of array [entry_t] of entry_state_t;
  status: array [0..STATUS_DEPTH - 1] of report_t;
  status_count: depth_t;
  turn_valid: array [die_t] of boolean;
  turn_owner: array [die_t] of stream_t;

  -- sender
  send_state: array [die_t] of array [position_t] of send_state_t;
  attempt_parity: array [die_t] of array [position_t] of boolean;
  config_sent: boolean;
  faults: 0..FAULT_BUDGET;
  link_error: boolean;
  injected: 0..FAULT_BUDGET;
  fault_reports: 0..FAULT_BUDGET;

  -- reference counts for the checks
  stored: array [unit_t] of index_t;
  drained: array [unit_t] of index_t;
  stored_units: array [die_t] of pointer_t;
  loading: array [die_t] of unit_t;

-- workload

function UnitDie(u: unit_t): die_t;
begin
  if u = 2 then return 1; end;
  return 0;
end;

function UnitOwner(u: tag_t): stream_t;
begin
  if u = 0 then return HOST; end;
  return READBACK;
end;

function DiePositions(d: die_t): pointer_t;
begin
  if d = 0 then return 4; end;
  return 2;
end;

function PositionUnit(d: die_t; p: position_t): unit_t;
begin
  if d = 1 then return 2; end;
  if p < UNIT_PAGES then return 0; end;
  return 1;
end;

function UnitRank(u: unit_t): pointer_t;
begin
  if u = 1 then return 1; end;
  return 0;
end;

-- lowest position not yet delivered, DiePositions when all are
function NextPosition(d: die_t): pointer_t;
begin
  for p: position_t do
    if p < DiePositions(d) & send_state[d][p] != SENT then
      return p;
    end;
  end;
  return DiePositions(d);
end;

function Other(s: stream_t): stream_t;
begin
  return 1 - s;
end;

-- tracker rules

function IsOpen(d: die_t; e: entry_t): boolean;
begin
  return tracker[d][e].valid & tracker[d][e].next < UNIT_PAGES;
end;

function Lookup(s: stream_t; d: die_t; u: tag_t; i: index_t): lookup_t;
begin
  for e: entry_t do
    if tracker[d][e].valid & tracker[d][e].unit = u then
      if tracker[d][e].owner = s & tracker[d][e].next = i
         & (HIT_NEEDS_OPEN = 0 | tracker[d][e].next < UNIT_PAGES) then
        return HIT_PASS;
      end;
      return FAIL;
    end;
  end;

  if WAIT_NEEDS_PASS = 0 & (forall e: entry_t do tracker[d][e].valid end) then
    return MISS_WAIT;
  end;
  if i = 0 & !(exists e: entry_t do IsOpen(d, e) end) then
    if forall e: entry_t do tracker[d][e].valid end then
      return MISS_WAIT;
    end;
    return MISS_PASS;
  end;
  return FAIL;
end;

-- a plane-page whose lookup passed and whose commit is not yet visible
function InFlight(s: stream_t; d: die_t): boolean;
begin
  return (stream[s].phase = SLOT_WAIT | stream[s].phase = FILL | stream[s].phase = COMMIT)
         & stream[s].die = d;
end;

function Busy(s: stream_t): boolean;
begin
  return stream[s].phase = SLOT_WAIT | stream[s].phase = FILL | stream[s].phase = DISCARD
         | stream[s].phase = COMMIT | stream[s].phase = REPORT;
end;

function Looks(s: stream_t): boolean;
begin
  return stream[s].kind != CONFIG & stream[s].kind != MAP_FAULT;
end;

function TurnBlocks(s: stream_t; d: die_t): boolean;
begin
  return DIE_TURN = 1 & turn_valid[d] & turn_owner[d] != s;
end;

function Decide(s: stream_t): decision_t;
var result: lookup_t;
begin
  if s = READBACK & stream[HOST].phase = CONFIG_HOLD then return HOLD; end;
  if stream[s].kind = CONFIG then return TAKE_CONFIG; end;
  if stream[s].kind = MAP_FAULT then return UNMAPPED; end;
  if HOLD_SAME_DIE = 1 & InFlight(Other(s), stream[s].die) then return HOLD; end;
  if TurnBlocks(s, stream[s].die) then return HOLD; end;

  result := Lookup(s, stream[s].die, stream[s].unit, stream[s].index);
  if result = MISS_WAIT then return HOLD; end;
  if result = FAIL then return VIOLATION; end;
  return PASS;
end;

function OwnedSlots(): queue_length_t;
var count: queue_length_t;
begin
  count := 0;
  for k: slot_t do
    if slots[k].busy then count := count + 1; end;
  end;
  return count;
end;

function TrackerEmpty(): boolean;
begin
  return forall d: die_t do forall e: entry_t do !tracker[d][e].valid end end;
end;

function AnyOpen(): boolean;
begin
  return exists d: die_t do exists e: entry_t do IsOpen(d, e) end end;
end;

function ConfigAnswer(): answer_t;
begin
  if Busy(READBACK) then return NOT_YET; end;
  if !stream[HOST].config_valid then return REFUSED; end;
  if AnyOpen() then return BUSY; end;
  if TrackerEmpty() & OwnedSlots() = 0 then return APPLIED; end;
  return NOT_YET;
end;

function Done(): boolean;
begin
  return (forall u: unit_t do drained[u] = UNIT_PAGES end)
         & (forall d: die_t do NextPosition(d) = DiePositions(d) end)
         & (forall s: stream_t do stream[s].phase = IDLE end)
         & channel_length = 0 & status_count = 0 & TrackerEmpty() & OwnedSlots() = 0;
end;

-- status queue

procedure PushReport(kind: report_kind_t);
begin
  assert status_count < STATUS_DEPTH "status queue overflow";
  undefine status[status_count];
  status[status_count].kind := kind;
  status_count := status_count + 1;
end;

procedure PushDropReport(s: stream_t);
begin
  if stream[s].kind = WORK then
    PushReport(WORK_DROPPED);
    status[status_count - 1].die := stream[s].die;
    status[status_count - 1].position := stream[s].position;
    status[status_count - 1].parity := stream[s].parity;
  else
    PushReport(FAULT_DROPPED);
  end;
end;

-- intake helpers

procedure ClearStream(s: stream_t);
begin
  undefine stream[s];
  stream[s].phase := IDLE;
end;

procedure ReleaseSlot(k: slot_t);
begin
  undefine slots[k];
  slots[k].busy := false;
end;

-- the sender moves on once the last sector has gone
procedure Delivered(s: stream_t);
begin
  if stream[s].kind = WORK then
    send_state[stream[s].die][stream[s].position] := SENT;
  end;
end;

procedure Refused(s: stream_t);
begin
  assert stream[s].kind != WORK | link_error "correct plane-page refused as an order violation";
end;

procedure Store(s: stream_t);
var d: die_t; placed: boolean;
begin
  d := stream[s].die;
  assert stream[s].kind = WORK "faulty plane-page stored";
  assert UnitOwner(stream[s].unit) = s "plane-page stored for a unit its stream does not own";
  assert stream[s].index = stored[stream[s].unit] "plane-page stored out of die order";
  stored[stream[s].unit] := stored[stream[s].unit] + 1;
  if stream[s].index = 0 then
    assert STRICT_UNIT_ORDER = 0 | UnitRank(stream[s].unit) = stored_units[d] "unit stored ahead of an earlier unit";
    stored_units[d] := stored_units[d] + 1;
  end;

  placed := false;
  for e: entry_t do
    if !placed & tracker[d][e].valid & tracker[d][e].unit = stream[s].unit then
      tracker[d][e].next := tracker[d][e].next + 1;
      slots[stream[s].slot].entry := e;
      placed := true;
    end;
  end;
  for e: entry_t do
    if !placed & !tracker[d][e].valid then
      tracker[d][e].valid := true;
      tracker[d][e].unit := stream[s].unit;
      tracker[d][e].owner := s;
      tracker[d][e].next := 1;
      tracker[d][e].drained := 0;
      slots[stream[s].slot].entry := e;
      placed := true;
    end;
  end;
  assert placed "commit found no entry";

  channel_queue[channel_length] := stream[s].slot;
  channel_length := channel_length + 1;
end;

procedure Initialise();
begin
  for s: stream_t do ClearStream(s); end;
  for k: slot_t do ReleaseSlot(k); end;
  slot_turn := HOST;
  undefine channel_queue;
  channel_length := 0;
  for d: die_t do
    for e: entry_t do
      undefine tracker[d][e];
      tracker[d][e].valid := false;
    end;
  end;
  undefine status;
  status_count := 0;
  for d: die_t do
    turn_valid[d] := false;
    undefine turn_owner[d];
    stored_units[d] := 0;
    undefine loading[d];
    for p: position_t do
      send_state[d][p] := UNSENT;
      attempt_parity[d][p] := false;
    end;
  end;
  for u: unit_t do
    stored[u] := 0;
    drained[u] := 0;
  end;
  config_sent := false;
  faults := 0;
  link_error := false;
  injected := 0;
  fault_reports := 0;
end;

startstate "idle"
  Initialise();
end;

-- sender

ruleset s: stream_t; d: die_t; bad: sector_t do
  rule "send plane-page"
    stream[s].phase = IDLE & NextPosition(d) < DiePositions(d)
    & send_state[d][NextPosition(d)] != SENDING
    & UnitOwner(PositionUnit(d, NextPosition(d))) = s
    & (bad = SECTORS | faults < FAULT_BUDGET)
  ==>
  var p: position_t;
  begin
    p := NextPosition(d);
    send_state[d][p] := SENDING;
    attempt_parity[d][p] := !attempt_parity[d][p];
    stream[s].phase := HEADER;
    stream[s].kind := WORK;
    stream[s].die := d;
    stream[s].unit := PositionUnit(d, p);
    stream[s].index := p % UNIT_PAGES;
    stream[s].position := p;
    stream[s].parity := attempt_parity[d][p];
    stream[s].bad_sector := bad;
    stream[s].sectors := 0;
    stream[s].dropped := false;
    if bad < SECTORS then
      faults := faults + 1;
      link_error := true;
    end;
  end;
end;

-- a plane-page of a unit the other stream owns
ruleset s: stream_t; u: unit_t do
  rule "send owner fault"
    stream[s].phase = IDLE & faults < FAULT_BUDGET & UnitOwner(u) != s
  ==>
  begin
    faults := faults + 1;
    injected := injected + 1;
    stream[s].phase := HEADER;
    stream[s].kind := OWNER_FAULT;
    stream[s].die := UnitDie(u);
    stream[s].unit := u;
    stream[s].index := UNIT_PAGES - 1;
    stream[s].bad_sector := SECTORS;
    stream[s].sectors := 0;
    stream[s].dropped := false;
  end;
end;

-- an index past the unit: page type 1 in an SLC unit
ruleset s: stream_t; u: unit_t do
  rule "send range fault"
    stream[s].phase = IDLE & faults < FAULT_BUDGET & UnitOwner(u) = s
  ==>
  begin
    faults := faults + 1;
    injected := injected + 1;
    stream[s].phase := HEADER;
    stream[s].kind := RANGE_FAULT;
    stream[s].die := UnitDie(u);
    stream[s].unit := u;
    stream[s].index := UNIT_PAGES;
    stream[s].bad_sector := SECTORS;
    stream[s].sectors := 0;
    stream[s].dropped := false;
  end;
end;

-- a new word line inside the stream's own open unit
ruleset s: stream_t; d: die_t do
  rule "send interleaved unit"
    stream[s].phase = IDLE & faults < FAULT_BUDGET
    & (exists e: entry_t do IsOpen(d, e) & tracker[d][e].owner = s end)
  ==>
  begin
    faults := faults + 1;
    injected := injected + 1;
    stream[s].phase := HEADER;
    stream[s].kind := INTERLEAVE_FAULT;
    stream[s].die := d;
    stream[s].unit := UNITS;
    stream[s].index := 0;
    stream[s].bad_sector := SECTORS;
    stream[s].sectors := 0;
    stream[s].dropped := false;
  end;
end;

ruleset s: stream_t do
  rule "send unmapped die"
    stream[s].phase = IDLE & faults < FAULT_BUDGET
  ==>
  begin
    faults := faults + 1;
    injected := injected + 1;
    stream[s].phase := HEADER;
    stream[s].kind := MAP_FAULT;
    stream[s].die := DIES;
    stream[s].bad_sector := SECTORS;
    stream[s].sectors := 0;
    stream[s].dropped := false;
  end;
end;

ruleset setting_ok: boolean do
  rule "send configuration"
    stream[HOST].phase = IDLE & !config_sent
  ==>
  begin
    config_sent := true;
    stream[HOST].phase := HEADER;
    stream[HOST].kind := CONFIG;
    stream[HOST].config_valid := setting_ok;
  end;
end;

-- intake

ruleset s: stream_t do
  -- the first lookup of a die that waits takes the die's turn
  rule "lookup waits"
    DIE_TURN = 1 & stream[s].phase = HEADER & Looks(s) & Decide(s) = HOLD
    & !(s = READBACK & stream[HOST].phase = CONFIG_HOLD) & !turn_valid[stream[s].die]
  ==>
  begin
    turn_valid[stream[s].die] := true;
    turn_owner[stream[s].die] := s;
  end;

  rule "first header"
    stream[s].phase = HEADER & Decide(s) != HOLD
  ==>
  begin
    if Looks(s) then
      if turn_valid[stream[s].die] & turn_owner[stream[s].die] = s then
        turn_valid[stream[s].die] := false;
        undefine turn_owner[stream[s].die];
      end;
    end;
    switch Decide(s)
    case TAKE_CONFIG:
      stream[s].phase := CONFIG_HOLD;
    case UNMAPPED:
      stream[s].phase := DISCARD;
    case VIOLATION:
      Refused(s);
      stream[s].phase := DISCARD;
    case PASS:
      stream[s].phase := SLOT_WAIT;
    end;
  end;

  rule "claim slot"
    stream[s].phase = SLOT_WAIT & OwnedSlots() < SLOTS & OwnedSlots() < CHANNEL_CAP
    & (stream[Other(s)].phase != SLOT_WAIT | slot_turn = s)
  ==>
  var k: slot_t; found: boolean;
  begin
    found := false;
    for j: slot_t do
      if !found & !slots[j].busy then
        k := j;
        found := true;
      end;
    end;
    slots[k].busy := true;
    slots[k].kind := stream[s].kind;
    slots[k].die := stream[s].die;
    if stream[s].kind = WORK then
      slots[k].position := stream[s].position;
    end;
    slots[k].good := true;
    stream[s].slot := k;
    stream[s].phase := FILL;
    slot_turn := Other(s);
  end;

  rule "sector"
    stream[s].phase = FILL
  ==>
  begin
    if stream[s].bad_sector = stream[s].sectors then
      stream[s].dropped := true;
      slots[stream[s].slot].good := false;
    end;
    stream[s].sectors := stream[s].sectors + 1;
    if stream[s].sectors = SECTORS then
      Delivered(s);
      if stream[s].dropped then
        ReleaseSlot(stream[s].slot);
        undefine stream[s].slot;
        stream[s].phase := REPORT;
      else
        stream[s].phase := COMMIT;
      end;
    end;
  end;

  rule "discard sector"
    stream[s].phase = DISCARD
  ==>
  begin
    stream[s].sectors := stream[s].sectors + 1;
    if stream[s].sectors = SECTORS then
      Delivered(s);
      stream[s].phase := REPORT;
    end;
  end;

  rule "commit"
    stream[s].phase = COMMIT
  ==>
  var result: lookup_t;
  begin
    result := Lookup(s, stream[s].die, stream[s].unit, stream[s].index);
    assert HOLD_SAME_DIE = 0 | result = HIT_PASS | result = MISS_PASS "commit refused";
    if result = HIT_PASS | result = MISS_PASS then
      Store(s);
      ClearStream(s);
    else
      Refused(s);
      ReleaseSlot(stream[s].slot);
      undefine stream[s].slot;
      stream[s].phase := REPORT;
    end;
  end;

  rule "report drop"
    stream[s].phase = REPORT & status_count < STATUS_DEPTH
  ==>
  begin
    PushDropReport(s);
    ClearStream(s);
  end;
end;

rule "answer configuration"
  stream[HOST].phase = CONFIG_HOLD & status_count < STATUS_DEPTH & ConfigAnswer() != NOT_YET
==>
begin
  if ConfigAnswer() = APPLIED then
    assert TrackerEmpty() & OwnedSlots() = 0 & !Busy(READBACK) "configuration applied on a busy block";
  end;
  PushReport(CONFIG_ANSWER);
  ClearStream(HOST);
end;

-- channel and completion port

-- channel ready may stay low for any number of steps; a completion that frees
-- its entry waits for room for the unit-complete report
rule "drain plane-page"
  channel_length > 0
  & (status_count < STATUS_DEPTH
     | tracker[slots[channel_queue[0]].die][slots[channel_queue[0]].entry].drained + 1 < UNIT_PAGES)
==>
var k: slot_t; d: die_t; e: entry_t; u: unit_t;
begin
  k := channel_queue[0];
  d := slots[k].die;
  e := slots[k].entry;
  assert slots[k].kind = WORK "faulty plane-page reached the channel";
  assert slots[k].good "corrupted plane-page reached the channel";
  u := PositionUnit(d, slots[k].position);
  if isundefined(loading[d]) then
    loading[d] := u;
  end;
  assert loading[d] = u & slots[k].position % UNIT_PAGES = drained[u] "plane-page out of die order on the channel";
  drained[u] := drained[u] + 1;
  if drained[u] = UNIT_PAGES then
    undefine loading[d];
  end;

  assert tracker[d][e].valid & tracker[d][e].drained < tracker[d][e].next "completion for a plane-page not staged";
  tracker[d][e].drained := tracker[d][e].drained + 1;
  if tracker[d][e].drained = UNIT_PAGES then
    undefine tracker[d][e];
    tracker[d][e].valid := false;
    PushReport(UNIT_DONE);
  end;

  ReleaseSlot(k);
  for j: slot_t do
    if j + 1 < channel_length then
      channel_queue[j] := channel_queue[j + 1];
    end;
  end;
  channel_length := channel_length - 1;
  undefine channel_queue[channel_length];
end;

-- sender reads status and resends what was dropped

rule "read status"
  status_count > 0
==>
var d: die_t; p: position_t; u: unit_t;
begin
  if status[0].kind = FAULT_DROPPED then
    fault_reports := fault_reports + 1;
  end;
  if status[0].kind = WORK_DROPPED then
    d := status[0].die;
    p := status[0].position;
    u := PositionUnit(d, p);
    assert status[0].parity = attempt_parity[d][p] & send_state[d][p] = SENT
           & p % UNIT_PAGES >= stored[u]
      "report does not belong to the latest attempt";
    send_state[d][p] := DROPPED;
  end;

  for j: 0..STATUS_DEPTH - 1 do
    if j + 1 < status_count then
      status[j] := status[j + 1];
    end;
  end;
  status_count := status_count - 1;
  undefine status[status_count];
end;

rule "restart"
  Done()
==>
begin
  assert fault_reports = injected "faulty plane-page not reported";
  Initialise();
end;

-- checks

invariant "one open unit per die"
  forall d: die_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & IsOpen(d, e)) -> !IsOpen(d, f)
      end
    end
  end;

invariant "entry owner"
  forall d: die_t do
    forall e: entry_t do
      tracker[d][e].valid -> (tracker[d][e].owner = UnitOwner(tracker[d][e].unit)
                              & tracker[d][e].drained <= tracker[d][e].next
                              & tracker[d][e].next <= UNIT_PAGES)
    end
  end;

invariant "channel cap"
  OwnedSlots() <= CHANNEL_CAP;

invariant "turn held by a waiting stream"
  forall d: die_t do
    turn_valid[d] -> (stream[turn_owner[d]].phase = HEADER & stream[turn_owner[d]].die = d)
  end;

invariant "slot holders"
  forall k: slot_t do
    slots[k].busy ->
      ((exists s: stream_t do
          (stream[s].phase = FILL | stream[s].phase = COMMIT) & stream[s].slot = k end)
       | (exists j: slot_t do j < channel_length & channel_queue[j] = k end))
  end;

liveness "traffic completes" Done();
