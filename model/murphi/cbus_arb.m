const
  ENGINES: 3;
  TARGETS: 2;
  DEPTH: 2;
  PULL_DEPTH: 2;
  BOUND: 4;
  USE_MASK: true;
  LOCKOUT: false;

  -- target 0 stands for qdr0 on clk_half, target 1 for hash on clk_qtr
  QDR0: 0;
  HASH: 1;

type
  engine_t: 0..ENGINES - 1;
  target_t: 0..TARGETS - 1;
  bus_t: 0..1;
  hold_t: enum { EMPTY, ACCEPTED, FULL };
  pop_t: 0..(1 << TARGETS) - 1;

  command_t: record
    target: target_t;
    write: boolean;
  end;

var
  hold_state: array [engine_t] of hold_t;
  hold: array [engine_t] of command_t;

  grant_valid: array [bus_t] of boolean;
  grant_engine: array [bus_t] of engine_t;

  bus_valid: array [bus_t] of boolean;
  bus_command: array [bus_t] of command_t;

  queue_count: array [target_t] of 0..DEPTH;
  pull_count: 0..PULL_DEPTH;

  queue_credit: array [target_t] of 0..DEPTH;
  pull_credit: 0..PULL_DEPTH;
  pointer: engine_t;
  mask: array [target_t] of array [engine_t] of boolean;

  phase: 0..3;

  -- grants of the waiting engine's target to other engines
  bypass: array [engine_t] of 0..BOUND + 1;

function target_edge(t: target_t): boolean;
begin
  if t = HASH then
    return phase = 3;
  end;
  return phase % 2 = 1;
end;

function granted_last_cycle(e: engine_t): boolean;
begin
  for b: bus_t do
    if grant_valid[b] & grant_engine[b] = e then
      return true;
    end;
  end;
  return false;
end;

function requesting(e: engine_t): boolean;
begin
  return hold_state[e] = FULL & !granted_last_cycle(e);
end;

startstate "reset"
begin
  for e: engine_t do
    hold_state[e] := EMPTY;
    undefine hold[e];
    undefine bypass[e];
  end;
  for b: bus_t do
    grant_valid[b] := false;
    undefine grant_engine[b];
    bus_valid[b] := false;
    undefine bus_command[b];
  end;
  for t: target_t do
    queue_count[t] := 0;
    queue_credit[t] := DEPTH;
    for e: engine_t do
      mask[t][e] := false;
    end;
  end;
  pull_count := 0;
  pull_credit := PULL_DEPTH;
  pointer := 0;
  phase := 0;
end;

-- commands accepted by the ports in the current cycle, in any order before the cycle rule
ruleset e: engine_t; t: target_t; write: boolean do
  rule "engine posts a command"
    hold_state[e] = EMPTY
    & (!LOCKOUT | (!write & (e < 2 ? t = HASH : t = QDR0)))
  ==>
  begin
    hold_state[e] := ACCEPTED;
    hold[e].target := t;
    hold[e].write := write;
    bypass[e] := 0;
  end;
end;

function popped(pops: pop_t; t: target_t): boolean;
begin
  return (pops >> t) % 2 = 1;
end;

-- dispatch may pop a queue at its target edge, and the pull list may issue its head
function legal(pops: pop_t; issue: boolean): boolean;
begin
  for t: target_t do
    if popped(pops, t) & (queue_count[t] = 0 | !target_edge(t)) then
      return false;
    end;
  end;
  return !issue | pull_count > 0;
end;

-- in the lock-out case engines 0 and 1 post at once and hash takes a command at every edge
function forced_inputs_missing(pops: pop_t): boolean;
begin
  if !LOCKOUT then
    return false;
  end;
  for e: engine_t do
    if e < 2 & hold_state[e] = EMPTY then
      return true;
    end;
  end;
  return !popped(pops, HASH) & queue_count[HASH] > 0 & target_edge(HASH);
end;

ruleset pops: pop_t; issue: boolean do
rule "core cycle"
  legal(pops, issue) & !forced_inputs_missing(pops)
