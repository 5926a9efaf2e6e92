const
  PORTS: 2;
  REQUESTERS: 5;
  FIRST_RETURN: 5;
  AGES: 4;
  OWED: 1;
  FAIRNESS: true;

  -- most grants to others while a requester waits
  PORT0_WAIT_LIMIT: 8;
  PORT1_WAIT_LIMIT: 5;
  WAIT_LIMIT: 4;

type
  port_t: 0..PORTS-1;
  half_t: 0..1;
  slot_t: FIRST_RETURN..FIRST_RETURN+1;
  age_t: 1..AGES;
  edge_t: 0..AGES;
  requester_t: 0..REQUESTERS-1;
  choice_t: 0..REQUESTERS;
  turn_t: 0..PORTS;
  wait_t: 0..PORT0_WAIT_LIMIT + PORT1_WAIT_LIMIT + WAIT_LIMIT;

  -- a cycle's fill input is 0 for no fill, or f > 0 for a fill with the
  -- line mask (f - 1) % 4 for port 0 and both lines for port 1 if f > 4
  fill_input_t: 0..8;

  kind_t: enum { op_none, op_read_one, op_read_two, op_write, op_fill, op_sweep };
  offer_t: enum { offer_none, offer_here_one, offer_here_two, offer_other_one, offer_other_two };
  fill_state_t: enum { fill_idle, fill_new, fill_ready, fill_gone };

  lines_t: array [half_t] of boolean;

var
  -- bank and its arbiter; win is the requester that this cycle's grant will pick
  stage: array [age_t] of kind_t;
  win: choice_t;
  held: boolean;

  -- pointer and read_turn reach REQUESTERS and PORTS once they have passed
  -- every requester that they order
  pointer: choice_t;
  read_turn: turn_t;
  tag_out_valid: boolean;
  data_out_valid: boolean;

  -- return slots k cycles ahead, claimed and really due; slots nearer than
  -- FIRST_RETURN are never tested again, so they are not kept
  claim: array [port_t] of array [slot_t] of boolean;
  due: array [port_t] of array [slot_t] of boolean;

  -- requesters
  offer: array [port_t] of offer_t;
  write_head: boolean;
  sweep_active: boolean;
  fill_state: fill_state_t;
  fill_lines: array [port_t] of lines_t;
  owed: array [port_t] of 0..OWED;

  -- fairness watch
  watched: requester_t;
  waited: wait_t;

-- requester order: read of port 0, read of port 1, write intake, fill, sweep
function read_of(i: requester_t): boolean;
begin
  return i < PORTS;
end;

-- schedule, in edges after the grant (the edge ending the grant cycle is 0)
function holds(k: kind_t): 0..2;
begin
  switch k
  case op_none: return 0;
  case op_read_one: return 1;
  else return 2;
  end;
end;

function tag_reads_at(k: kind_t; a: edge_t): boolean;
begin
  return k != op_none & a = 1;
end;

function tag_writes_at(k: kind_t; a: edge_t): boolean;
begin
  return (k = op_write | k = op_fill | k = op_sweep) & a = 2;
end;

function data_reads_at(k: kind_t; a: edge_t): boolean;
begin
  return (k = op_read_one & a = 2) | (k = op_read_two & (a = 2 | a = 3));
end;

function data_writes_at(k: kind_t; a: edge_t): boolean;
begin
  return (k = op_write | k = op_fill) & (a = 2 | a = 3);
end;

function tag_writes_from(k: kind_t; a: edge_t): boolean;
begin
  return exists later: edge_t do later >= a & tag_writes_at(k, later) end;
end;

function data_writes_from(k: kind_t; a: edge_t): boolean;
begin
  return exists later: edge_t do later >= a & data_writes_at(k, later) end;
end;

function lines0_of(f: fill_input_t): 0..3;
begin
  return (f + 3) % 4;
end;

function both1_of(f: fill_input_t): boolean;
begin
  return f > 4;
end;

