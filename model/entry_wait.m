-- Entry wait on a full die: both intakes, one tracker group and its channel, cycle by cycle

const
  ENTRIES_PER_DIE: 1;
  UNIT_PAGES: 1;
  HOST_UNITS: 2;
  READBACK_UNITS: 1;
  CHANNEL_SLOTS: 2;
  COMPLETIONS: 2;
  FAULT_BUDGET: 1;

  -- 0 keeps the sender in die order apart from resends
  EARLY_HEADERS: 1;

  -- 1 puts back the first hold, which covers the whole LOOKUP state, and the commit re-check
  FIRST_HOLD: 0;

  -- 0 leaves out the die's turn
  DIE_TURN: 1;

  -- an intake loses fewer than LOST_BOUND lookups while an entry is free, and is served
  -- within LATE_BOUND cycles of an entry falling due to it
  LOST_BOUND: 2;
  LATE_BOUND: 3;

  HOST: 0;
  READBACK: 1;

  UNITS: HOST_UNITS + READBACK_UNITS;
  POSITIONS: UNITS * UNIT_PAGES;

type
  stream_t: 0..1;
  entry_t: 0..ENTRIES_PER_DIE - 1;
  unit_t: 0..UNITS - 1;
  index_t: 0..UNIT_PAGES - 1;
  count_t: 0..UNIT_PAGES;
  position_t: 0..POSITIONS - 1;
  pointer_t: 0..POSITIONS;

  intake_state_t: enum { IDLE, CHECK, LOOKUP, CLAIM, FILL, COMMIT, RESOLVE, DROP };
  action_t: enum { STALL, HEADER, EARLY_HEADER, OWNER_HEADER, LAST_GOOD, LAST_BAD };
  send_state_t: enum { UNSENT, SENDING, SENT, DROPPED };

  intake_t: record
    state: intake_state_t;
    work: boolean;
    unit: unit_t;
    index: index_t;
    position: position_t;
  end;

  -- key, hold and result registers of one tracker port
  port_t: record
    key_valid: boolean;
    key_commit: boolean;
    held: boolean;
    result_valid: boolean;
    result_pass: boolean;
    result_wait: boolean;
    result_entry: entry_t;
    granted: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    unit: unit_t;
    owner: stream_t;
    next: count_t;
    drained: count_t;
  end;

  staged_t: record
    entry: entry_t;
    unit: unit_t;
    index: index_t;
  end;

  -- bound checks of one intake, from its first waiting lookup to its pass or failure
  wait_t: record
    waiting: boolean;
    lost: 0..LOST_BOUND;
    frees: 0..2;
    late: 0..LATE_BOUND + 1;
  end;

var
  intake: array [stream_t] of intake_t;
  port: array [stream_t] of port_t;
  table: array [entry_t] of entry_state_t;
  turn_valid: boolean;
  turn_owner: stream_t;
  slot_turn: stream_t;
  queue: array [0..CHANNEL_SLOTS - 1] of staged_t;
  queue_length: 0..CHANNEL_SLOTS;
  completions: array [0..COMPLETIONS - 1] of staged_t;
  completion_length: 0..COMPLETIONS;

  -- sender
  send_state: array [position_t] of send_state_t;
  report_due: array [position_t] of boolean;
  faults: 0..FAULT_BUDGET;

  -- references for the checks
  stored: array [unit_t] of count_t;
  drained: array [unit_t] of count_t;
  loading: unit_t;
  bound: array [stream_t] of wait_t;
  passed_before: array [stream_t] of boolean;

-- workload

function UnitOwner(u: unit_t): stream_t;
begin
  if u >= HOST_UNITS then return READBACK; end;
  return HOST;
end;

function PositionUnit(p: position_t): unit_t;
begin
  return p / UNIT_PAGES;
end;

-- die order: lowest position not yet delivered, POSITIONS when all are
function NextPosition(): pointer_t;
begin
  for p: position_t do
    if send_state[p] != SENT then return p; end;
  end;
  return POSITIONS;
end;

-- a stream's own next position, which it can send ahead of die order as a fault
function OwnNext(s: stream_t): pointer_t;
begin
  for p: position_t do
    if send_state[p] != SENT & UnitOwner(PositionUnit(p)) = s then return p; end;
  end;
  return POSITIONS;
end;

function Other(s: stream_t): stream_t;
begin
  return 1 - s;
