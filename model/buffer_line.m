-- CONSTANTS

const
  WAYS: 2;
  LINES: 2;
  QUEUE: 2;                           -- command register entries
  STALE: 1;                           -- saturated data age

  -- negative runs flip exactly one of these
  BROKEN_FILL_POISONED: false;        -- a fill is written into a poisoned slot
  BROKEN_WRITE_NO_POISON: false;      -- a demand write leaves pending slots alone
  BROKEN_LATE_FILL: false;            -- the neighbour returns pre-reset reads after the sweep

-- TYPES

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  age_t: 0..STALE;                    -- writes to the line since the data was read
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  state_t: enum { invalid, pending, poisoned, valid };

  slot_t: record
    state: state_t;
    line: line_t;                     -- valid slots only
    age: age_t;                       -- valid slots only
  end;

  command_t: record
    way: way_t;
    line: line_t;
  end;

  fetch_t: record
    busy: boolean;
    line: line_t;
    age: age_t;
  end;

-- STATE

var
  slot: array [way_t] of slot_t;
  replace_way: way_t;
  command: array [index_t] of command_t;
  command_count: count_t;
  fetch: array [way_t] of fetch_t;    -- accepted commands, indexed by slot
  late_fill: array [way_t] of fetch_t;  -- reads left over from before a reset
  sweeping: boolean;

-- HELPERS

function reserved(w: way_t): boolean;
begin
  return slot[w].state = pending | slot[w].state = poisoned;
end;

function commands_for(w: way_t): 0..QUEUE+1;
var
  n: 0..QUEUE+1;
begin
  n := 0;
  for i: index_t do
    if i < command_count & command[i].way = w then
      n := n + 1;
    end;
  end;
  if fetch[w].busy then
    n := n + 1;
  end;
  return n;
end;

function older(a: age_t): age_t;
begin
  if a = STALE then
    return STALE;
  end;
  return a + 1;
end;

procedure clear_slot(w: way_t; s: state_t);
begin
  slot[w].state := s;
  undefine slot[w].line;
  undefine slot[w].age;
end;

procedure clear_fetch(var r: fetch_t);
begin
  r.busy := false;
  undefine r.line;
  undefine r.age;
end;

