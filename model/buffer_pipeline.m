-- CONSTANTS

const
  WAYS: 2;
  LINES: 2;
  QUEUE: 2;                           -- command register entries
  STALE: 3;                           -- saturated data age

  -- negative runs flip exactly one of these
  BROKEN_INVALIDATE_WINS: false;      -- a write invalidates a way reserved at its E2 edge
  BROKEN_FILL_POISONED: false;        -- E2 of a fill writes a poisoned slot
  BROKEN_POISON_WINS: false;          -- a write poisons a way withdrawn at its E2 edge

-- TYPES

type
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  age_t: 0..STALE;                    -- writes to the line since the data was read
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  state_t: enum { invalid, pending, poisoned, valid };
  operation_t: enum { idle, read, write, fill };
  tags_t: array [way_t] of line_t;

  stage_t: record
    op: operation_t;
    line: line_t;
    way: way_t;                       -- fill only
    age: age_t;                       -- fill only
    tags: tags_t;                     -- demand after E1
    after: age_t;                     -- read after E1: writes to its line accepted since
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
  state: array [way_t] of state_t;    -- slot state flops
  tag: tags_t;                        -- tag SRAM
  age: array [way_t] of age_t;        -- data SRAM, valid slots only
  demand: stage_t;                    -- E0 demand register
  fill_register: stage_t;             -- E0 fill register
  stage2: stage_t;                    -- done E1, does E2 at the next edge
  command: array [index_t] of command_t;
  command_count: count_t;
  fetch: array [way_t] of fetch_t;    -- accepted commands, indexed by slot

-- HELPERS

function reserved(s: state_t): boolean;
begin
  return s = pending | s = poisoned;
end;

function older(a: age_t): age_t;
begin
  if a = STALE then
    return STALE;
  end;
  return a + 1;
end;

function commands_for(w: way_t): 0..QUEUE+3;
var
  n: 0..QUEUE+3;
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
  if fill_register.op = fill & fill_register.way = w then
    n := n + 1;
  end;
  if stage2.op = fill & stage2.way = w then
    n := n + 1;
  end;
  return n;
end;