end;

-- last plane-page of a unit of the other stream: the host's in die order, or the read-back's first
function OwnerFaultUnit(s: stream_t): unit_t;
var p: pointer_t;
begin
  if s = HOST then return HOST_UNITS; end;
  p := NextPosition();
  if p < POSITIONS then
    if UnitOwner(PositionUnit(p)) = HOST then return PositionUnit(p); end;
  end;
  return 0;
end;

-- tracker rules

function IsOpen(e: entry_t): boolean;
begin
  return table[e].valid & table[e].next < UNIT_PAGES;
end;

function AnyFree(): boolean;
begin
  return exists e: entry_t do !table[e].valid end;
end;

function AnyOpen(): boolean;
begin
  return exists e: entry_t do IsOpen(e) end;
end;

function Hit(u: unit_t): boolean;
begin
  return exists e: entry_t do table[e].valid & table[e].unit = u end;
end;

function HitEntry(u: unit_t): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if table[e].valid & table[e].unit = u then found := e; end;
  end;
  return found;
end;

function FreeEntry(): entry_t;
var found: entry_t; seen: boolean;
begin
  seen := false;
  for e: entry_t do
    if !seen & !table[e].valid then
      found := e;
      seen := true;
    end;
  end;
  return found;
end;

function Passes(s: stream_t): boolean;
var e: entry_t;
begin
  if Hit(intake[s].unit) then
    e := HitEntry(intake[s].unit);
    return table[e].owner = s & table[e].next = intake[s].index;
  end;
  return intake[s].index = 0 & !AnyOpen() & AnyFree();
end;

function WaitsForEntry(s: stream_t): boolean;
begin
  return !Hit(intake[s].unit) & intake[s].index = 0 & !AnyOpen() & !AnyFree();
end;

-- die flag that an intake raises toward the other intake's lookups
function Holds(s: stream_t): boolean;
begin
  switch intake[s].state
  case LOOKUP:
    return FIRST_HOLD = 1 | port[s].result_pass;
  case CLAIM, FILL, COMMIT:
    return true;
  end;
  return false;
end;

-- a plane-page of the die past a passing lookup and before its commit or drop
function Passed(s: stream_t): boolean;
begin
  switch intake[s].state
  case LOOKUP:
    return port[s].result_pass;
  case CLAIM, FILL, COMMIT:
    return true;
  end;
  return false;
end;

function OtherAhead(s: stream_t): boolean;
begin
  return Passed(Other(s));
end;

function Waiting(s: stream_t): boolean;
begin
  return intake[s].state = CHECK | (intake[s].state = LOOKUP & !port[s].result_pass);
end;

function Holders(): 0..CHANNEL_SLOTS + 2;
var count: 0..CHANNEL_SLOTS + 2;
begin
  count := queue_length;
  for s: stream_t do
    if intake[s].state = FILL | intake[s].state = COMMIT | intake[s].state = RESOLVE then
      count := count + 1;
    end;
  end;
  return count;
end;

function TableEmpty(): boolean;
begin
  return forall e: entry_t do !table[e].valid end;
end;

function Done(): boolean;
begin
  return NextPosition() = POSITIONS
         & (forall u: unit_t do drained[u] = UNIT_PAGES end)
         & (forall s: stream_t do intake[s].state = IDLE end)
         & (forall p: position_t do !report_due[p] end)
         & queue_length = 0 & completion_length = 0 & TableEmpty();
end;

-- sender actions

function ActionValid(s: stream_t; a: action_t): boolean;
var p: pointer_t;
begin
  switch a
  case STALL:
    return true;
  case HEADER:
    p := NextPosition();
    return intake[s].state = IDLE & p < POSITIONS
           & UnitOwner(PositionUnit(p)) = s & send_state[p] != SENDING;
  case EARLY_HEADER:
    p := OwnNext(s);
    return EARLY_HEADERS = 1 & intake[s].state = IDLE & p < POSITIONS & p != NextPosition();
  case OWNER_HEADER:
    return intake[s].state = IDLE & UNIT_PAGES > 1;
  case LAST_GOOD:
    return intake[s].state = FILL | intake[s].state = DROP;
  case LAST_BAD:
    return intake[s].state = FILL;
  end;
  return false;
end;

function FaultCost(a: action_t): 0..1;
begin
  if a = LAST_BAD | a = EARLY_HEADER | a = OWNER_HEADER then return 1; end;
  return 0;
