-- sizes where requests first collide
const
  PORTS: 2;
  READS: 2;
  PAIRS: 2;
  WAYS: 1;
  ENTRIES: 2;
  HEIGHT: 2;
  PICTURES: 2;
  INTAKE: 2;

  -- the slowest consumer's row less the margin, held still
  PROT_ROW: 1;

  -- true lets firmware describe the slot while reads are still waiting
  -- on fills, to reach a fill whose generation has moved on
  LOOSE_FIRMWARE: false;

type
  port_t: 0..PORTS-1;
  read_t: scalarset(READS);
  pair_t: 0..PAIRS-1;
  half_t: 0..1;
  line_t: 0..2*PAIRS-1;
  way_t: 0..WAYS-1;
  entry_t: scalarset(ENTRIES);
  row_t: 0..HEIGHT;
  pic_t: 0..PICTURES-1;
  gen_t: 0..3;
  slot_count_t: 0..ENTRIES+PORTS*READS;
  intake_count_t: 0..INTAKE;
  beat_count_t: 0..2;

  -- 0 is whatever memory held before the picture was written,
  -- v > 0 is the content of picture v - 1
  value_t: 0..PICTURES;

  lines_t: array [half_t] of boolean;

  read_state_t: enum { read_idle, read_parked, read_offered, read_missed, read_waiting };

  read_r: record
    state: read_state_t;
    pair: pair_t;
    want: lines_t;
    gen: gen_t;
  end;

  waiter_r: record
    valid: boolean;
    read: read_t;
    lines: lines_t;
  end;

  entry_state_t: enum { entry_free, entry_queued, entry_axi, entry_beat0, entry_full, entry_presented };

  entry_r: record
    state: entry_state_t;
    pair: pair_t;
    gen: gen_t;
    waiter: array [port_t] of waiter_r;
    data: array [half_t] of value_t;
    alloc: boolean;
  end;

  fabric_r: record
    beats: beat_count_t;
    pair: pair_t;
    stale: boolean;
  end;

  way_r: record
    valid: lines_t;
    pair: pair_t;
    gen: gen_t;
    data: array [half_t] of value_t;
  end;

  op_kind_t: enum { op_write, op_mark };

  -- pic is the picture that the core sent the operation for, kept only to
  -- check that the stale bit drops what a description leaves behind
  op_r: record
    kind: op_kind_t;
    pair: pair_t;
    lines: lines_t;
    rows: row_t;
    pic: pic_t;
    stale: boolean;
  end;

var
  -- slot table and gate
  described: boolean;
  gen: gen_t;
  rows_done: row_t;

  -- protection inputs from the consumer table
  prot_live: boolean;

  -- memory and the writing core
  mem: array [line_t] of value_t;
  pic: pic_t;
  next_line: 0..2*PAIRS;
  marked: row_t;
  granted: array [line_t] of boolean;

  -- write intake of port 0
  intake: array [0..INTAKE-1] of op_r;
  intake_count: intake_count_t;

  -- cache set
  ways: array [way_t] of way_r;
  recent: boolean;

  -- reads, miss unit, fabric side
  reads: array [port_t] of array [read_t] of read_r;
  entries: array [entry_t] of entry_r;
  reserved: slot_count_t;
  fabric: array [entry_t] of fabric_r;
  fabric_in_reset: boolean;

  -- disturbances allowed
  chaos: boolean;

function row_of(p: pair_t): row_t;
begin
  return p;
end;

function released(p: pair_t): boolean;
begin
  return rows_done = HEIGHT | rows_done > row_of(p);
end;

function protected(w: way_t): boolean;
begin
  return prot_live & ways[w].gen = gen & row_of(ways[w].pair) >= PROT_ROW;
end;

function way_used(w: way_t): boolean;
begin
  return ways[w].valid[0] | ways[w].valid[1];
end;

function free_entries(): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = entry_free then
      count := count + 1;
    end;
  end;
  return count;
end;

function reads_idle(): boolean;
begin
  for p: port_t do
    for r: read_t do
      if reads[p][r].state != read_idle then
        return false;
      end;
    end;
  end;
  return true;
end;

-- place a pair by the replacement order, WAYS when not cached
function place(p: pair_t; g: gen_t): 0..WAYS;
var choice: 0..WAYS;
begin
  for w: way_t do
    if way_used(w) & ways[w].pair = p & ways[w].gen = g then
      return w;
    end;
  end;

  for w: way_t do
    if !way_used(w) then
      return w;
    end;
  end;

  choice := WAYS;
  for w: way_t do
    if !protected(w) then
      if choice = WAYS then
        choice := w;
      elsif recent then
        choice := 0;
      else
        choice := 1;
      end;
    end;
  end;
  return choice;
end;