function suppressed(p: port_t): boolean;
begin
  return (fill_state = fill_new | fill_state = fill_ready) & (fill_lines[p][0] | fill_lines[p][1]);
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
  if read_of(i) then
    return offer[i] = offer_here_one | offer[i] = offer_here_two;
  elsif i = 2 then
    return write_head;
  elsif i = 3 then
    return fill_state = fill_new | fill_state = fill_ready;
  else
    return sweep_active;
  end;
end;

-- read_allow is taken as high; the messages model covers reservations
function eligible(i: requester_t): boolean;
begin
  if held then
    return false;
  elsif read_of(i) then
    return requesting(i) & !suppressed(i) & slots_free(i, offer[i] = offer_here_two);
  elsif i = 3 then
    return fill_state = fill_ready & fill_slots_free();
  else
    return requesting(i);
  end;
end;

function other_read_eligible(p: port_t): boolean;
begin
  return (offer[p] = offer_other_one | offer[p] = offer_other_two) & !suppressed(p)
    & slots_free(p, offer[p] = offer_other_two);
end;

function wait_limit(i: requester_t): wait_t;
begin
  switch i
  case 0: return PORT0_WAIT_LIMIT;
  case 1: return PORT1_WAIT_LIMIT;
  else return WAIT_LIMIT;
  end;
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
  if owed[p] < OWED then
    owed[p] := owed[p] + 1;
  end;
  offer[p] := offer_none;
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
    if fill_lines[p][0] | fill_lines[p][1] then
      owed[p] := owed[p] - 1;
    end;
  end;
  fill_state := fill_gone;
end;

-- the write intake waits like the sweep, so it is not watched
ruleset w: requester_t do
  startstate
  begin
    for a: age_t do
      stage[a] := op_none;
    end;
    held := false;
    pointer := 0;
    read_turn := 0;
    tag_out_valid := false;
    data_out_valid := false;
    for p: port_t do
      for k: slot_t do
        claim[p][k] := false;
        due[p][k] := false;
      end;
      offer[p] := offer_none;
      undefine fill_lines[p];
      owed[p] := 0;
    end;
    write_head := false;
    sweep_active := false;
    fill_state := fill_idle;
    if FAIRNESS & w != 2 then
      watched := w;
    else
      watched := 0;
    end;
    waited := 0;
    win := REQUESTERS;
  end;
end;

