-- Word-line tracker pipeline, one rule firing per clock cycle

const
  DIES: 2;
  ENTRIES_PER_DIE: 2;
  PLANES: 2;
  FOLD_TLC: 1;
  SLOTS: 2;
  LOOKUP_LATENCY: 2;
  COMMIT_LATENCY: 4;
  FAULT_BUDGET: 2;

  -- rule switches, 0 leaves the rule out
  HOLD_OWN_COMMIT: 1;
  HOLD_SAME_DIE: 1;
  HIT_NEEDS_OPEN: 1;
  WAIT_NEEDS_PASS: 1;

  HOST: 0;
  READBACK: 1;

  -- A (die 0, host), B (die 0, read-back fold), C (die 1, host), X (die 0, read-back, outside the order)
  UNIT_A: 0;
  UNIT_B: 1;
  UNIT_C: 2;
  UNIT_X: 3;
  FOLD_PAGES: PLANES + 2 * PLANES * FOLD_TLC;
  MAX_PAGES: FOLD_PAGES;
  MAX_POSITIONS: PLANES + FOLD_PAGES;

type
  stream_t: 0..1;
  die_t: 0..DIES - 1;
  entry_t: 0..ENTRIES_PER_DIE - 1;
  tag_t: 0..3;
  index_t: 0..MAX_PAGES;
  page_t: 0..MAX_PAGES - 1;
  position_t: 0..MAX_POSITIONS - 1;
  holders_t: 0..SLOTS + 2;

  phase_t: enum { IDLE, HEADER, LOOKUP, SLOT_WAIT, DATA, DISCARD };
  kind_t: enum { WORK, EXTRA, OWNER_FAULT, RANGE_FAULT };
  action_t: enum { STALL, SEND_DIE_0, SEND_DIE_1, SEND_EXTRA, SEND_OWNER_FAULT, SEND_RANGE_FAULT, LAST_GOOD, LAST_BAD };
  result_t: enum { NO_OP, HIT_PASS, MISS_PASS, MISS_WAIT, FAIL };
  send_state_t: enum { PENDING, SENDING, DELIVERED, DONE };

  plane_page_t: record
    kind: kind_t;
    die: die_t;
    unit: tag_t;
    index: index_t;
    position: position_t;
    bad: boolean;
  end;

  port_t: record
    phase: phase_t;
    countdown: 0..LOOKUP_LATENCY;
    current: plane_page_t;
    commit_stage: 0..COMMIT_LATENCY;
    committing: plane_page_t;
  end;

  entry_state_t: record
    valid: boolean;
    unit: tag_t;
    owner: stream_t;
    next: index_t;
    staged: array [page_t] of boolean;
    drained: array [page_t] of boolean;
  end;

  drain_t: record
    die: die_t;
    entry: entry_t;
    unit: tag_t;
    index: index_t;
    kind: kind_t;
  end;

var
  port: array [stream_t] of port_t;
  table: array [die_t] of array [entry_t] of entry_state_t;
  fifo: array [0..SLOTS - 1] of drain_t;
  fifo_length: 0..SLOTS;
  slot_turn: stream_t;

  -- sender
  send_state: array [die_t] of array [position_t] of send_state_t;
  extra_stored: 0..PLANES;
  extra_active: boolean;
  faults: 0..FAULT_BUDGET;

  -- references for the checks
  stored: array [tag_t] of index_t;
  drained: array [tag_t] of index_t;
  loading: array [die_t] of tag_t;

-- workload

function UnitPages(u: tag_t): index_t;
begin
  if u = UNIT_B then return FOLD_PAGES; end;
  return PLANES;
end;

function UnitOwner(u: tag_t): stream_t;
begin
  if u = UNIT_A | u = UNIT_C then return HOST; end;
  return READBACK;
end;

function UnitDie(u: tag_t): die_t;
begin
  if u = UNIT_C then return 1; end;
  return 0;
end;

function DiePositions(d: die_t): index_t;
begin
  if d = 0 then return PLANES + FOLD_PAGES; end;
  return PLANES;
