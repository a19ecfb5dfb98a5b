const
  RETURN_DEPTH: 2;
  LANES: 3;
  ADDRESSES: 4;      -- bank A[0], row A[1]
  LINE: 6;           -- F1 to R2, ahead of the R3 output register

type
  lane_t: 0..LANES-1;
  address_t: 0..ADDRESSES-1;
  value_t: 0..1;
  entry_t: 0..RETURN_DEPTH-1;
  position_t: 1..LINE;
  op_t: enum { NONE, LOAD, STORE };
  kind_t: enum { EMPTY, FAST, IRREGULAR };

  lane_request: record
    op: op_t;
    address: address_t;
    data: value_t;           -- stores
    expect: value_t;         -- loads, from the lane-order reference
  end;

  vector_t: record
    kind: kind_t;
    lane: array [lane_t] of lane_request;
  end;

  lane_set: array [lane_t] of boolean;

var
  stall: boolean;
  p0: kind_t;
  p1: vector_t;
  p1_new: boolean;           -- irregular vector not yet in CM

  -- CM
  sorter: record
    valid: boolean;
    leader: array [lane_t] of lane_t;
    conflict: array [lane_t] of lane_set;
    pend: lane_set;
    loads: boolean;
    has_entry: boolean;
    entry: entry_t;
  end;

  -- RND
  round: record
    valid: boolean;
    sel: lane_set;
    recv: lane_set;
    source: array [lane_t] of lane_t;
    last: boolean;
    has_entry: boolean;
    entry: entry_t;
  end;

  -- RETURN BUFFER
  entries: array [entry_t] of record
    busy: boolean;
    data: array [lane_t] of value_t;
  end;

  -- delivery rounds between F1 and R3, each frees its entry at R3
  line: array [position_t] of record
    valid: boolean;
    entry: entry_t;
  end;

  memory: array [address_t] of value_t;
  reference: array [address_t] of value_t;

-- SORTER TABLES

function bank(a: address_t): 0..1;
begin
  return a % 2;
end;

-- Lanes of equal parity share the first-stage link of a 4x4 omega, and lanes
-- to one bank share the second-stage link.
function share_link(x: lane_t; ax: address_t; y: lane_t; ay: address_t): boolean;
begin
  return x % 2 = y % 2 | bank(ax) = bank(ay);
end;

function leader_of(v: vector_t; j: lane_t): lane_t;
var
  found: boolean;
  blocked: boolean;
  result: lane_t;
begin
  result := j;
  if v.lane[j].op = LOAD then
    found := false;
    for i: lane_t do
      if !found & i < j & v.lane[i].op = LOAD & v.lane[i].address = v.lane[j].address then
        blocked := false;
        for k: lane_t do
          if i < k & k < j & v.lane[k].op = STORE & v.lane[k].address = v.lane[j].address then
            blocked := true;
          end;
        end;
        if !blocked then
          found := true;
          result := i;
        end;
      end;
    end;
  end;
  return result;
end;

function select(pend: lane_set; conflict: array [lane_t] of lane_set): lane_set;
var
  sel: lane_set;
begin
  for i: lane_t do
    sel[i] := pend[i];
    for j: lane_t do
      if j < i & pend[j] & conflict[i][j] then sel[i] := false; end;
    end;
  end;
  return sel;
end;

function empty(s: lane_set): boolean;
begin
  return forall i: lane_t do !s[i] endforall;
end;

procedure load_sorter(v: vector_t);
begin
  sorter.valid := true;
  sorter.loads := false;
  for j: lane_t do
    sorter.pend[j] := false;
    if v.lane[j].op = NONE then
      undefine sorter.leader[j];
    else
      sorter.leader[j] := leader_of(v, j);
      sorter.pend[j] := sorter.leader[j] = j;
    end;
    if v.lane[j].op = LOAD then sorter.loads := true; end;
  end;
  for i: lane_t do
    for j: lane_t do
      sorter.conflict[i][j] := false;
      if sorter.pend[i] & sorter.pend[j] & i != j then
        for x: lane_t do
          for y: lane_t do
            if v.lane[x].op != NONE & v.lane[y].op != NONE then
              if sorter.leader[x] = i & sorter.leader[y] = j &
                 share_link(x, v.lane[x].address, y, v.lane[y].address) then
                sorter.conflict[i][j] := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
  sorter.has_entry := false;
  undefine sorter.entry;
end;

procedure clear_sorter();
begin
  undefine sorter;
  sorter.valid := false;
end;

procedure clear_round();
begin
  undefine round;
  round.valid := false;
end;

procedure clear_vector(var v: vector_t);
begin
  undefine v;
  v.kind := EMPTY;
end;

-- F1 INJECTION