procedure fill_way(w: way_t; p: pair_t; g: gen_t; lines: lines_t; v0: value_t; v1: value_t);
begin
  if !(way_used(w) & ways[w].pair = p & ways[w].gen = g) then
    assert !way_used(w) | !protected(w) "a protected way is replaced";
    if way_used(w) then
      cover true "unprotected way replaced";
    end;
    ways[w].valid[0] := false;
    ways[w].valid[1] := false;
    undefine ways[w].data;
  end;
  ways[w].pair := p;
  ways[w].gen := g;
  if lines[0] then
    ways[w].valid[0] := true;
    ways[w].data[0] := v0;
  end;
  if lines[1] then
    ways[w].valid[1] := true;
    ways[w].data[1] := v1;
  end;
  recent := (w = 1);
end;

-- a read belongs to the current picture unless firmware described the slot under it
function expected(g: gen_t): value_t;
begin
  if g = gen then
    return pic + 1;
  else
    return pic;
  end;
end;

function can_merge(p: port_t; r: read_t; e: entry_t): boolean;
begin
  return entries[e].state != entry_free & entries[e].state != entry_presented
    & entries[e].pair = reads[p][r].pair & entries[e].gen = reads[p][r].gen
    & !entries[e].waiter[p].valid;
end;

function mergeable(p: port_t; r: read_t): boolean;
begin
  return exists e: entry_t do can_merge(p, r, e) end;
end;

function missed_reads(): slot_count_t;
var count: slot_count_t;
begin
  count := 0;
  for p: port_t do
    for r: read_t do
      if reads[p][r].state = read_missed then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure clear_read(p: port_t; r: read_t);
begin
  undefine reads[p][r];
  reads[p][r].state := read_idle;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := entry_free;
end;

procedure clear_way(w: way_t);
begin
  undefine ways[w];
  ways[w].valid[0] := false;
  ways[w].valid[1] := false;
end;

procedure return_line(p: port_t; r: read_t; h: half_t; v: value_t);
begin
  assert reads[p][r].want[h] "a line is returned twice";
  assert reads[p][r].gen != gen | released(reads[p][r].pair) "a line returns before its mark";
  assert v = expected(reads[p][r].gen) "a read returns data other than its picture's";
  reads[p][r].want[h] := false;
end;

procedure finish_if_done(p: port_t; r: read_t);
begin
  if !reads[p][r].want[0] & !reads[p][r].want[1] then
    clear_read(p, r);
  end;
end;

startstate
begin
  described := true;
  gen := 0;
  rows_done := 0;
  prot_live := true;
  for l: line_t do
    mem[l] := 0;
    granted[l] := false;
  end;
  pic := 0;
  next_line := 0;
  marked := 0;
  undefine intake;
  intake_count := 0;
  for w: way_t do
    clear_way(w);
  end;
  recent := false;
  for p: port_t do
    for r: read_t do
      clear_read(p, r);
    end;
  end;
  for e: entry_t do
    clear_entry(e);
    fabric[e].beats := 0;
    fabric[e].stale := false;
    undefine fabric[e].pair;
  end;
  reserved := 0;
  fabric_in_reset := false;
  chaos := true;
end;

-- writing core

rule "write pair"
  described & intake_count < INTAKE & next_line < 2*PAIRS & next_line % 2 = 0
==>
begin
  mem[next_line] := pic + 1;
  mem[next_line + 1] := pic + 1;
  intake[intake_count].kind := op_write;
  intake[intake_count].pair := next_line / 2;
  intake[intake_count].lines[0] := true;
  intake[intake_count].lines[1] := true;
  intake[intake_count].pic := pic;
  intake[intake_count].stale := false;
  intake_count := intake_count + 1;
  next_line := next_line + 2;
end;

rule "write lone line"
  described & intake_count < INTAKE & next_line < 2*PAIRS
==>
begin
  mem[next_line] := pic + 1;
  intake[intake_count].kind := op_write;
  intake[intake_count].pair := next_line / 2;
  intake[intake_count].lines[0] := (next_line % 2 = 0);
  intake[intake_count].lines[1] := (next_line % 2 = 1);
  intake[intake_count].pic := pic;
  intake[intake_count].stale := false;
  intake_count := intake_count + 1;
  next_line := next_line + 1;
end;

ruleset rows: 1..HEIGHT do
  rule "send mark"
    described & intake_count < INTAKE & rows > marked & 2 * rows <= next_line
  ==>
  begin
    intake[intake_count].kind := op_mark;
    intake[intake_count].rows := rows;
    intake[intake_count].pic := pic;
    intake[intake_count].stale := false;
    intake_count := intake_count + 1;
    marked := rows;
  end;
end;

-- write intake head, granted by the bank, applied by the gate or dropped

procedure pop_intake();
begin
  for i := 0 to INTAKE - 2 do
    intake[i] := intake[i + 1];
  end;
  undefine intake[INTAKE - 1];
  intake_count := intake_count - 1;