end;

procedure ClearIntake(s: stream_t);
begin
  undefine intake[s];
  intake[s].state := IDLE;
end;

procedure Refused(s: stream_t);
begin
  assert faults > 0 "correct plane-page refused as an order violation";
end;

-- the sender resends a failed plane-page once it has been delivered and its report read
procedure Reported(s: stream_t);
begin
  if intake[s].work then
    send_state[intake[s].position] := SENT;
    report_due[intake[s].position] := true;
  end;
end;

procedure Store(s: stream_t; e: entry_t);
var u: unit_t;
begin
  u := intake[s].unit;
  assert intake[s].work & UnitOwner(u) = s "plane-page stored for a unit its stream does not own";
  assert intake[s].index = stored[u] "plane-page stored out of die order";
  assert table[e].valid & table[e].unit = u "commit found no entry";
  stored[u] := stored[u] + 1;
  queue[queue_length].entry := e;
  queue[queue_length].unit := u;
  queue[queue_length].index := intake[s].index;
  queue_length := queue_length + 1;
end;

procedure ClearBound(s: stream_t);
begin
  bound[s].waiting := false;
  bound[s].lost := 0;
  bound[s].frees := 0;
  bound[s].late := 0;
end;

procedure Initialise();
begin
  for s: stream_t do
    ClearIntake(s);
    undefine port[s];
    port[s].key_valid := false;
    port[s].key_commit := false;
    port[s].held := false;
    port[s].result_valid := false;
    port[s].result_pass := false;
    port[s].result_wait := false;
    port[s].granted := false;
    ClearBound(s);
    passed_before[s] := false;
  end;
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  turn_valid := false;
  undefine turn_owner;
  slot_turn := HOST;
  undefine queue;
  queue_length := 0;
  undefine completions;
  completion_length := 0;
  for p: position_t do
    send_state[p] := UNSENT;
    report_due[p] := false;
  end;
  faults := 0;
  for u: unit_t do
    stored[u] := 0;
    drained[u] := 0;
  end;
  undefine loading;
end;

startstate "reset"
  Initialise();
end;

-- one clock cycle: every decision is taken on the registers as they are at the start of the cycle