end;

function PositionUnit(d: die_t; p: position_t): tag_t;
begin
  if d = 1 then return UNIT_C; end;
  if p < PLANES then return UNIT_A; end;
  return UNIT_B;
end;

function PositionIndex(d: die_t; p: position_t): index_t;
begin
  if d = 0 & p >= PLANES then return p - PLANES; end;
  return p;
end;

-- next position a stream may start: every earlier one has been delivered
function NextPosition(s: stream_t; d: die_t): index_t;
begin
  for p: position_t do
    if p < DiePositions(d) then
      if send_state[d][p] = PENDING then
        if UnitOwner(PositionUnit(d, p)) = s then return p; end;
        return MAX_POSITIONS;
      end;
      if send_state[d][p] = SENDING then return MAX_POSITIONS; end;
    end;
  end;
  return MAX_POSITIONS;
end;

function Other(s: stream_t): stream_t;
begin
  return 1 - s;
end;

-- tracker rules

function IsOpen(d: die_t; e: entry_t): boolean;
begin
  return table[d][e].valid & table[d][e].next < UnitPages(table[d][e].unit);
end;

function Check(s: stream_t; pp: plane_page_t): result_t;
var d: die_t;
begin
  d := pp.die;
  for e: entry_t do
    if table[d][e].valid & table[d][e].unit = pp.unit then
      if table[d][e].owner = s & table[d][e].next = pp.index
         & (HIT_NEEDS_OPEN = 0 | table[d][e].next < UnitPages(pp.unit)) then
        return HIT_PASS;
      end;
      return FAIL;
    end;
  end;

  if WAIT_NEEDS_PASS = 0 & (forall e: entry_t do table[d][e].valid end) then
    return MISS_WAIT;
  end;
  if pp.index = 0 & !(exists e: entry_t do IsOpen(d, e) end) then
    if forall e: entry_t do table[d][e].valid end then
      return MISS_WAIT;
    end;
    return MISS_PASS;
  end;
  return FAIL;
end;

function HitEntry(pp: plane_page_t): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if table[pp.die][e].valid & table[pp.die][e].unit = pp.unit then found := e; end;
  end;
  return found;
end;

function FreeEntry(d: die_t): entry_t;
var found: entry_t; seen: boolean;
begin
  seen := false;
  for e: entry_t do
    if !seen & !table[d][e].valid then
      found := e;
      seen := true;
    end;
  end;
  return found;
end;

-- passed its lookup, commit not yet visible
function InFlight(s: stream_t; d: die_t): boolean;
begin
  return ((port[s].phase = SLOT_WAIT | port[s].phase = DATA) & port[s].current.die = d)
         | (port[s].commit_stage > 0 & port[s].committing.die = d);
end;

function LookupReady(s: stream_t): boolean;
begin
  if port[s].phase != LOOKUP then return false; end;
  if HOLD_OWN_COMMIT = 1 & port[s].commit_stage > 0 then return false; end;
  if HOLD_SAME_DIE = 1 & InFlight(Other(s), port[s].current.die) then return false; end;
  return true;
end;

-- same-cycle lookups of one die: port 0 goes first
function LookupAllowed(s: stream_t): boolean;
begin
  if !LookupReady(s) then return false; end;
  if HOLD_SAME_DIE = 1 & s = READBACK & LookupReady(HOST) then
    if port[HOST].current.die = port[s].current.die then return false; end;
  end;
  return true;
end;

function Holders(): holders_t;
var count: holders_t;
begin
  count := fifo_length;
  for s: stream_t do
    if port[s].phase = DATA then count := count + 1; end;
    if port[s].commit_stage > 0 then count := count + 1; end;
  end;
  return count;
end;

function TableEmpty(): boolean;
begin
  return forall d: die_t do forall e: entry_t do !table[d][e].valid end end;
end;

function Done(): boolean;
begin
  return (forall d: die_t do forall p: position_t do
            p >= DiePositions(d) | send_state[d][p] = DONE end end)
         & (forall s: stream_t do port[s].phase = IDLE & port[s].commit_stage = 0 end)
         & fifo_length = 0 & TableEmpty() & !extra_active;