procedure remove_command(i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < command_count then
      command[j] := command[j + 1];
    end;
  end;
  undefine command[command_count - 1];
  command_count := command_count - 1;
end;

-- When the way that the replacement bit names is not valid, the other valid
-- way may be taken or the line dropped, so both readings of the rule are
-- covered.
function may_reserve(w: way_t): boolean;
begin
  if slot[w].state = invalid then
    return forall v: way_t do v < w -> slot[v].state != invalid end;
  end;
  if slot[w].state = valid then
    return (forall v: way_t do slot[v].state != invalid end)
         & (w = replace_way | slot[replace_way].state != valid);
  end;
  return false;
end;

procedure fill(w: way_t; l: line_t; a: age_t; moves_replace: boolean);
begin
  switch slot[w].state
  case pending:
    slot[w].state := valid;
    slot[w].line := l;
    slot[w].age := a;
    replace_way := 1 - w;
  case poisoned:
    if BROKEN_FILL_POISONED then
      slot[w].state := valid;
      slot[w].line := l;
      slot[w].age := a;
      replace_way := 1 - w;
    else
      cover "fill dropped on a poisoned slot" true;
      clear_slot(w, invalid);
      if moves_replace then
        replace_way := 1 - w;
      end;
    end;
  end;
end;

procedure reset_block();
begin
  for w: way_t do
    clear_slot(w, invalid);
  end;
  replace_way := 0;
  undefine command;
  command_count := 0;
  sweeping := true;
end;

-- START

startstate "power-on reset"
begin
  reset_block();
  for w: way_t do
    clear_fetch(fetch[w]);
    clear_fetch(late_fill[w]);
  end;
end;

-- BURST UNIT

ruleset l: line_t; w: way_t do
  rule "reserve and load command"
    !sweeping & command_count < QUEUE & may_reserve(w)
  ==>
  begin
    clear_slot(w, pending);
    command[command_count].way := w;
    command[command_count].line := l;
    command_count := command_count + 1;
  end;
end;

-- A precharge of the bank withdraws any command not yet accepted. The model
-- lets it take any waiting entry because the two lines may sit in different
-- banks.
ruleset i: index_t do
  rule "withdraw command"
    i < command_count
  ==>
  begin
    assert reserved(command[i].way) "withdrawn command names a reserved slot";
    clear_slot(command[i].way, invalid);
    remove_command(i);
  end;
end;

-- SCHEDULER

rule "accept command"
  command_count > 0
==>
var
  w: way_t;
begin
  w := command[0].way;
  assert !fetch[w].busy "two accepted commands outstanding for one slot";
  fetch[w].busy := true;
  fetch[w].line := command[0].line;
  fetch[w].age := 0;
  remove_command(0);
end;

-- A fill dropped on a poisoned slot may or may not move the replacement bit.
ruleset w: way_t; moves_replace: boolean do
  rule "return fill"
    fetch[w].busy
  ==>
  begin
    assert reserved(w) "fill for a slot that no accepted command holds";
    fill(w, fetch[w].line, fetch[w].age, moves_replace);
    clear_fetch(fetch[w]);
  end;

  rule "return late fill"
    late_fill[w].busy & (sweeping | BROKEN_LATE_FILL)
  ==>
  begin
    if !BROKEN_LATE_FILL then
      assert slot[w].state = invalid "late fill finds its slot invalid";
    end;
    cover "late fill dropped" slot[w].state = invalid;
    fill(w, late_fill[w].line, late_fill[w].age, moves_replace);
    clear_fetch(late_fill[w]);
  end;
end;

-- DEMANDS

ruleset l: line_t do
  rule "demand read"
    true
  ==>
  var
    hit: boolean;
  begin
    hit := false;
    for w: way_t do
      if !hit & slot[w].state = valid & slot[w].line = l then
        hit := true;
        assert slot[w].age = 0 "hit returns the current data";
        cover "read hit" true;
        replace_way := 1 - w;
      end;
    end;
  end;

  rule "demand write"
    true
  ==>
  begin
    -- age every copy of the line
    for w: way_t do
      if slot[w].state = valid & slot[w].line = l then
        slot[w].age := older(slot[w].age);
      end;
      if fetch[w].busy & fetch[w].line = l then
        fetch[w].age := older(fetch[w].age);
      end;
      if late_fill[w].busy & late_fill[w].line = l then
        late_fill[w].age := older(late_fill[w].age);
      end;
    end;

    -- invalidate and poison
    for w: way_t do
      if slot[w].state = valid & slot[w].line = l then
        clear_slot(w, invalid);
      elsif slot[w].state = pending & !BROKEN_WRITE_NO_POISON then
        slot[w].state := poisoned;
      end;
    end;
  end;
end;

-- RESET

-- The neighbour may discard each outstanding read or still return it after
-- the reset.
ruleset keep0: boolean; keep1: boolean do
  rule "channel reset"
    true
  ==>
  begin
    for w: way_t do
      if fetch[w].busy & ((w = 0 & keep0) | (w = 1 & keep1)) then
        late_fill[w] := fetch[w];
      end;
      clear_fetch(fetch[w]);
    end;
    reset_block();
  end;
end;

-- Reservations start only after the pattern table sweep. A pre-reset read
-- that has not come back by then is taken as discarded.
rule "sweep ends"
  sweeping
==>
begin
  sweeping := false;
  if !BROKEN_LATE_FILL then
    for w: way_t do
      clear_fetch(late_fill[w]);
    end;
  end;
end;

-- PROPERTIES

invariant "valid slot holds the current data"
  forall w: way_t do
    slot[w].state = valid -> slot[w].age = 0
  end;

invariant "reserved slot has exactly one command that will free it"
  forall w: way_t do
    reserved(w) -> commands_for(w) = 1
  end;

invariant "outstanding command names a reserved slot"
  forall w: way_t do
    commands_for(w) > 0 -> reserved(w)
  end;

invariant "no reservation while sweeping"
  sweeping -> forall w: way_t do slot[w].state = invalid end;

liveness "every reservation can be freed"
  forall w: way_t do !reserved(w) end;

cover "two commands waiting" command_count = QUEUE;
cover "poisoned slot with its read outstanding"
  exists w: way_t do slot[w].state = poisoned & fetch[w].busy end;
cover "line in both ways"
  slot[0].state = valid & slot[1].state = valid & slot[0].line = slot[1].line;
cover "late fill waiting" exists w: way_t do late_fill[w].busy end;