function writes_in_flight(l: line_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if demand.op = write & demand.line = l then
    n := n + 1;
  end;
  if stage2.op = write & stage2.line = l then
    n := n + 1;
  end;
  return n;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.op := idle;
end;

procedure clear_fetch(var r: fetch_t);
begin
  undefine r;
  r.busy := false;
end;

-- The model forgets the tag and data of a slot that is freed or reserved.
-- The RTL keeps them, but nothing compares them before the next fill writes
-- them again, and reading a forgotten value is an error in the checker, so
-- that claim is checked on every path.
procedure free_slot(w: way_t);
begin
  state[w] := invalid;
  undefine tag[w];
  undefine age[w];
end;

-- START

startstate "power-on reset"
begin
  for w: way_t do
    free_slot(w);
    clear_fetch(fetch[w]);
  end;
  clear_stage(demand);
  clear_stage(fill_register);
  clear_stage(stage2);
  undefine command;
  command_count := 0;
end;

-- CLOCK EDGE

-- Every input of one edge is chosen at once and every update is computed from
-- the values before the edge, as in the RTL.
ruleset
  next_op: operation_t;
  next_line: line_t;
  fill_way: 0..WAYS;                  -- WAYS: no fill offered
  reserve_line: 0..LINES;             -- LINES: no reservation
  reserve_way: way_t;
  accept: boolean;
  withdraw_first: boolean;
  withdraw_second: boolean;
  write_first: boolean
do
  rule "edge"
      next_op != fill
    & (next_op = idle -> next_line = 0)
    & (fill_way < WAYS -> fetch[fill_way].busy
                          & (fill_register.op = idle | demand.op = idle))
    & (reserve_line = LINES -> reserve_way = 0)
    & (reserve_line < LINES -> (state[reserve_way] = invalid | state[reserve_way] = valid)
                               & command_count < QUEUE)
    & (accept -> command_count > 0)
    & (withdraw_first -> command_count > 0 & !accept)
    & (withdraw_second -> command_count > 1)
    & (write_first -> accept & next_op = write & next_line = command[0].line)
  ==>
  var
    old_state: array [way_t] of state_t;
    old_tag: tags_t;
    invalidated: array [way_t] of boolean;
    poisoned_now: array [way_t] of boolean;
    hit: boolean;
    hit_way: way_t;
    hit_now: boolean;
    hit_way_now: way_t;
    w: way_t;
    queue: array [index_t] of command_t;
    queue_count: count_t;
    accepted_way: way_t;
  begin
    old_state := state;
    old_tag := tag;
    for v: way_t do
      invalidated[v] := false;
      poisoned_now[v] := false;
    end;

    -- E2
    switch stage2.op
    case read:
      hit := false;
      hit_now := false;
      for v: way_t do
        if !hit & old_state[v] = valid & stage2.tags[v] = stage2.line then
          hit := true;
          hit_way := v;
        end;
        if !hit_now & old_state[v] = valid & old_tag[v] = stage2.line then
          hit_now := true;
          hit_way_now := v;
        end;
      end;
      assert hit = hit_now & (hit -> hit_way = hit_way_now)
        "hit or miss agrees with the tags and states at E2";
      if hit then
        assert age[hit_way] = stage2.after "hit returns the data current when the read was accepted";
        cover "hit on data that a younger write will invalidate" stage2.after > 0;
      end;

    case write:
      for v: way_t do
        if old_state[v] = valid & stage2.tags[v] = stage2.line then
          invalidated[v] := true;
          free_slot(v);
        elsif old_state[v] = pending then
          poisoned_now[v] := true;
          state[v] := poisoned;
        end;
      end;

    case fill:
      w := stage2.way;
      assert reserved(old_state[w]) "fill finds its slot reserved at E2";
      if old_state[w] = pending | BROKEN_FILL_POISONED then
        state[w] := valid;
        age[w] := stage2.age;
      else
        cover "fill dropped on a poisoned slot" true;
        free_slot(w);
      end;
    end;

    -- E1
    if demand.op != idle then
      stage2 := demand;
      stage2.tags := old_tag;
      if demand.op = read then
        stage2.after := 0;
      end;
    elsif fill_register.op = fill then
      w := fill_register.way;
      assert reserved(old_state[w]) "fill finds its slot reserved at E1";
      tag[w] := fill_register.line;
      stage2 := fill_register;
      clear_stage(fill_register);
    else
      clear_stage(stage2);
    end;

    -- E0
    clear_stage(demand);
    if next_op != idle then
      demand.op := next_op;
      demand.line := next_line;
    end;
    if fill_way < WAYS then
      assert fill_register.op = idle "fill register free when a fill is taken";
      fill_register.op := fill;
      fill_register.way := fill_way;
      fill_register.line := fetch[fill_way].line;
      fill_register.age := fetch[fill_way].age;
      clear_fetch(fetch[fill_way]);
    end;

    -- command register and scheduler
    queue := command;
    queue_count := command_count;
    undefine command;
    command_count := 0;
    for i: index_t do
      if i < queue_count then
        w := queue[i].way;
        if i = 0 & accept then
          assert !fetch[w].busy "two accepted commands outstanding for one slot";
          fetch[w].busy := true;
          fetch[w].line := queue[i].line;
          fetch[w].age := 0;
          accepted_way := w;
        elsif (i = 0 & withdraw_first) | (i = 1 & withdraw_second) then
          assert reserved(old_state[w]) "withdrawn command names a reserved slot";
          cover "withdrawal at the edge that poisons its slot" poisoned_now[w];
          if !(BROKEN_POISON_WINS & poisoned_now[w]) then
            free_slot(w);
          end;
        else
          command[command_count] := queue[i];
          command_count := command_count + 1;
        end;
      end;
    end;

    -- reservation
    if reserve_line < LINES then
      w := reserve_way;
      cover "reservation at the edge that invalidates its way" invalidated[w];
      if !(BROKEN_INVALIDATE_WINS & invalidated[w]) then
        free_slot(w);
        state[w] := pending;
      end;
      command[command_count].way := w;
      command[command_count].line := reserve_line;
      command_count := command_count + 1;
    end;

    -- a write accepted at this edge ages every copy of its line
    if next_op = write then
      for v: way_t do
        if state[v] = valid & tag[v] = next_line then
          age[v] := older(age[v]);
        end;
        if fetch[v].busy & fetch[v].line = next_line
           & !(write_first & accept & v = accepted_way) then
          fetch[v].age := older(fetch[v].age);
        end;
      end;
      if fill_register.op = fill & fill_register.line = next_line then
        fill_register.age := older(fill_register.age);
      end;
      if stage2.op = fill & stage2.line = next_line then
        stage2.age := older(stage2.age);
      end;
      if stage2.op = read & stage2.line = next_line then
        stage2.after := older(stage2.after);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "valid slot holds the current data or a write to it is in flight"
  forall w: way_t do
    state[w] = valid -> age[w] <= writes_in_flight(tag[w])
  end;

invariant "reserved slot has exactly one command that will free it"
  forall w: way_t do
    reserved(state[w]) -> commands_for(w) = 1
  end;

invariant "outstanding command names a reserved slot"
  forall w: way_t do
    commands_for(w) > 0 -> reserved(state[w])
  end;

liveness "every reservation can be freed"
  forall w: way_t do !reserved(state[w]) end;

cover "two commands waiting" command_count = QUEUE;
cover "fill waits behind a demand"
  fill_register.op = fill & demand.op != idle;
cover "line in both ways"
  state[0] = valid & state[1] = valid & tag[0] = tag[1];
