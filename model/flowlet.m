-- Flowlet pipeline

-- One rule firing is one clock cycle of the decision path. The link side
-- (one head arrival a cycle at most), the scheduler (one tail departure a
-- cycle at most) and the weighted choice are free inputs of each cycle, so
-- every congestion state and every departure order is covered. Two flows
-- share one flowlet index, each on its own VC, with a route entry of two
-- candidates (0 minimal, 1 nonminimal).
--
-- The model is cut to three head slots, a head queue of two, a write-back
-- queue of two, a 5-bit tick counter, a timeout of two ticks and a tick
-- every cycle (FLOWLET_PRESCALE = 0, which puts the most ticks between a
-- head's arrival and its decision). Other prescale settings, route-table
-- rewrites, the table clear after reset, packet bodies and the crossbar
-- are left out.

const
  TIME_RANGE: 32;
  HALF_RANGE: 16;
  TIMEOUT: 2;

  SLOT_COUNT: 3;
  HEAD_QUEUE_DEPTH: 2;
  WB_DEPTH: 2;
  -- issue at edge 2, decision at edge 9
  PIPE_STAGES: 7;

  FLOW_COUNT: 2;
  CAND_COUNT: 2;
  MINIMAL_COUNT: 1;
  PORT_COUNT: 3;
  ROUTE_CASES: 3;

type
  time_t: 0..TIME_RANGE-1;
  age_t: 0..HALF_RANGE;
  since_t: 0..TIMEOUT;
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  queue_index_t: 0..HEAD_QUEUE_DEPTH-1;
  queue_count_t: 0..HEAD_QUEUE_DEPTH;
  wb_index_t: 0..WB_DEPTH-1;
  wb_count_t: 0..WB_DEPTH;
  stage_t: 0..PIPE_STAGES-1;
  flow_t: 0..FLOW_COUNT-1;
  cand_t: 0..CAND_COUNT-1;
  port_t: 0..PORT_COUNT-1;
  route_case_t: 0..ROUTE_CASES-1;

  phase_t: enum { FREE, ARRIVED, QUEUED, ISSUED, DECIDED };

  entry_t: record
    valid: boolean;
    port: port_t;
    cand: cand_t;
    time: time_t;
  end;

  packet_t: record
    phase: phase_t;
    flow: flow_t;
    arrival: time_t;
    stage: stage_t;
    entry: entry_t;
    flowlet: boolean;
    port: port_t;
    cand: cand_t;
    output: port_t;
    discard: boolean;
    -- another packet of the flow is in the port or left within the timeout
    recent: boolean;
  end;

  wb_t: record
    port: port_t;
    cand: cand_t;
    time: time_t;
    origin: slot_t;
  end;

  candidate_t: record
    valid: boolean;
    port: port_t;
  end;

-- Every stored time counts ticks back from now, modulo TIME_RANGE. Age
-- arithmetic is the same as with absolute times, and states that differ only
-- in the tick counter collapse into one.
var
  route: array [flow_t] of array [cand_t] of candidate_t;
  minimal_only: array [flow_t] of boolean;

  packet: array [slot_t] of packet_t;
  vc_queue: array [flow_t] of array [slot_t] of slot_t;
  vc_count: array [flow_t] of slot_count_t;

  arrived_valid: boolean;
  arrived_slot: slot_t;
  head_queue: array [queue_index_t] of slot_t;
  head_count: queue_count_t;
  issued_last: boolean;

  sram: entry_t;
  wb_queue: array [wb_index_t] of wb_t;
  wb_count: wb_count_t;

  -- reference values
  flowlet_valid: boolean;
  flowlet_port: port_t;
  flowlet_cand: cand_t;
  flow_port: array [flow_t] of port_t;
  flow_since: array [flow_t] of since_t;
  sram_age: age_t;
  written_valid: boolean;
  written: wb_t;

-- Route entry checks
function allowed(f: flow_t; k: cand_t): boolean;
begin
  return route[f][k].valid & (k < MINIMAL_COUNT | !minimal_only[f]);
end;

function allowed_count(f: flow_t): 0..CAND_COUNT;
var count: 0..CAND_COUNT;
begin
  count := 0;
  for k: cand_t do
    if allowed(f, k) then
      count := count + 1;
    end;
  end;
  return count;
end;

function nth_allowed(f: flow_t; n: cand_t): cand_t;
var seen: 0..CAND_COUNT;
var chosen: cand_t;
begin
  seen := 0;
  for k: cand_t do
    if allowed(f, k) then
      if seen = n then
        chosen := k;
      end;
      seen := seen + 1;
    end;
  end;
  return chosen;
end;

-- Map a flowlet hit onto the packet's own route entry
function hit_candidate(f: flow_t; port: port_t; cand: cand_t): cand_t;
var found: boolean;
var chosen: cand_t;
begin
  found := false;
  for k: cand_t do
    if !found & allowed(f, k) & route[f][k].port = port then
      chosen := k;
      found := true;
    end;
  end;
  if !found & allowed(f, cand) then
    chosen := cand;
    found := true;
  end;
  for k: cand_t do
    if !found & allowed(f, k) then
      chosen := k;
      found := true;
    end;
  end;
  return chosen;
end;

-- Find the open packet or write-back of the index
function open_match(): boolean;
begin
  return wb_count > 0
         | exists s: slot_t do packet[s].phase = DECIDED & packet[s].flowlet end;
end;

function open_entry(): wb_t;
var result: wb_t;
begin
  undefine result;
  for s: slot_t do
    if packet[s].phase = DECIDED & packet[s].flowlet then
      result.port := packet[s].port;
      result.cand := packet[s].cand;
    end;
  end;
  if wb_count > 0 then
    result.port := wb_queue[0].port;
    result.cand := wb_queue[0].cand;
  end;
  return result;
end;

function deciding(): boolean;
begin
  return exists s: slot_t do
    packet[s].phase = ISSUED & packet[s].stage = PIPE_STAGES - 1
  end;
end;

function deciding_slot(): slot_t;
var result: slot_t;
begin
  for s: slot_t do
    if packet[s].phase = ISSUED & packet[s].stage = PIPE_STAGES - 1 then
      result := s;
    end;
  end;
  return result;
end;

function young(s: slot_t): boolean;
var age: time_t;
begin
  if open_match() then
    return true;
  end;
  if !packet[s].entry.valid then
    return false;
  end;
  age := (packet[s].entry.time + TIME_RANGE - packet[s].arrival) % TIME_RANGE;
  return age < TIMEOUT | age >= HALF_RANGE;
end;

-- Number of outcomes of the weighted choice this cycle
function choices(): 1..CAND_COUNT;
var s: slot_t;
begin
  if !deciding() then
    return 1;
  end;
  s := deciding_slot();
  if young(s) | allowed_count(packet[s].flow) = 0 then
    return 1;
  end;
  return allowed_count(packet[s].flow);
end;

function issuing(): boolean;
begin
  return !issued_last & (head_count > 0 | arrived_valid);
end;

function free_slot(): boolean;
begin
  return exists s: slot_t do packet[s].phase = FREE end;
end;

function wb_ready(): boolean;
begin
  return wb_count < WB_DEPTH;
end;

-- Depart the tail of a VC's oldest packet
procedure depart(f: flow_t);
var s: slot_t;
begin
  s := vc_queue[f][0];
  assert packet[s].phase = DECIDED "tail leaves before its decision";
  for i: slot_t do
    if i + 1 < vc_count[f] then
      vc_queue[f][i] := vc_queue[f][i + 1];
    end;
  end;
  vc_count[f] := vc_count[f] - 1;
  undefine vc_queue[f][vc_count[f]];

  -- queue the write-back stamped with the departure time
  if packet[s].flowlet then
    assert wb_count < WB_DEPTH "write-back queue overflow";
    wb_queue[wb_count].port := packet[s].port;
    wb_queue[wb_count].cand := packet[s].cand;
    wb_queue[wb_count].time := 0;
    wb_queue[wb_count].origin := s;
    written := wb_queue[wb_count];
    written_valid := true;
    wb_count := wb_count + 1;
  else
    assert packet[s].discard "packet without a flowlet was sent";
  end;

  flow_since[f] := 0;
  undefine packet[s];
  packet[s].phase := FREE;
end;

-- Apply the flowlet rule and the route decision
procedure decide(s: slot_t; pick: cand_t);
var f: flow_t;
var hit: wb_t;
var k: cand_t;
begin
  f := packet[s].flow;

  if young(s) then
    if open_match() then
      hit := open_entry();
    else
      hit.port := packet[s].entry.port;
      hit.cand := packet[s].entry.cand;
    end;
    assert flowlet_valid & hit.port = flowlet_port & hit.cand = flowlet_cand
      "hit does not carry the flowlet port and slot";
    packet[s].flowlet := true;
    packet[s].port := hit.port;
    packet[s].cand := hit.cand;
    if allowed_count(f) = 0 then
      packet[s].discard := true;
    else
      k := hit_candidate(f, hit.port, hit.cand);
      packet[s].discard := false;
      packet[s].output := route[f][k].port;
    end;
  else
    if allowed_count(f) = 0 then
      packet[s].flowlet := false;
      packet[s].discard := true;
    else
      k := nth_allowed(f, pick);
      packet[s].flowlet := true;
      packet[s].port := route[f][k].port;
      packet[s].cand := k;
      packet[s].discard := false;
      packet[s].output := route[f][k].port;
      flowlet_valid := true;
      flowlet_port := route[f][k].port;
      flowlet_cand := k;
    end;
  end;

  if !open_match() & packet[s].entry.valid then
    if (packet[s].entry.time + TIME_RANGE - packet[s].arrival) % TIME_RANGE >= HALF_RANGE then
      cover "entry written after the head arrived" true;
    end;
  end;

  -- check flow order
  if !packet[s].discard then
    if packet[s].recent then
      assert !isundefined(flow_port[f]) & packet[s].output = flow_port[f]
        "flow changes port inside its flowlet";
    end;
    flow_port[f] := packet[s].output;
  end;

  undefine packet[s].entry;
  undefine packet[s].stage;
  undefine packet[s].arrival;
  undefine packet[s].recent;
  packet[s].phase := DECIDED;
end;

-- Write the oldest write-back and forward it to issued heads
procedure write_back();
var entry: wb_t;
begin
  entry := wb_queue[0];
  for i: wb_index_t do
    if i + 1 < wb_count then
      wb_queue[i] := wb_queue[i + 1];
    end;
  end;
  wb_count := wb_count - 1;
  undefine wb_queue[wb_count];

  assert flowlet_valid & entry.port = flowlet_port & entry.cand = flowlet_cand
    "write-back replaces the flowlet port and slot";
  assert entry.time < HALF_RANGE "write-back waited too long";
  if sram.valid then
    assert entry.time <= sram_age "flowlet time moves backwards";
  end;

  sram.valid := true;
  sram.port := entry.port;
  sram.cand := entry.cand;
  sram.time := entry.time;
  sram_age := entry.time;

  for s: slot_t do
    if packet[s].phase = ISSUED then
      cover "write-back forwarded to an issued head" true;
      packet[s].entry := sram;
    end;
  end;
end;

procedure tick();
begin
  for s: slot_t do
    if packet[s].phase != FREE & packet[s].phase != DECIDED then
      packet[s].arrival := (packet[s].arrival + 1) % TIME_RANGE;
    end;
    if packet[s].phase = ISSUED & packet[s].entry.valid then
      packet[s].entry.time := (packet[s].entry.time + 1) % TIME_RANGE;
    end;
  end;
  for i: wb_index_t do
    if i < wb_count then
      wb_queue[i].time := (wb_queue[i].time + 1) % TIME_RANGE;
    end;
  end;
  if written_valid then
    written.time := (written.time + 1) % TIME_RANGE;
  end;
  if sram.valid then
    sram.time := (sram.time + 1) % TIME_RANGE;
    if sram_age < HALF_RANGE then
      sram_age := sram_age + 1;
    end;
  end;
  for f: flow_t do
    if flow_since[f] < TIMEOUT then
      flow_since[f] := flow_since[f] + 1;
    end;
  end;
end;

-- Drop reference values that no later check reads
procedure forget();
begin
  for f: flow_t do
    if vc_count[f] = 0 & flow_since[f] = TIMEOUT then
      undefine flow_port[f];
    end;
  end;
  if wb_count = 0 then
    undefine written.origin;
  end;
  if !open_match() & !sram.valid then
    undefine flowlet_port;
    undefine flowlet_cand;
    flowlet_valid := false;
  end;
end;

ruleset flow_case: route_case_t do
  startstate
  begin
    undefine route;
    route[0][0].valid := true;
    route[0][0].port := 0;
    route[0][1].valid := true;
    route[0][1].port := 1;
    minimal_only[0] := false;

    route[1][0].valid := true;
    route[1][1].valid := true;
    switch flow_case
      case 0:
        -- flow 0 port at the other slot
        route[1][0].port := 1;
        route[1][1].port := 2;
        minimal_only[1] := false;
      case 1:
        -- minimal only, the shared port is nonminimal
        route[1][0].port := 2;
        route[1][1].port := 0;
        minimal_only[1] := true;
      case 2:
        -- minimal only with no minimal candidate
        route[1][0].valid := false;
        route[1][1].port := 1;
        minimal_only[1] := true;
    end;

    for s: slot_t do
      undefine packet[s];
      packet[s].phase := FREE;
    end;
    undefine vc_queue;
    for f: flow_t do
      vc_count[f] := 0;
      undefine flow_port[f];
      flow_since[f] := TIMEOUT;
    end;
    arrived_valid := false;
    undefine arrived_slot;
    undefine head_queue;
    head_count := 0;
    issued_last := false;
    undefine sram;
    sram.valid := false;
    undefine wb_queue;
    wb_count := 0;
    flowlet_valid := false;
    undefine flowlet_port;
    undefine flowlet_cand;
    sram_age := HALF_RANGE;
    written_valid := false;
    undefine written;
  end;
end;

-- One clock cycle
ruleset arrive: 0..FLOW_COUNT; leave: 0..FLOW_COUNT; pick: cand_t do
  rule "cycle"
    (arrive = FLOW_COUNT
     | (free_slot()
        & head_count + (arrived_valid ? 1 : 0) - (issuing() ? 1 : 0) < HEAD_QUEUE_DEPTH))
    & (leave = FLOW_COUNT
       | (vc_count[leave] > 0 & packet[vc_queue[leave][0]].phase = DECIDED & wb_ready()))
    & pick < choices()
  ==>
  var issue: boolean;
  var writing: boolean;
  var s: slot_t;
  var next: slot_t;
  begin
    issue := issuing();
    writing := !issue & wb_count > 0;

    -- depart a tail
    if leave != FLOW_COUNT then
      depart(leave);
    end;

    -- decide the head at the end of the select pipeline
    if deciding() then
      decide(deciding_slot(), pick);
    end;

    -- use the SRAM cycle for a write-back when no head issues
    if writing then
      write_back();
    end;

    -- advance the select pipeline
    for i: slot_t do
      if packet[i].phase = ISSUED then
        packet[i].stage := packet[i].stage + 1;
      end;
    end;

    -- issue the oldest head and read its flowlet entry
    if issue then
      if head_count > 0 then
        next := head_queue[0];
        for i: queue_index_t do
          if i + 1 < head_count then
            head_queue[i] := head_queue[i + 1];
          end;
        end;
        head_count := head_count - 1;
        undefine head_queue[head_count];
      else
        next := arrived_slot;
        arrived_valid := false;
        undefine arrived_slot;
      end;
      packet[next].phase := ISSUED;
      packet[next].stage := 0;
      packet[next].entry := sram;
    end;
    issued_last := issue;

    -- move the arrived head into the head queue
    if arrived_valid then
      assert head_count < HEAD_QUEUE_DEPTH "head queue overflow";
      head_queue[head_count] := arrived_slot;
      head_count := head_count + 1;
      packet[arrived_slot].phase := QUEUED;
      arrived_valid := false;
      undefine arrived_slot;
    end;

    -- accept a new head
    if arrive != FLOW_COUNT then
      s := 0;
      for i: slot_t do
        if packet[SLOT_COUNT - 1 - i].phase = FREE then
          s := SLOT_COUNT - 1 - i;
        end;
      end;
      assert packet[s].phase = FREE "no free head slot";
      for i: wb_index_t do
        if i < wb_count & wb_queue[i].origin = s then
          cover "head slot reused before its write-back" true;
        end;
      end;
      packet[s].phase := ARRIVED;
      packet[s].flow := arrive;
      packet[s].arrival := 0;
      packet[s].recent := vc_count[arrive] > 0 | flow_since[arrive] < TIMEOUT;
      vc_queue[arrive][vc_count[arrive]] := s;
      vc_count[arrive] := vc_count[arrive] + 1;
      arrived_valid := true;
      arrived_slot := s;
    end;

    tick();
    forget();
  end;
end;

-- Safety
invariant "open packets of the index share one port and slot"
  forall s: slot_t do
    (packet[s].phase = DECIDED & packet[s].flowlet)
    -> (flowlet_valid & packet[s].port = flowlet_port & packet[s].cand = flowlet_cand)
  end
  & forall i: wb_index_t do
    i < wb_count -> (wb_queue[i].port = flowlet_port & wb_queue[i].cand = flowlet_cand)
  end;

invariant "no write-back lost"
  (written_valid & wb_count = 0)
  -> (sram.valid & sram.port = written.port & sram.cand = written.cand
      & sram.time = written.time);

invariant "heads issue at most every other cycle"
  forall s: slot_t do
    forall t: slot_t do
      (packet[s].phase = ISSUED & packet[t].phase = ISSUED & s != t)
      -> (packet[s].stage >= packet[t].stage + 2 | packet[t].stage >= packet[s].stage + 2)
    end
  end;

-- Progress
liveness "port can drain"
  wb_count = 0 & forall f: flow_t do vc_count[f] = 0 end;

-- Reachability
cover "flowlet expires and a new port is chosen"
  flowlet_valid & sram.valid & sram.port != flowlet_port;