-- Banks are accessed, and results checked, as the round or vector enters F1.
-- Everything behind F1 is in order and of fixed length, so only the time at
-- which R3 frees an entry is kept.
procedure inject_fast(v: vector_t);
begin
  for p: lane_t do
    if v.lane[p].op = LOAD then
      assert memory[v.lane[p].address] = v.lane[p].expect "fast-path load returns wrong data";
    end;
  end;
  for p: lane_t do
    if v.lane[p].op = STORE then
      memory[v.lane[p].address] := v.lane[p].data;
    end;
  end;
end;

function group(x: lane_t): lane_t;
begin
  if round.recv[x] then return round.source[x]; else return x; end;
end;

procedure inject_round();
var
  read: array [lane_t] of value_t;
  used: array [0..1] of boolean;
  value: value_t;
begin
  assert p1.kind = IRREGULAR "round without its payload in P1";
  undefine read;
  used[0] := false;
  used[1] := false;

  -- banks
  for i: lane_t do
    if round.sel[i] then
      alias r: p1.lane[i] do
        assert !used[bank(r.address)] "two accesses to one bank in a round";
        used[bank(r.address)] := true;
        if r.op = LOAD then
          read[i] := memory[r.address];
        else
          memory[r.address] := r.data;
        end;
      end;
    end;
  end;

  -- every lane of the round's groups, forward and back
  for x: lane_t do
    for y: lane_t do
      if x < y & (round.sel[x] | round.recv[x]) & (round.sel[y] | round.recv[y]) then
        if group(x) != group(y) then
          assert !share_link(x, p1.lane[x].address, y, p1.lane[y].address)
            "round does not pass the network";
        end;
      end;
    end;
  end;

  -- return network and buffer
  if round.has_entry then
    alias e: entries[round.entry] do
      assert e.busy "round writes a free entry";
      for j: lane_t do
        if round.recv[j] then
          e.data[j] := read[round.source[j]];
        end;
      end;
      if round.last then
        for j: lane_t do
          if p1.lane[j].op = LOAD then
            assert !isundefined(e.data[j]) "load lane missing from the delivery";
            value := e.data[j];
            assert value = p1.lane[j].expect "irregular load returns wrong data";
          end;
        end;
      end;
    end;
  else
    assert empty(round.recv) "round returns data without an entry";
  end;
end;

-- CLOCK EDGE

procedure edge(taken: kind_t; fast: vector_t; indexed: vector_t);
var
  marker_valid: boolean;
  marker_entry: entry_t;
  sorter_was_valid: boolean;
  free_found: boolean;
  sel: lane_set;
  rest: lane_set;
  p1_needed: boolean;
  stall_next: boolean;
begin
  -- F1
  assert !(round.valid & p1.kind = FAST) "fast vector and round meet at F1";
  marker_valid := false;
  undefine marker_entry;
  if p1.kind = FAST then
    inject_fast(fast);
  end;
  if round.valid then
    inject_round();
    if round.last & round.has_entry then
      marker_valid := true;
      marker_entry := round.entry;
    end;
  end;

  -- RND, entry allocation
  sorter_was_valid := sorter.valid;
  clear_round();
  if sorter.valid then
    if sorter.loads & !sorter.has_entry then
      free_found := false;
      for e: entry_t do
        if !free_found & !entries[e].busy then
          free_found := true;
          sorter.has_entry := true;
          sorter.entry := e;
          entries[e].busy := true;
        end;
      end;
    end;
    if empty(sorter.pend) then
      clear_sorter();
    elsif !sorter.loads | sorter.has_entry then
      sel := select(sorter.pend, sorter.conflict);
      assert !empty(sel) "round select issues nothing";
      round.valid := true;
      round.sel := sel;
      for j: lane_t do
        round.recv[j] := false;
        if p1.lane[j].op = LOAD then
          if sel[sorter.leader[j]] then
            round.recv[j] := true;
            round.source[j] := sorter.leader[j];
          end;
        end;
        sorter.pend[j] := sorter.pend[j] & !sel[j];
      end;
      round.last := empty(sorter.pend);
      round.has_entry := sorter.has_entry;
      if sorter.has_entry then round.entry := sorter.entry; end;
      if round.last then clear_sorter(); end;
    end;
  end;

  -- stall, judged on what remains after this edge
  stall_next := taken = IRREGULAR | p0 = IRREGULAR | p1_new;
  if sorter_was_valid & sorter.valid then
    if sorter.loads & !sorter.has_entry then stall_next := true; end;
    rest := sorter.pend;
    if select(rest, sorter.conflict) != rest then stall_next := true; end;
  end;

  -- CM
  if p1_new then
    assert !sorter.valid "CM overwritten while its vector is pending";
    p1 := indexed;
    load_sorter(p1);
    p1_new := false;
  end;

  -- P1 holds the payload until the last round has entered F1
  p1_needed := p1.kind = IRREGULAR & (sorter.valid | round.valid);
  if p0 != EMPTY then
    assert !p1_needed "P1 overwritten while its rounds are pending";
    clear_vector(p1);
    p1.kind := p0;
    p1_new := p0 = IRREGULAR;
  elsif !p1_needed then
    clear_vector(p1);
  end;

  -- P0
  p0 := taken;
  stall := stall_next;

  -- F1 to R2, R3 frees the entry
  if line[LINE].valid then
    entries[line[LINE].entry].busy := false;
    undefine entries[line[LINE].entry].data;
  end;
  for k := LINE to 2 by -1 do
    line[k] := line[k-1];
  end;
  line[1].valid := marker_valid;
  if marker_valid then
    line[1].entry := marker_entry;
  else
    undefine line[1].entry;
  end;