end;

-- sender actions

function ActionValid(s: stream_t; a: action_t): boolean;
begin
  switch a
  case STALL:
    return true;
  case SEND_DIE_0:
    return port[s].phase = IDLE & NextPosition(s, 0) < MAX_POSITIONS;
  case SEND_DIE_1:
    return port[s].phase = IDLE & NextPosition(s, 1) < MAX_POSITIONS;
  case SEND_EXTRA:
    return s = READBACK & port[s].phase = IDLE
           & ((!extra_active & faults < FAULT_BUDGET)
              | (extra_active & extra_stored > 0 & extra_stored < PLANES & port[s].commit_stage = 0));
  case SEND_OWNER_FAULT, SEND_RANGE_FAULT:
    return port[s].phase = IDLE & faults < FAULT_BUDGET;
  case LAST_GOOD:
    return port[s].phase = DATA | port[s].phase = DISCARD;
  case LAST_BAD:
    return port[s].phase = DATA & port[s].current.kind = WORK & faults < FAULT_BUDGET;
  end;
  return false;
end;

function FaultCost(a: action_t): 0..1;
begin
  if a = SEND_OWNER_FAULT | a = SEND_RANGE_FAULT | a = LAST_BAD then return 1; end;
  if a = SEND_EXTRA & !extra_active then return 1; end;
  return 0;
end;

procedure Start(s: stream_t; a: action_t; position: position_t);
var pp: plane_page_t; d: die_t;
begin
  undefine pp;
  pp.bad := false;
  switch a
  case SEND_DIE_0, SEND_DIE_1:
    if a = SEND_DIE_0 then d := 0; else d := 1; end;
    pp.kind := WORK;
    pp.die := d;
    pp.position := position;
    pp.unit := PositionUnit(d, pp.position);
    pp.index := PositionIndex(d, pp.position);
    send_state[d][pp.position] := SENDING;
  case SEND_EXTRA:
    pp.kind := EXTRA;
    pp.die := UnitDie(UNIT_X);
    pp.unit := UNIT_X;
    pp.index := extra_stored;
    if !extra_active then
      extra_active := true;
      faults := faults + 1;
    end;
  case SEND_OWNER_FAULT:
    pp.kind := OWNER_FAULT;
    if s = HOST then pp.unit := UNIT_B; else pp.unit := UNIT_A; end;
    pp.die := UnitDie(pp.unit);
    pp.index := 1;
    faults := faults + 1;
  case SEND_RANGE_FAULT:
    pp.kind := RANGE_FAULT;
    if s = HOST then pp.unit := UNIT_A; else pp.unit := UNIT_B; end;
    pp.die := UnitDie(pp.unit);
    pp.index := UnitPages(pp.unit);
    faults := faults + 1;
  end;

  port[s].current := pp;
  if LOOKUP_LATENCY > 1 then
    port[s].phase := HEADER;
    port[s].countdown := LOOKUP_LATENCY - 1;
  else
    port[s].phase := LOOKUP;
  end;
end;

-- the sender learns the fate of every plane-page and resends what was refused
procedure Refused(pp: plane_page_t);
begin
  assert pp.kind != WORK | faults > 0 "correct plane-page refused as an order violation";
  if pp.kind = WORK then
    send_state[pp.die][pp.position] := PENDING;
  end;
  if pp.kind = EXTRA & pp.index = 0 then
    extra_active := false;
  end;
end;

procedure Stored(s: stream_t; pp: plane_page_t);
begin
  assert pp.kind = WORK | pp.kind = EXTRA "faulty plane-page stored";
  assert UnitOwner(pp.unit) = s "plane-page stored for a unit its stream does not own";
  assert pp.index = stored[pp.unit] "plane-page stored out of die order";
  stored[pp.unit] := stored[pp.unit] + 1;
  if pp.kind = WORK then
    send_state[pp.die][pp.position] := DONE;
  else
    extra_stored := extra_stored + 1;
  end;
end;