end;

rule "grant write"
  intake_count > 0 & intake[0].kind = op_write & !intake[0].stale
==>
var w: 0..WAYS;
begin
  assert intake[0].pic = pic "a line of an earlier picture is written into the new one";
  w := place(intake[0].pair, gen);
  if w < WAYS then
    fill_way(w, intake[0].pair, gen, intake[0].lines, intake[0].pic + 1, intake[0].pic + 1);
  end;
  for h: half_t do
    if intake[0].lines[h] then
      granted[2 * intake[0].pair + h] := true;
    end;
  end;
  pop_intake();
end;

rule "apply mark"
  intake_count > 0 & intake[0].kind = op_mark & !intake[0].stale
==>
begin
  assert intake[0].pic = pic "a mark of an earlier picture releases rows of the new one";
  for l: line_t do
    if row_of(l / 2) < intake[0].rows then
      assert granted[l] "a mark takes effect before an earlier write is granted";
    end;
  end;
  if intake[0].rows > rows_done then
    rows_done := intake[0].rows;
  end;
  pop_intake();
end;

rule "drop stale operation"
  intake_count > 0 & intake[0].stale
==>
begin
  if intake[0].kind = op_write then
    cover true "stale line dropped";
  else
    cover true "stale mark dropped";
  end;
  pop_intake();
end;

-- reading cores

ruleset p: port_t; r: read_t; q: pair_t do
  rule "issue read"
    described & reads[p][r].state = read_idle
  ==>
  begin
    reads[p][r].state := read_parked;
    reads[p][r].pair := q;
    reads[p][r].want[0] := true;
    reads[p][r].want[1] := true;
  end;
end;

ruleset p: port_t; r: read_t do
  rule "gate releases read"
    reads[p][r].state = read_parked & released(reads[p][r].pair)
  ==>
  begin
    reads[p][r].state := read_offered;
  end;

  -- grant, lookup and hit return are one step, since the bank grants
  -- nothing new until the held cycles of an operation are over
  rule "grant read"
    reads[p][r].state = read_offered & free_entries() > reserved
  ==>
  begin
    reads[p][r].gen := gen;
    for h: half_t do
      for w: way_t do
        if reads[p][r].want[h] & ways[w].valid[h] & ways[w].pair = reads[p][r].pair & ways[w].gen = gen then
          return_line(p, r, h, ways[w].data[h]);
        end;
      end;
    end;
    if reads[p][r].want[0] | reads[p][r].want[1] then
      reserved := reserved + 1;
      reads[p][r].state := read_missed;
    else
      clear_read(p, r);
    end;
  end;
end;

ruleset p: port_t; r: read_t; e: entry_t do
  rule "miss takes its reserved entry"
    reads[p][r].state = read_missed & !mergeable(p, r) & entries[e].state = entry_free
  ==>
  begin
    for other: entry_t do
      if entries[other].state != entry_free & entries[other].pair = reads[p][r].pair & entries[other].gen = reads[p][r].gen then
        if entries[other].state = entry_presented then
          cover true "miss after its pair's fill was presented fetches again";
        elsif entries[other].waiter[p].valid then
          cover true "miss of a port that already waits on the entry fetches again";
        end;
      end;
    end;

    entries[e].state := entry_queued;
    entries[e].pair := reads[p][r].pair;
    entries[e].gen := reads[p][r].gen;
    for q: port_t do
      entries[e].waiter[q].valid := false;
    end;
    entries[e].waiter[p].valid := true;
    entries[e].waiter[p].read := r;
    entries[e].waiter[p].lines := reads[p][r].want;
    if fabric[e].beats > 0 then
      cover true "miss after core reset waits for stale beats on its ID";
    end;
    reserved := reserved - 1;
    reads[p][r].state := read_waiting;
  end;
end;

ruleset p: port_t; r: read_t; e: entry_t do
  rule "miss merges"
    reads[p][r].state = read_missed & can_merge(p, r, e)
  ==>
  begin
    entries[e].waiter[p].valid := true;
    entries[e].waiter[p].read := r;
    entries[e].waiter[p].lines := reads[p][r].want;
    reserved := reserved - 1;
    reads[p][r].state := read_waiting;
    cover true "miss merged";
  end;
end;

-- fabric side and memory