==>
var
  request: array [engine_t] of boolean;
  eligible: array [engine_t] of boolean;
  unmasked: array [target_t] of boolean;
  pick: array [bus_t] of engine_t;
  found: array [bus_t] of boolean;
  keep_second: boolean;
  granted: array [engine_t] of boolean;
  taken_queue: array [target_t] of 0..2;
  taken_pull: 0..2;
  next_queue_credit: array [target_t] of -2..DEPTH + 2;
  next_pull_credit: -2..PULL_DEPTH + 2;
  next_queue_count: array [target_t] of 0..DEPTH + 2;
  next_pull_count: 0..PULL_DEPTH + 2;
  next_mask: array [target_t] of array [engine_t] of boolean;
  all_masked: boolean;
  candidate: engine_t;
  e0: engine_t;
  e1: engine_t;
begin
  -- eligibility
  for e: engine_t do
    request[e] := requesting(e);
  end;
  for t: target_t do
    unmasked[t] := false;
  end;
  for e: engine_t do
    if request[e] & !mask[hold[e].target][e] then
      unmasked[hold[e].target] := true;
    end;
  end;
  for e: engine_t do
    eligible[e] := false;
    if request[e] then
      eligible[e] := queue_credit[hold[e].target] >= 1;
      if hold[e].write & pull_credit < 1 then
        eligible[e] := false;
      end;
      if USE_MASK & mask[hold[e].target][e] & unmasked[hold[e].target] then
        eligible[e] := false;
      end;
    end;
  end;

  -- bus 0 searches up from the pointer, bus 1 down from the pointer minus one
  for b: bus_t do
    found[b] := false;
    undefine pick[b];
  end;
  for i: 0..ENGINES - 1 do
    candidate := (pointer + i) % ENGINES;
    if !found[0] & eligible[candidate] then
      found[0] := true;
      pick[0] := candidate;
    end;
    candidate := (pointer + 2 * ENGINES - 1 - i) % ENGINES;
    if !found[1] & eligible[candidate] then
      found[1] := true;
      pick[1] := candidate;
    end;
  end;
  assert found[0] = found[1] "bus 1 found an engine that bus 0 missed";

  keep_second := found[1];
  if found[0] & found[1] then
    e0 := pick[0];
    e1 := pick[1];
    if e0 = e1 then
      keep_second := false;
    elsif hold[e0].target = hold[e1].target & queue_credit[hold[e0].target] < 2 then
      keep_second := false;
    elsif hold[e0].write & hold[e1].write & pull_credit < 2 then
      keep_second := false;
    end;
  end;
  if !keep_second then
    found[1] := false;
  end;

  -- credits taken at grant
  for e: engine_t do
    granted[e] := false;
  end;
  for t: target_t do
    taken_queue[t] := 0;
  end;
  taken_pull := 0;
  for b: bus_t do
    if found[b] then
      granted[pick[b]] := true;
      taken_queue[hold[pick[b]].target] := taken_queue[hold[pick[b]].target] + 1;
      if hold[pick[b]].write then
        taken_pull := taken_pull + 1;
      end;
    end;
  end;

  -- starvation bound
  for e: engine_t do
    if request[e] then
      if granted[e] then
        undefine bypass[e];
      else
        for b: bus_t do
          if found[b] & hold[pick[b]].target = hold[e].target then
            if bypass[e] < BOUND + 1 then
              bypass[e] := bypass[e] + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  -- fairness mask
  for t: target_t do
    for e: engine_t do
      next_mask[t][e] := mask[t][e] | (granted[e] & hold[e].target = t);
    end;
    all_masked := true;
    for e: engine_t do
      if request[e] & hold[e].target = t & !next_mask[t][e] then
        all_masked := false;
      end;
    end;
    if all_masked then
      for e: engine_t do
        next_mask[t][e] := false;
      end;
    end;
  end;

  -- credit counters
  for t: target_t do
    next_queue_credit[t] := queue_credit[t] - taken_queue[t];
    if popped(pops, t) then
      next_queue_credit[t] := next_queue_credit[t] + 1;
    end;
    assert next_queue_credit[t] >= 0 "queue credit below zero";
    assert next_queue_credit[t] <= DEPTH "queue credit above depth";
  end;
  next_pull_credit := pull_credit - taken_pull;
  if issue then
    next_pull_credit := next_pull_credit + 1;
  end;
  assert next_pull_credit >= 0 "pull credit below zero";
  assert next_pull_credit <= PULL_DEPTH "pull credit above depth";

  -- queue and pull list writes from the bus registers, pops by dispatch and pull issue
  for t: target_t do
    next_queue_count[t] := queue_count[t];
    if popped(pops, t) then
      next_queue_count[t] := next_queue_count[t] - 1;
    end;
  end;
  next_pull_count := pull_count;
  if issue then
    next_pull_count := next_pull_count - 1;
  end;
  for b: bus_t do
    if bus_valid[b] then
      next_queue_count[bus_command[b].target] := next_queue_count[bus_command[b].target] + 1;
      if bus_command[b].write then
        next_pull_count := next_pull_count + 1;
      end;
    end;
  end;
  for t: target_t do
    assert next_queue_count[t] <= DEPTH "command queue overflow";
    queue_count[t] := next_queue_count[t];
  end;
  assert next_pull_count <= PULL_DEPTH "pull list overflow";
  pull_count := next_pull_count;

  -- bus registers load the holding registers granted last cycle
  for b: bus_t do
    bus_valid[b] := grant_valid[b];
    if grant_valid[b] then
      bus_command[b] := hold[grant_engine[b]];
    else
      undefine bus_command[b];
    end;
  end;

  -- holding registers free after the bus mux has read them, then take new posts
  for e: engine_t do
    if granted_last_cycle(e) then
      hold_state[e] := EMPTY;
      undefine hold[e];
    elsif hold_state[e] = ACCEPTED then
      hold_state[e] := FULL;
    end;
  end;

  -- registered grants
  for b: bus_t do
    grant_valid[b] := found[b];
    if found[b] then
      grant_engine[b] := pick[b];
    else
      undefine grant_engine[b];
    end;
  end;
  if found[0] then
    pointer := (pick[0] + 1) % ENGINES;
  end;

  for t: target_t do
    queue_credit[t] := next_queue_credit[t];
    for e: engine_t do
      mask[t][e] := next_mask[t][e];
    end;
  end;
  pull_credit := next_pull_credit;
  phase := (phase + 1) % 4;