procedure Initialise();
begin
  for s: stream_t do
    undefine port[s];
    port[s].phase := IDLE;
    port[s].commit_stage := 0;
  end;
  for d: die_t do
    for e: entry_t do
      undefine table[d][e];
      table[d][e].valid := false;
    end;
    undefine loading[d];
    for p: position_t do
      send_state[d][p] := PENDING;
    end;
  end;
  undefine fifo;
  fifo_length := 0;
  slot_turn := HOST;
  extra_stored := 0;
  extra_active := false;
  faults := 0;
  for u: tag_t do
    stored[u] := 0;
    drained[u] := 0;
  end;
end;

startstate "reset"
  Initialise();
end;

-- one clock cycle: every decision is taken on the registers as they are at the start of the cycle

ruleset host_action: action_t; readback_action: action_t; completion: boolean do
  rule "cycle"
    ActionValid(HOST, host_action) & ActionValid(READBACK, readback_action)
    & faults + FaultCost(host_action) + FaultCost(readback_action) <= FAULT_BUDGET
    & (!completion | fifo_length > 0)
  ==>
  var
    commit_result: array [stream_t] of result_t;
    lookup_result: array [stream_t] of result_t;
    commit_entry: array [stream_t] of entry_t;
    claim: array [stream_t] of boolean;
    holders: holders_t;
    freed: boolean;
    head: drain_t;
    action: array [stream_t] of action_t;
    position: array [stream_t] of position_t;
    pp: plane_page_t;
    d: die_t;
    e: entry_t;
  begin
    action[HOST] := host_action;
    action[READBACK] := readback_action;
    for s: stream_t do
      if action[s] = SEND_DIE_0 then position[s] := NextPosition(s, 0); end;
      if action[s] = SEND_DIE_1 then position[s] := NextPosition(s, 1); end;
    end;
    holders := Holders();

    -- table stage of both intake ports
    for s: stream_t do
      commit_result[s] := NO_OP;
      if port[s].commit_stage = 1 & !port[s].committing.bad then
        commit_result[s] := Check(s, port[s].committing);
        if commit_result[s] = MISS_WAIT then commit_result[s] := FAIL; end;
        if commit_result[s] = HIT_PASS then
          commit_entry[s] := HitEntry(port[s].committing);
        elsif commit_result[s] = MISS_PASS then
          commit_entry[s] := FreeEntry(port[s].committing.die);
        end;
      end;
      lookup_result[s] := NO_OP;
      if LookupAllowed(s) then
        lookup_result[s] := Check(s, port[s].current);
      end;
    end;

    if commit_result[HOST] != NO_OP & commit_result[READBACK] != NO_OP
       & port[HOST].committing.die = port[READBACK].committing.die then
      commit_result[READBACK] := FAIL;
      undefine commit_entry[READBACK];
    end;

    -- slot grant, round robin
    for s: stream_t do
      claim[s] := port[s].phase = SLOT_WAIT & holders < SLOTS
                  & (port[Other(s)].phase != SLOT_WAIT | slot_turn = s);
    end;

    -- completion port
    freed := false;
    if completion then
      head := fifo[0];
      d := head.die;
      e := head.entry;
      assert head.kind = WORK | head.kind = EXTRA "faulty plane-page reached the channel";
      if isundefined(loading[d]) then loading[d] := head.unit; end;
      assert loading[d] = head.unit & head.index = drained[head.unit] "plane-page out of die order on the channel";
      drained[head.unit] := drained[head.unit] + 1;
      if drained[head.unit] = UnitPages(head.unit) then undefine loading[d]; end;

      assert table[d][e].valid & table[d][e].unit = head.unit
             & table[d][e].staged[head.index] & !table[d][e].drained[head.index]
             "completion for a plane-page not staged";
      table[d][e].drained[head.index] := true;
      if forall i: page_t do i >= UnitPages(head.unit) | table[d][e].drained[i] end then
        freed := true;
        undefine table[d][e];
        table[d][e].valid := false;
      end;

      for j: 0..SLOTS - 1 do
        if j + 1 < fifo_length then fifo[j] := fifo[j + 1]; end;
      end;
      fifo_length := fifo_length - 1;
      undefine fifo[fifo_length];
      if head.kind = EXTRA & drained[UNIT_X] = PLANES then
        extra_active := false;
        extra_stored := 0;
        stored[UNIT_X] := 0;
        drained[UNIT_X] := 0;
      end;
    end;

    -- commits, merged with the completion; port 0 enters the channel queue first
    for s: stream_t do
      if port[s].commit_stage = 1 then
        pp := port[s].committing;
        if pp.bad then
          Refused(pp);
        elsif commit_result[s] = FAIL then
          Refused(pp);
        else
          d := pp.die;
          e := commit_entry[s];
          assert !(freed & head.die = d & head.entry = e) "commit merged into an entry freed in the same cycle";
          Stored(s, pp);
          if commit_result[s] = MISS_PASS then
            table[d][e].valid := true;
            table[d][e].unit := pp.unit;
            table[d][e].owner := s;
            for i: page_t do
              table[d][e].staged[i] := false;
              table[d][e].drained[i] := false;
            end;
          end;
          table[d][e].staged[pp.index] := true;
          table[d][e].next := pp.index + 1;

          fifo[fifo_length].die := d;
          fifo[fifo_length].entry := e;
          fifo[fifo_length].unit := pp.unit;
          fifo[fifo_length].index := pp.index;
          fifo[fifo_length].kind := pp.kind;
          fifo_length := fifo_length + 1;
        end;
        port[s].commit_stage := 0;
        undefine port[s].committing;
      elsif port[s].commit_stage > 1 then
        port[s].commit_stage := port[s].commit_stage - 1;
      end;
    end;

    -- intake ports
    for s: stream_t do
      switch port[s].phase
      case HEADER:
        port[s].countdown := port[s].countdown - 1;
        if port[s].countdown = 0 then
          port[s].phase := LOOKUP;
          undefine port[s].countdown;
        end;
      case LOOKUP:
        if lookup_result[s] = HIT_PASS | lookup_result[s] = MISS_PASS then
          port[s].phase := SLOT_WAIT;
        elsif lookup_result[s] = FAIL then
          assert port[s].current.kind != WORK | faults > 0 "correct plane-page refused as an order violation";
          port[s].phase := DISCARD;
        end;
      case SLOT_WAIT:
        if claim[s] then
          port[s].phase := DATA;
          slot_turn := Other(s);
        end;
      case IDLE:
        if action[s] != STALL then
          Start(s, action[s], position[s]);
        end;
      case DATA:
        if action[s] = LAST_GOOD | action[s] = LAST_BAD then
          assert port[s].commit_stage = 0 "second commit in the pipe";
          pp := port[s].current;
          pp.bad := action[s] = LAST_BAD;
          if pp.bad then faults := faults + 1; end;
          if pp.kind = WORK then send_state[pp.die][pp.position] := DELIVERED; end;
          port[s].committing := pp;
          port[s].commit_stage := COMMIT_LATENCY;
          port[s].phase := IDLE;
          undefine port[s].current;
        end;
      case DISCARD:
        if action[s] = LAST_GOOD then
          Refused(port[s].current);
          port[s].phase := IDLE;
          undefine port[s].current;
        end;
      end;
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
  forall d: die_t do
    forall e: entry_t do
      forall f: entry_t do
        (e != f & IsOpen(d, e)) -> !IsOpen(d, f)
      end
    end
  end;

invariant "entry bitmaps"
  forall d: die_t do
    forall e: entry_t do
      table[d][e].valid ->
        (table[d][e].owner = UnitOwner(table[d][e].unit)
         & table[d][e].next <= UnitPages(table[d][e].unit)
         & forall i: page_t do
             (table[d][e].staged[i] = (i < table[d][e].next))
             & (table[d][e].drained[i] -> table[d][e].staged[i])
           end)
    end
  end;

invariant "slot cap"
  Holders() <= SLOTS;

liveness "traffic completes" Done();
