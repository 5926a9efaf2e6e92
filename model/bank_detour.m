const
  PORTS: 2;
  REQUESTERS: 5;
  FIRST_RETURN: 5;
  OWED: 1;

  -- misses of port 0 in flight, and the cycles from a missed grant to the
  -- earliest presentation of its fill
  MISS_ENTRIES: 2;
  ROUND_TRIP: 3;

  -- cycles for which another bank can keep a fill for port 0 waiting
  FAR_WAIT: 1;

  -- 1 for the passed-over flag of the block walker: once this bank grants
  -- another requester while port 0 is held back for its own fill or
  -- return slot, no detour is shown until the read is granted. The
  -- crossbar reports such a grant a cycle late, and a report that covers
  -- a cycle in which the detour was shown is ignored. With 0 the model is
  -- the walker without the flag, in which no wait limit holds.
  MENDED: 1;

  -- the longest wait of port 0 in grants to others, which the verifier
  -- must reach and not pass; without the flag the limit is only high enough
  -- for the trace to come back to a state
  PORT0_WAIT_LIMIT: 19;

type
  port_t: 0..PORTS-1;
  half_t: 0..1;
  slot_t: FIRST_RETURN..FIRST_RETURN+1;
  requester_t: 0..REQUESTERS-1;
  choice_t: 0..REQUESTERS;
  turn_t: 0..PORTS;
  wait_t: 0..PORT0_WAIT_LIMIT;
  entry_t: 0..MISS_ENTRIES-1;
  trip_t: 0..ROUND_TRIP;
  line_t: 0..2;

  -- a cycle's fill input is 0 for no fill, 1 for a fill of this bank with
  -- both lines for port 1, and 2 or 3 for a fill of another bank with line
  -- 0 or line 1 for port 0
  fill_input_t: 0..3;

  kind_t: enum { op_none, op_read_one, op_read_two, op_write, op_fill, op_sweep };
  offer_t: enum { offer_none, offer_here_one, offer_here_two };
  fill_state_t: enum { fill_idle, fill_new, fill_ready, fill_gone };

  lines_t: array [half_t] of boolean;

  -- age 0 is a free entry and ROUND_TRIP a returned pair, and line is the
  -- missed line plus one (0 when free)
  miss_t: record
    age: trip_t;
    line: line_t;
  end;

var
  -- arbiter; win is the requester that this cycle's grant will pick
  win: choice_t;
  held: boolean;

  -- pointer and read_turn reach REQUESTERS and PORTS once they have passed
  -- every requester that they order
  pointer: choice_t;
  read_turn: turn_t;

  -- return slots k cycles ahead, claimed and really due
  claim: array [port_t] of array [slot_t] of boolean;
  due: array [port_t] of array [slot_t] of boolean;

  -- requesters, with port 0's second offer register (spare) holding a
  -- one-line read of another bank for a detour cycle. A sweep, once started,
  -- requests again after every grant, as a pass of 64 sets does.
  offer: array [port_t] of offer_t;
  spare: boolean;
  detour: boolean;
  write_head: boolean;
  sweep_active: boolean;
  fill_state: fill_state_t;
  fill_far: boolean;
  fill_waited: 0..FAR_WAIT;
  fill_lines: array [port_t] of lines_t;
  owed1: 0..OWED;

  -- misses of port 0, kept sorted
  miss: array [entry_t] of miss_t;

  -- the passed-over flag, the crossbar's report of the cycle before, and
  -- whether the detour was shown in the cycle before
  passed_over: boolean;
  passed_report: boolean;
  last_detour: boolean;

  -- fairness watch of port 0
  waited: wait_t;

function holds(k: kind_t): 0..2;
begin
  switch k
  case op_none: return 0;
  case op_read_one: return 1;
  else return 2;
  end;
end;

-- a fill holds back the ports that it serves from the cycle after its
-- presentation through the cycle of its grant (fill_hold in bank_xbar)
function suppressed(p: port_t): boolean;
begin
  return fill_state = fill_ready & (fill_lines[p][0] | fill_lines[p][1]);
end;

function slots_free(p: port_t; two: boolean): boolean;
begin
  return !claim[p][FIRST_RETURN] & (!two | !claim[p][FIRST_RETURN + 1]);
end;

function fill_slots_free(): boolean;
begin
  return forall p: port_t do
    (!fill_lines[p][0] | !claim[p][FIRST_RETURN]) & (!fill_lines[p][1] | !claim[p][FIRST_RETURN + 1])
  end;
end;