end;

-- Lane-order execution on the reference memory fills in the expected loads.
procedure take(var v: vector_t);
begin
  for p: lane_t do
    switch v.lane[p].op
    case LOAD:
      v.lane[p].expect := reference[v.lane[p].address];
    case STORE:
      reference[v.lane[p].address] := v.lane[p].data;
    else
    end;
  end;
end;

-- choice 0 load, 1 and 2 store
procedure set_fast_lane(var v: vector_t; p: lane_t; base: address_t; choice: 0..2);
begin
  undefine v.lane[p];
  v.lane[p].address := (base + p) % ADDRESSES;
  if choice = 0 then
    v.lane[p].op := LOAD;
  else
    v.lane[p].op := STORE;
    v.lane[p].data := choice - 1;
  end;
end;

-- choice 0 no lane, 1 to 4 load, 5 to 12 store
procedure set_indexed_lane(var v: vector_t; p: lane_t; choice: 0..12);
begin
  undefine v.lane[p];
  if choice = 0 then
    v.lane[p].op := NONE;
  elsif choice <= 4 then
    v.lane[p].op := LOAD;
    v.lane[p].address := choice - 1;
  else
    v.lane[p].op := STORE;
    v.lane[p].address := (choice - 5) % ADDRESSES;
    v.lane[p].data := (choice - 5) / ADDRESSES;
  end;
end;

startstate
begin
  stall := false;
  p0 := EMPTY;
  clear_vector(p1);
  p1_new := false;
  clear_sorter();
  clear_round();
  for e: entry_t do
    entries[e].busy := false;
    undefine entries[e].data;
  end;
  for k: position_t do
    line[k].valid := false;
    undefine line[k].entry;
  end;
  for a: address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
end;

-- ENVIRONMENT

-- Lanes are chosen where they are first read, at CM for an irregular vector
-- and at F1 for a fast one, so P0 and P1 hold only the kind until then. This
-- changes nothing because vectors reach those points in the order they are
-- taken, and the lane-order reference is run there.
ruleset taken: kind_t do
rule "clock edge"
  !p1_new & p1.kind != FAST &
  (taken = EMPTY | !stall)
==>
var
  none: vector_t;
begin
  clear_vector(none);
  edge(taken, none, none);
end;
end;

ruleset taken: kind_t; base: address_t; choice: 0..2 do
rule "clock edge, fast vector enters F1"
  p1.kind = FAST &
  (taken = EMPTY | !stall)
==>
var
  fast: vector_t;
  none: vector_t;
begin
  clear_vector(fast);
  fast.kind := FAST;
  for p: lane_t do
    set_fast_lane(fast, p, base, choice);
  end;
  take(fast);
  clear_vector(none);
  edge(taken, fast, none);
end;
end;

ruleset c0: 0..12; c1: 0..12; c2: 0..12 do
rule "clock edge, irregular vector enters CM"
  p1_new
==>
var
  indexed: vector_t;
  none: vector_t;
begin
  assert stall "vector taken behind an irregular one";
  clear_vector(indexed);
  indexed.kind := IRREGULAR;
  set_indexed_lane(indexed, 0, c0);
  set_indexed_lane(indexed, 1, c1);
  set_indexed_lane(indexed, 2, c2);
  take(indexed);
  clear_vector(none);
  edge(EMPTY, none, indexed);
end;
end;

-- PROPERTIES

function owners(e: entry_t): 0..LINE+2;
var
  count: 0..LINE+2;
begin
  count := 0;
  if sorter.valid & sorter.has_entry then
    if sorter.entry = e then count := count + 1; end;
  end;
  if round.valid & round.last & round.has_entry then
    if round.entry = e then count := count + 1; end;
  end;
  for k: position_t do
    if line[k].valid then
      if line[k].entry = e then count := count + 1; end;
    end;
  end;
  return count;
end;

invariant "memory equals lane-order execution when idle"
  (p0 != EMPTY | p1.kind != EMPTY | sorter.valid | round.valid)
  | forall a: address_t do memory[a] = reference[a] endforall;

invariant "a busy entry has one owner, a free entry none"
  forall e: entry_t do
    owners(e) = (entries[e].busy ? 1 : 0)
  endforall;

invariant "no entry busy beyond the return buffer"
  forall e: entry_t do
    entries[e].busy -> (sorter.valid | round.valid | exists k: position_t do line[k].valid endexists)
  endforall;