-- one rule is one clock cycle, and other banks grant or not as they choose.
-- port 1 reads two lines from this bank only, and a fill for another bank
-- looks to port 0 like a read granted by another bank
ruleset other0: boolean; o0: offer_t; o1: boolean; write_arrives: boolean; sweep_arrives: boolean;
        fill_in: fill_input_t do
  rule "cycle"
    (!write_arrives | !write_head | win = 2)
    & (!sweep_arrives | !sweep_active | win = 4)
    & (!o1 | offer[1] = offer_none | win = 1)
    & (!other0 | other_read_eligible(0))
    & (o0 = offer_none | offer[0] = offer_none | win = 0 | other0)
    & (fill_in = 0 | ((fill_state = fill_idle | fill_state = fill_gone)
                      & (lines0_of(fill_in) = 0 | owed[0] > 0) & (!both1_of(fill_in) | owed[1] > 0)))
  ==>
  var chosen: choice_t;
  var kind: kind_t;
  var tag_uses: 0..AGES;
  var data_uses: 0..AGES;
  var tag_read: boolean;
  var data_read: boolean;
  var fill_before: fill_state_t;
  var held_back: boolean;
  begin
    fill_before := fill_state;
    held_back := read_of(watched) & suppressed(watched);

    -- outputs used this cycle
    for a: age_t do
      if tag_reads_at(stage[a], a - 1) then
        assert tag_out_valid "tag compare uses unknown read data";
      end;
      if data_reads_at(stage[a], a - 1) then
        assert data_out_valid "bank output register takes unknown read data";
      end;
    end;

    -- line 1 of a fill comes off the fill bus in the cycle after its grant
    if stage[1] = op_fill then
      assert fill_state = fill_gone "fill line 1 is gone from the fill bus";
    end;

    -- macro accesses at the end of this cycle
    tag_uses := 0;
    data_uses := 0;
    tag_read := false;
    data_read := false;
    for a: age_t do
      if tag_reads_at(stage[a], a) then
        tag_uses := tag_uses + 1;
        tag_read := true;
        for older: age_t do
          if older > a then
            assert !tag_writes_from(stage[older], older) "a tag read sees a stale word";
          end;
        end;
      end;
      if tag_writes_at(stage[a], a) then
        tag_uses := tag_uses + 1;
      end;
      if data_reads_at(stage[a], a) then
        data_uses := data_uses + 1;
        data_read := true;
        for older: age_t do
          if older > a then
            assert !data_writes_from(stage[older], older) "a data read sees a stale line";
          end;
        end;
      end;
      if data_writes_at(stage[a], a) then
        data_uses := data_uses + 1;
      end;
    end;
    assert tag_uses <= 1 "two tag accesses in one cycle";
    assert data_uses <= 1 "two data accesses in one cycle";

    -- grant of this bank
    chosen := win;
    kind := op_none;
    if chosen < REQUESTERS then
      if read_of(chosen) then
        if offer[chosen] = offer_here_two then
          kind := op_read_two;
        else
          kind := op_read_one;
        end;
        grant_read(chosen, kind = op_read_two);
        read_turn := chosen + 1;
      elsif chosen = 2 then
        kind := op_write;
        write_head := false;
      elsif chosen = 3 then
        kind := op_fill;
        grant_fill();
      else
        kind := op_sweep;
        sweep_active := false;
      end;
      pointer := chosen + 1;
    end;

    -- grants of the other banks
    if other0 then
      grant_read(0, offer[0] = offer_other_two);
    end;

    -- grants to others while the watched requester waits; a port held back
    -- for a fill that serves it lets the pointer pass, and is not counted
    if !FAIRNESS | chosen = watched | !requesting(watched) then
      waited := 0;
    elsif chosen < REQUESTERS & !held_back then
      assert waited < wait_limit(watched) "a requester is passed over too often";
      waited := waited + 1;
    end;

    -- clock edge
    held := holds(kind) = 2;
    for a := AGES to 2 by -1 do
      stage[a] := stage[a - 1];
    end;
    stage[1] := kind;
    tag_out_valid := tag_read & tag_uses = 1;
    data_out_valid := data_read & data_uses = 1;
    for p: port_t do
      claim[p][FIRST_RETURN] := claim[p][FIRST_RETURN + 1];
      due[p][FIRST_RETURN] := due[p][FIRST_RETURN + 1];
      claim[p][FIRST_RETURN + 1] := false;
      due[p][FIRST_RETURN + 1] := false;
    end;
    if fill_before = fill_new then
      fill_state := fill_ready;
    elsif fill_before = fill_gone then
      fill_state := fill_idle;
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
    if write_arrives then
      write_head := true;
    end;
    if sweep_arrives then
      sweep_active := true;
    end;
    if fill_in > 0 then
      fill_state := fill_new;
      fill_lines[0][0] := (lines0_of(fill_in) % 2 = 1);
      fill_lines[0][1] := (lines0_of(fill_in) >= 2);
      fill_lines[1][0] := both1_of(fill_in);
      fill_lines[1][1] := both1_of(fill_in);
    end;

    win := winner();
  end;
end;


invariant "claims cover every line due"
  forall p: port_t do forall k: slot_t do due[p][k] -> claim[p][k] end end;

-- every wait limit is reached, so a limit one lower fails
cover "port 0 waits its limit" !FAIRNESS | (watched = 0 & waited = PORT0_WAIT_LIMIT);
cover "port 1 waits its limit" !FAIRNESS | (watched = 1 & waited = PORT1_WAIT_LIMIT);
cover "fill waits its limit" !FAIRNESS | (watched = 3 & waited = WAIT_LIMIT);
cover "sweep waits its limit" !FAIRNESS | (watched = 4 & waited = WAIT_LIMIT);