function requesting(i: requester_t): boolean;
begin
  if i < PORTS then
    return offer[i] != offer_none;
  elsif i = 2 then
    return write_head;
  elsif i = 3 then
    return !fill_far & (fill_state = fill_new | fill_state = fill_ready);
  else
    return sweep_active;
  end;
end;

-- read_allow is taken as high; the messages model covers reservations
function eligible(i: requester_t): boolean;
begin
  if held then
    return false;
  elsif i < PORTS then
    return requesting(i) & !suppressed(i) & slots_free(i, offer[i] = offer_here_two);
  elsif i = 3 then
    return !fill_far & fill_state = fill_ready & fill_slots_free();
  else
    return requesting(i);
  end;
end;

function detour_eligible(): boolean;
begin
  return detour & !suppressed(0) & slots_free(0, false);
end;

function far_fill_eligible(): boolean;
begin
  return fill_far & fill_state = fill_ready & fill_slots_free();
end;

-- round robin from the pointer, then the read turn, then the lowest
function winner(): choice_t;
begin
  for i: requester_t do
    if i >= pointer & eligible(i) then
      return i;
    end;
  end;
  for p: port_t do
    if p >= read_turn & eligible(p) then
      return p;
    end;
  end;
  for i: requester_t do
    if eligible(i) then
      return i;
    end;
  end;
  return REQUESTERS;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do miss[e].age = 0 end;
end;

function returned(l: line_t): boolean;
begin
  return exists e: entry_t do miss[e].age = ROUND_TRIP & miss[e].line = l end;
end;

procedure take_slot(p: port_t; k: slot_t);
begin
  assert !due[p][k] "two lines reach one port in one cycle";
  due[p][k] := true;
  claim[p][k] := true;
end;

procedure grant_read(p: port_t; two: boolean);
begin
  take_slot(p, FIRST_RETURN);
  if two then
    take_slot(p, FIRST_RETURN + 1);
  end;
  if p = 1 then
    owed1 := OWED;
  end;
end;

procedure grant_fill();
begin
  for p: port_t do
    if fill_lines[p][0] then
      take_slot(p, FIRST_RETURN);
    end;
    if fill_lines[p][1] then
      take_slot(p, FIRST_RETURN + 1);
    end;
  end;
  if fill_lines[1][0] then
    owed1 := 0;
  end;
  fill_state := fill_gone;
end;

procedure take_entry(l: line_t);
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & miss[e].age = 0 then
      miss[e].age := 1;
      miss[e].line := l;
      done := true;
    end;
  end;
end;

procedure free_returned(l: line_t);
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & miss[e].age = ROUND_TRIP & miss[e].line = l then
      miss[e].age := 0;
      miss[e].line := 0;
      done := true;
    end;
  end;
end;

-- one order of the entries, so that equal sets of misses are one state
procedure sort_entries();
var swap: miss_t;
begin
  for i: entry_t do
    for j: entry_t do
      if i < j & miss[i].age * 3 + miss[i].line > miss[j].age * 3 + miss[j].line then
        swap := miss[i];
        miss[i] := miss[j];
        miss[j] := swap;
      end;
    end;
  end;
end;

startstate
begin
  held := false;
  pointer := 0;
  read_turn := 0;
  for p: port_t do
    for k: slot_t do
      claim[p][k] := false;
      due[p][k] := false;
    end;
    offer[p] := offer_none;
    undefine fill_lines[p];
  end;
  spare := false;
  detour := false;
  write_head := false;
  sweep_active := false;
  fill_state := fill_idle;
  fill_far := false;
  fill_waited := 0;
  owed1 := 0;
  for e: entry_t do
    miss[e].age := 0;
    miss[e].line := 0;
  end;
  passed_over := false;
  passed_report := false;
  last_detour := false;
  waited := 0;
  win := REQUESTERS;
end;