ruleset host_action: action_t; readback_action: action_t; drain: boolean; complete: boolean do
  rule "cycle"
    ActionValid(HOST, host_action) & ActionValid(READBACK, readback_action)
    & faults + FaultCost(host_action) + FaultCost(readback_action) <= FAULT_BUDGET
    & (!drain | (queue_length > 0 & completion_length < COMPLETIONS))
    & (!complete | completion_length > 0)
  ==>
  var
    action: array [stream_t] of action_t;
    hold: array [stream_t] of boolean;
    passed: array [stream_t] of boolean;
    key: array [stream_t] of boolean;
    key_commit: array [stream_t] of boolean;
    look: array [stream_t] of boolean;
    stop: array [stream_t] of boolean;
    block: array [stream_t] of boolean;
    pass: array [stream_t] of boolean;
    waits: array [stream_t] of boolean;
    commit: array [stream_t] of boolean;
    due: array [stream_t] of boolean;
    claim: array [stream_t] of boolean;
    next_port: array [stream_t] of port_t;
    holders: 0..CHANNEL_SLOTS + 2;
    turn_done: boolean;
    allocated: boolean;
    allocated_entry: entry_t;
    freed: boolean;
    head: staged_t;
    target: entry_t;
    p: position_t;
  begin
    action[HOST] := host_action;
    action[READBACK] := readback_action;
    holders := Holders();
    for s: stream_t do
      hold[s] := Holds(s);
      passed[s] := Passed(s);
      key[s] := intake[s].state = CHECK | intake[s].state = COMMIT;
      key_commit[s] := intake[s].state = COMMIT;
      due[s] := bound[s].waiting & Waiting(s) & !OtherAhead(s)
                & (bound[s].frees = 2 | (turn_valid & turn_owner = s & AnyFree()));
    end;

    -- tracker group, on the keys registered in the cycle before
    for s: stream_t do
      if port[s].key_valid then
        assert (port[s].key_commit & intake[s].state = RESOLVE)
               | (!port[s].key_commit & intake[s].state = LOOKUP) "key of a plane-page that moved on";
      end;
      look[s] := port[s].key_valid & !port[s].key_commit;
      commit[s] := port[s].key_valid & port[s].key_commit;
      pass[s] := port[s].key_valid & Passes(s);
      block[s] := DIE_TURN = 1 & turn_valid & turn_owner != s;
    end;

    if FIRST_HOLD = 0 then
      stop[HOST] := look[HOST] & (port[READBACK].held | port[READBACK].granted | block[HOST]);
      stop[READBACK] := look[READBACK]
                        & (port[HOST].held | port[HOST].granted | block[READBACK]
                           | (look[HOST] & !block[HOST]));
      assert !(commit[HOST] & commit[READBACK]) "both intakes commit to the die in one cycle";
      for s: stream_t do
        assert !commit[s] | pass[s] "commit refused";
      end;
    else
      stop[HOST] := look[HOST] & port[READBACK].held;
      stop[READBACK] := look[READBACK] & (port[HOST].held | look[HOST]);
      if commit[HOST] & commit[READBACK] then
        pass[READBACK] := false;
      end;
    end;

    for s: stream_t do
      waits[s] := look[s] & (WaitsForEntry(s) | stop[s]);
      undefine next_port[s];
      next_port[s].result_valid := port[s].key_valid;
      next_port[s].result_pass := pass[s] & !stop[s];
      next_port[s].result_wait := waits[s];
      next_port[s].granted := FIRST_HOLD = 0 & look[s] & pass[s] & !stop[s];
      if port[s].key_valid & Hit(intake[s].unit) then
        next_port[s].result_entry := HitEntry(intake[s].unit);
      elsif port[s].key_valid & AnyFree() then
        next_port[s].result_entry := FreeEntry();
      end;
    end;

    -- die turn
    if DIE_TURN = 1 then
      if turn_valid then
        turn_done := look[turn_owner] & !waits[turn_owner];
        if turn_done then
          turn_valid := false;
          undefine turn_owner;
        end;
      elsif waits[HOST] | waits[READBACK] then
        turn_valid := true;
        if waits[HOST] then turn_owner := HOST; else turn_owner := READBACK; end;
      end;
    end;

    -- bound checks: lookups lost while an entry is free and nothing of the other intake is ahead,
    -- and cycles that a waiting intake goes unserved while an entry is due to it
    for s: stream_t do
      if look[s] then
        if waits[s] then
          bound[s].waiting := true;
          if AnyFree() & !OtherAhead(s) & !passed_before[Other(s)]
             & !next_port[Other(s)].result_pass then
            bound[s].lost := bound[s].lost + 1;
          end;
        else
          ClearBound(s);
        end;
      end;
      if due[s] & !(look[s] & !waits[s]) then
        bound[s].late := bound[s].late + 1;
      else
        bound[s].late := 0;
      end;
    end;

    -- commits
    allocated := false;
    for s: stream_t do
      if commit[s] & pass[s] then
        if Hit(intake[s].unit) then
          target := HitEntry(intake[s].unit);
          table[target].next := table[target].next + 1;
        else
          allocated := true;
          allocated_entry := FreeEntry();
          table[allocated_entry].valid := true;
          table[allocated_entry].unit := intake[s].unit;
          table[allocated_entry].owner := s;
          table[allocated_entry].next := 1;
          table[allocated_entry].drained := 0;
        end;
      end;
    end;

    -- completion port, merged with the commits
    freed := false;
    if complete then
      head := completions[0];
      assert table[head.entry].valid & table[head.entry].unit = head.unit
             & table[head.entry].drained = head.index & head.index < table[head.entry].next
             "completion for a plane-page not staged";
      assert !(allocated & allocated_entry = head.entry) "entry allocated and freed in one cycle";
      table[head.entry].drained := table[head.entry].drained + 1;
      if table[head.entry].drained = UNIT_PAGES then
        freed := true;
        undefine table[head.entry];
        table[head.entry].valid := false;
      end;
      for j: 0..COMPLETIONS - 1 do
        if j + 1 < completion_length then completions[j] := completions[j + 1]; end;
      end;
      completion_length := completion_length - 1;
      undefine completions[completion_length];
    end;
    if freed then
      for s: stream_t do
        if bound[s].waiting & bound[s].frees < 2 then bound[s].frees := bound[s].frees + 1; end;
      end;
    end;

    -- channel: the head plane-page leaves, its slot frees and its completion waits
    if drain then
      head := queue[0];
      if isundefined(loading) then loading := head.unit; end;
      assert loading = head.unit & head.index = drained[head.unit] "plane-page out of die order on the channel";
      drained[head.unit] := drained[head.unit] + 1;
      if drained[head.unit] = UNIT_PAGES then undefine loading; end;
      completions[completion_length] := head;
      completion_length := completion_length + 1;
      for j: 0..CHANNEL_SLOTS - 1 do
        if j + 1 < queue_length then queue[j] := queue[j + 1]; end;
      end;
      queue_length := queue_length - 1;
      undefine queue[queue_length];
    end;

    -- slot grant, in turn
    for s: stream_t do
      claim[s] := intake[s].state = CLAIM & holders < CHANNEL_SLOTS
                  & (intake[Other(s)].state != CLAIM | slot_turn = s);
    end;

    -- intakes, the host's first into the channel queue
    for s: stream_t do
      switch intake[s].state
      case IDLE:
        if action[s] = HEADER | action[s] = EARLY_HEADER then
          if action[s] = HEADER then p := NextPosition(); else p := OwnNext(s); end;
          faults := faults + FaultCost(action[s]);
          send_state[p] := SENDING;
          intake[s].state := CHECK;
          intake[s].work := true;
          intake[s].position := p;
          intake[s].unit := PositionUnit(p);
          intake[s].index := p % UNIT_PAGES;
        elsif action[s] = OWNER_HEADER then
          faults := faults + 1;
          intake[s].state := CHECK;
          intake[s].work := false;
          intake[s].unit := OwnerFaultUnit(s);
          intake[s].index := UNIT_PAGES - 1;
        end;
      case CHECK:
        intake[s].state := LOOKUP;
      case LOOKUP:
        if port[s].result_valid then
          if port[s].result_pass then
            intake[s].state := CLAIM;
          elsif port[s].result_wait then
            intake[s].state := CHECK;
          else
            Refused(s);
            intake[s].state := DROP;
          end;
        end;
      case CLAIM:
        if claim[s] then
          intake[s].state := FILL;
          slot_turn := Other(s);
        end;
      case FILL:
        if action[s] = LAST_GOOD then
          if intake[s].work then send_state[intake[s].position] := SENT; end;
          intake[s].state := COMMIT;
        elsif action[s] = LAST_BAD then
          faults := faults + 1;
          Reported(s);
          ClearIntake(s);
        end;
      case COMMIT:
        intake[s].state := RESOLVE;
      case RESOLVE:
        if port[s].result_valid then
          if port[s].result_pass | FIRST_HOLD = 0 then
            Store(s, port[s].result_entry);
          else
            Refused(s);
            Reported(s);
          end;
          ClearIntake(s);
        end;
      case DROP:
        if action[s] = LAST_GOOD then
          Reported(s);
          ClearIntake(s);
        end;
      end;
    end;

    -- registers for the next cycle
    for s: stream_t do
      next_port[s].key_valid := key[s];
      next_port[s].key_commit := key_commit[s];
      next_port[s].held := hold[s];
      passed_before[s] := passed[s];
      port[s] := next_port[s];
    end;
  end;
end;

rule "read report"
  exists p: position_t do report_due[p] end
==>
begin
  for p: position_t do
    if report_due[p] then
      report_due[p] := false;
      send_state[p] := DROPPED;
      return;
    end;
  end;
end;

rule "restart"
  Done()
==>
begin
  Initialise();
end;

-- checks

invariant "one open unit per die"
  forall e: entry_t do
    forall f: entry_t do
      (e != f & IsOpen(e)) -> !IsOpen(f)
    end
  end;

invariant "entry owner"
  forall e: entry_t do
    table[e].valid -> (table[e].owner = UnitOwner(table[e].unit)
                       & table[e].drained <= table[e].next
                       & table[e].next <= UNIT_PAGES)
  end;

invariant "slot cap"
  Holders() <= CHANNEL_SLOTS;

invariant "turn held by a waiting intake"
  turn_valid -> (intake[turn_owner].state = CHECK | intake[turn_owner].state = LOOKUP);

invariant "waiting lookup served"
  forall s: stream_t do bound[s].lost < LOST_BOUND end;

invariant "served by the second entry freed"
  forall s: stream_t do bound[s].late <= LATE_BOUND end;

liveness "traffic completes" Done();