ruleset e: entry_t do
  -- a new read waits for the beats of an earlier read on its ID to drain
  rule "fabric issues read"
    entries[e].state = entry_queued & !fabric_in_reset & fabric[e].beats = 0
  ==>
  begin
    fabric[e].beats := 2;
    fabric[e].pair := entries[e].pair;
    fabric[e].stale := false;
    entries[e].state := entry_axi;
  end;

  rule "memory returns beat"
    fabric[e].beats > 0 & !fabric_in_reset
  ==>
  var beat: half_t;
  begin
    beat := 2 - fabric[e].beats;
    if !fabric[e].stale then
      assert (beat = 0 & entries[e].state = entry_axi) | (beat = 1 & entries[e].state = entry_beat0) "a beat arrives for no read";
      entries[e].data[beat] := mem[2 * fabric[e].pair + beat];
      if beat = 0 then
        entries[e].state := entry_beat0;
      else
        entries[e].state := entry_full;
      end;
    end;
    fabric[e].beats := fabric[e].beats - 1;
    if fabric[e].beats = 0 then
      fabric[e].stale := false;
      undefine fabric[e].pair;
    end;
  end;

  rule "present fill"
    entries[e].state = entry_full
  ==>
  begin
    assert LOOSE_FIRMWARE | entries[e].gen = gen "a fill returns for a generation that moved on";
    entries[e].alloc := described & prot_live & entries[e].gen = gen;
    entries[e].state := entry_presented;
  end;

  rule "grant fill"
    entries[e].state = entry_presented
  ==>
  var w: 0..WAYS;
  var both: lines_t;
  begin
    if entries[e].alloc then
      w := place(entries[e].pair, entries[e].gen);
      if w < WAYS then
        both[0] := true;
        both[1] := true;
        fill_way(w, entries[e].pair, entries[e].gen, both, entries[e].data[0], entries[e].data[1]);
      else
        cover true "protected ways leave a fill uncached";
      end;
    end;
    for p: port_t do
      if entries[e].waiter[p].valid then
        for h: half_t do
          if entries[e].waiter[p].lines[h] then
            return_line(p, entries[e].waiter[p].read, h, entries[e].data[h]);
          end;
        end;
        finish_if_done(p, entries[e].waiter[p].read);
      end;
    end;
    clear_entry(e);
  end;
end;

-- consumer table

rule "consumers finish"
  prot_live
==>
begin
  prot_live := false;
end;

rule "consumer described"
  !prot_live
==>
begin
  prot_live := true;
end;

-- firmware and resets

rule "describe picture"
  chaos & pic < PICTURES - 1
  & (!described | (next_line = 2 * PAIRS & marked = HEIGHT))
  & (!described | reads_idle() | (LOOSE_FIRMWARE & forall p: port_t do forall r: read_t do reads[p][r].state != read_parked & reads[p][r].state != read_offered end end))
==>
begin
  pic := pic + 1;
  gen := (gen + 1) % 4;
  described := true;
  rows_done := 0;
  next_line := 0;
  marked := 0;
  for l: line_t do
    granted[l] := false;
  end;
  for i: 0..INTAKE-1 do
    if i < intake_count then
      intake[i].stale := true;
    end;
  end;
end;

rule "core reset"
  chaos
==>
begin
  if !reads_idle() then
    cover true "core reset with reads outstanding";
  end;
  described := false;
  gen := 0;
  rows_done := 0;
  next_line := 2 * PAIRS;
  marked := HEIGHT;
  undefine intake;
  intake_count := 0;
  for w: way_t do
    clear_way(w);
  end;
  recent := false;
  for p: port_t do
    for r: read_t do
      clear_read(p, r);
    end;
  end;
  for e: entry_t do
    clear_entry(e);
    if fabric[e].beats > 0 then
      fabric[e].stale := true;
    end;
  end;
  reserved := 0;
  prot_live := false;
end;

rule "fabric reset"
  chaos & !fabric_in_reset
==>
begin
  if !reads_idle() then
    cover true "fabric reset with reads outstanding";
  end;
  fabric_in_reset := true;
  for e: entry_t do
    fabric[e].beats := 0;
    fabric[e].stale := false;
    undefine fabric[e].pair;
    if entries[e].state = entry_axi | entries[e].state = entry_beat0 then
      entries[e].state := entry_queued;
      undefine entries[e].data;
      cover true "fabric reset reissues a miss";
    end;
  end;
end;

rule "fabric reset ends"
  fabric_in_reset
==>
begin
  fabric_in_reset := false;
end;

rule "disturbances stop"
  chaos
==>
begin
  chaos := false;
end;

-- ownership
invariant "cached line equals memory for its generation"
  forall w: way_t do forall h: half_t do
    (ways[w].valid[h] & ways[w].gen = gen) -> (ways[w].data[h] = mem[2 * ways[w].pair + h] & ways[w].data[h] = pic + 1)
  end end;

invariant "reservations match"
  reserved = missed_reads() & reserved <= free_entries();

invariant "a granted read always finds an entry"
  missed_reads() = 0 | free_entries() > 0;

-- deadlock
liveness "every read returns and no miss is stranded"
  reads_idle() & free_entries() = ENTRIES & reserved = 0 & intake_count = 0;