-- One rule is one clock cycle. Port 0 reads here and holds one-line reads
-- of other banks in its spare. Its input is 1 when another bank grants the
-- spare in a detour cycle, and 2 or 3 when that read then misses line 0 or
-- line 1. The fill of such a miss is presented once the entry has returned,
-- and another bank grants it. Port 1 reads two lines here only, and its
-- fills need no round trip.
ruleset port0_in: 0..3; o0: offer_t; o1: boolean; write_arrives: boolean; sweep_arrives: boolean;
        fill_in: fill_input_t; spare_in: boolean; far_grant: boolean do
  rule "cycle"
    (!write_arrives | !write_head | win = 2)
    & (!sweep_arrives | !sweep_active)
    & (!o1 | offer[1] = offer_none | win = 1)
    & (o0 = offer_none | offer[0] = offer_none | win = 0)
    & (port0_in = 0 | detour_eligible())
    & (port0_in < 2 | free_entry())
    & (!spare_in | !spare)
    & (far_grant -> far_fill_eligible())
    & ((far_fill_eligible() & fill_waited = FAR_WAIT) -> far_grant)
    & (fill_in = 0 | fill_state = fill_idle | fill_state = fill_gone)
    & (fill_in != 1 | owed1 > 0)
    & (fill_in < 2 | returned(fill_in - 1))
  ==>
  var chosen: choice_t;
  var kind: kind_t;
  var fill_before: fill_state_t;
  var held_back: boolean;
  var waiting: boolean;
  var shown_detour: boolean;
  var kept_out: boolean;
  var no_detour: boolean;
  begin
    fill_before := fill_state;
    held_back := suppressed(0);
    waiting := requesting(0);
    shown_detour := detour;
    kept_out := held_back | !slots_free(0, offer[0] = offer_here_two);
    no_detour := MENDED = 1 & (passed_over | (!last_detour & passed_report));

    -- grant of this bank
    chosen := win;
    kind := op_none;
    if chosen < REQUESTERS then
      if chosen < PORTS then
        if offer[chosen] = offer_here_two then
          kind := op_read_two;
        else
          kind := op_read_one;
        end;
        grant_read(chosen, kind = op_read_two);
        offer[chosen] := offer_none;
        read_turn := chosen + 1;
      elsif chosen = 2 then
        kind := op_write;
        write_head := false;
      elsif chosen = 3 then
        kind := op_fill;
        grant_fill();
      else
        kind := op_sweep;
      end;
      pointer := chosen + 1;
    end;

    -- grants of the other banks
    if port0_in > 0 then
      grant_read(0, false);
      spare := false;
      if port0_in > 1 then
        take_entry(port0_in - 1);
      end;
    end;
    if far_grant then
      grant_fill();
    end;

    -- grants to others while port 0 waits; a port held back for a fill
    -- that serves it lets the pointer pass, and is not counted
    if chosen = 0 | !waiting then
      waited := 0;
    elsif chosen < REQUESTERS & !held_back then
      assert waited < PORT0_WAIT_LIMIT "a requester is passed over too often";
      waited := waited + 1;
    end;

    -- clock edge, with the detour set for the cycle after this bank closes
    -- on another requester while the read of port 0 waits
    held := holds(kind) = 2;
    detour := !shown_detour & held & chosen != 0 & waiting & spare & !no_detour;
    if MENDED = 1 then
      passed_over := no_detour & (shown_detour | (chosen != 0 & waiting));
      passed_report := waiting & kept_out & chosen < REQUESTERS;
      last_detour := shown_detour;
    end;
    for p: port_t do
      claim[p][FIRST_RETURN] := claim[p][FIRST_RETURN + 1];
      due[p][FIRST_RETURN] := due[p][FIRST_RETURN + 1];
      claim[p][FIRST_RETURN + 1] := false;
      due[p][FIRST_RETURN + 1] := false;
    end;
    for e: entry_t do
      if miss[e].age > 0 & miss[e].age < ROUND_TRIP then
        miss[e].age := miss[e].age + 1;
      end;
    end;
    if fill_before = fill_new then
      fill_state := fill_ready;
    elsif fill_before = fill_ready & fill_state = fill_ready & fill_waited < FAR_WAIT then
      fill_waited := fill_waited + 1;
    elsif fill_before = fill_gone then
      fill_state := fill_idle;
      fill_far := false;
      fill_waited := 0;
      undefine fill_lines;
    end;

    -- inputs for the next cycle, taken only into free registers; a new fill
    -- may follow only once the granted one has left the bus
    if o0 != offer_none then
      offer[0] := o0;
    end;
    if o1 then
      offer[1] := offer_here_two;
    end;
    if spare_in then
      spare := true;
    end;
    if write_arrives then
      write_head := true;
    end;
    if sweep_arrives then
      sweep_active := true;
    end;
    if fill_in > 0 then
      fill_state := fill_new;
      fill_far := fill_in > 1;
      fill_waited := 0;
      fill_lines[0][0] := fill_in = 2;
      fill_lines[0][1] := fill_in = 3;
      fill_lines[1][0] := fill_in = 1;
      fill_lines[1][1] := fill_in = 1;
      if fill_in > 1 then
        free_returned(fill_in - 1);
      end;
    end;

    sort_entries();
    win := winner();
  end;
end;


invariant "claims cover every line due"
  forall p: port_t do forall k: slot_t do due[p][k] -> claim[p][k] end end;

cover "port 0 waits its limit" waited = PORT0_WAIT_LIMIT;
cover "port 0 held back by a fill of another bank" fill_far & fill_state = fill_ready;