end;
end;

invariant "queue credits match the entries in flight"
  forall t: target_t do
    queue_credit[t] + queue_count[t]
    + (exists b: bus_t do bus_valid[b] & bus_command[b].target = t end ? 1 : 0)
    + (bus_valid[0] & bus_valid[1] & bus_command[0].target = t & bus_command[1].target = t ? 1 : 0)
    + (exists b: bus_t do grant_valid[b] & hold[grant_engine[b]].target = t end ? 1 : 0)
    + (grant_valid[0] & grant_valid[1] & hold[grant_engine[0]].target = t & hold[grant_engine[1]].target = t ? 1 : 0)
    = DEPTH
  end;

invariant "pull credit matches the writes in flight"
  pull_credit + pull_count
  + (bus_valid[0] & bus_command[0].write ? 1 : 0)
  + (bus_valid[1] & bus_command[1].write ? 1 : 0)
  + (grant_valid[0] & hold[grant_engine[0]].write ? 1 : 0)
  + (grant_valid[1] & hold[grant_engine[1]].write ? 1 : 0)
  = PULL_DEPTH;

invariant "two grants name two engines"
  grant_valid[0] & grant_valid[1] -> grant_engine[0] != grant_engine[1];

invariant "bus 1 grants only beside bus 0"
  grant_valid[1] -> grant_valid[0];

invariant "waiting engine granted within the bound"
  forall e: engine_t do
    !isundefined(bypass[e]) -> bypass[e] <= BOUND
  end;
