-- ============================================================================
-- context_messages.m  Context operations and results, message level
-- ============================================================================

-- Two chunks fold to the one slot, so every second chunk conflicts. A chunk
-- has two lines and a line holds one bit of data. One sweep step visits the
-- whole slot table, so a context ages by one epoch at every step it sees.

const
  CHUNKS      : 2;
  LINES       : 2;
  DEPTH       : 1;
  SWEEP_AGE   : 1;
  MAX_EXPECT  : 2;

type
  direction_t : 0..1;
  chunk_t     : scalarset(CHUNKS);
  line_t      : 0..LINES-1;
  value_t     : 0..1;
  age_t       : 0..SWEEP_AGE;
  count_t     : 0..DEPTH;
  pending_t   : 0..MAX_EXPECT;
  vector_t    : array [line_t] of value_t;

  kind_t      : enum { COARSE, PARTIAL, FINE, EXPECT, MAPCHECK, SWEEP };
  status_t    : enum { OK, MISMATCH, CONFLICT, DUPLICATE, INCOMPLETE };

  operation_t : record
    kind      : kind_t;
    chunk     : chunk_t;
    line      : line_t;
    value     : value_t;
    vector    : vector_t;
  end;

  queue_t : record
    entry     : array [0..DEPTH-1] of operation_t;
    count     : count_t;
  end;

  context_t : record
    valid     : boolean;
    chunk     : chunk_t;
    bitmap    : array [line_t] of boolean;
    acc       : vector_t;
    expected  : boolean;
    age       : age_t;
  end;

  apb_t : record
    busy      : boolean;
    chunk     : chunk_t;
    coarse    : boolean;
    checked   : array [direction_t] of boolean;
    refused   : boolean;
  end;

var
  queue       : array [direction_t] of queue_t;
  context     : array [direction_t] of context_t;
  memory      : array [chunk_t] of vector_t;
  coarse      : array [chunk_t] of boolean;
  apb         : apb_t;

  -- consumer and reference state
  open        : array [direction_t] of array [chunk_t] of boolean;
  merged      : vector_t;
  reference   : vector_t;
  unanswered  : array [chunk_t] of pending_t;

-- ============================================================================
-- Procedures
-- ============================================================================

function xor(a : value_t; b : value_t) : value_t;
begin
  if a = b then
    return 0;
  end;
  return 1;
end;

function room(d : direction_t) : boolean;
begin
  return queue[d].count < DEPTH;
end;

function holds(d : direction_t; c : chunk_t) : boolean;
begin
  return context[d].valid & context[d].chunk = c;
end;

procedure push(d : direction_t; op : operation_t);
begin
  queue[d].entry[queue[d].count] := op;
  queue[d].count := queue[d].count + 1;
end;

procedure pop(d : direction_t);
var
  i : count_t;
begin
  i := 0;
  while i < DEPTH-1 do
    queue[d].entry[i] := queue[d].entry[i+1];
    i := i + 1;
  end;
  undefine queue[d].entry[DEPTH-1];
  queue[d].count := queue[d].count - 1;
end;

procedure free(d : direction_t);
begin
  undefine context[d];
  context[d].valid := false;
  if d = 1 then
    undefine merged;
    undefine reference;
  end;
end;

-- ============================================================================
-- Results as the consumer sees them
-- ============================================================================

-- A chunk result ok, mismatch or incomplete closes exactly one opened context.
-- Conflict and duplicate answer one expected chunk MAC that was not merged.
procedure chunk_result(d : direction_t; c : chunk_t; s : status_t; data : vector_t);
begin
  switch s
  case OK, MISMATCH, INCOMPLETE:
    if !open[d][c] then
      error "chunk result for a context that is not open";
    end;
    open[d][c] := false;
    if d = 1 & context[d].expected then
      unanswered[c] := unanswered[c] - 1;
    end;
  case CONFLICT, DUPLICATE:
    if d = 0 | unanswered[c] = 0 then
      error "chunk result that answers no expected chunk MAC";
    end;
    unanswered[c] := unanswered[c] - 1;
  end;

  -- data: a write chunk MAC covers the lines memory holds, in stream order
  if d = 0 & s = OK then
    assert data = memory[c] "write chunk MAC ok over data memory does not hold";
  end;

  -- data: a verify passes exactly when the merged lines equal the expected MAC
  if d = 1 & (s = OK | s = MISMATCH) then
    assert (s = OK) = (merged = reference) "verify status disagrees with the merged lines";
  end;
end;

-- ============================================================================
-- Context operation
-- ============================================================================

procedure open_context(d : direction_t; c : chunk_t);
begin
  if open[d][c] then
    error "second context opened for one chunk";
  end;
  open[d][c] := true;
  context[d].valid := true;
  context[d].chunk := c;
  context[d].age := 0;
  context[d].expected := false;
  for j : line_t do
    context[d].bitmap[j] := false;
    context[d].acc[j] := 0;
  end;
end;

procedure complete(d : direction_t);
var
  c : chunk_t;
  zero : boolean;
begin
  c := context[d].chunk;
  if (forall j : line_t do context[d].bitmap[j] end) & (d = 0 | context[d].expected) then
    if d = 0 then
      chunk_result(d, c, OK, context[d].acc);
    else
      zero := forall j : line_t do context[d].acc[j] = 0 end;
      chunk_result(d, c, zero ? OK : MISMATCH, context[d].acc);
    end;
    free(d);
  end;
end;

procedure close_incomplete(d : direction_t);
begin
  chunk_result(d, context[d].chunk, INCOMPLETE, context[d].acc);
  free(d);
end;

procedure coarse_line(d : direction_t; c : chunk_t; j : line_t; v : value_t);
begin
  if d = 0 then
    memory[c][j] := v;
  end;

  if !context[d].valid then
    open_context(d, c);
  end;

  if context[d].chunk != c then
    -- line result conflict
    return;
  end;

  if context[d].bitmap[j] then
    -- line result duplicate
#ifndef PLAN_DUPLICATE
    if d = 0 then
      close_incomplete(d);
    end;
#endif
    return;
  end;

  context[d].bitmap[j] := true;
  context[d].acc[j] := xor(context[d].acc[j], v);
  if d = 1 then
    merged[j] := v;
  end;
  complete(d);
end;

procedure expected_mac(c : chunk_t; vector : vector_t);
begin
  if !context[1].valid then
    open_context(1, c);
  end;

  if context[1].chunk != c then
    chunk_result(1, c, CONFLICT, vector);
    return;
  end;

  if context[1].expected then
    chunk_result(1, c, DUPLICATE, vector);
    return;
  end;

  context[1].expected := true;
  reference := vector;
  for j : line_t do
    context[1].acc[j] := xor(context[1].acc[j], vector[j]);
  end;
  complete(1);
end;

procedure map_check(d : direction_t; c : chunk_t);
begin
  if !apb.busy then
    error "map check without its APB write";
  end;
  if apb.chunk != c | apb.checked[d] then
    error "map check out of order";
  end;
  apb.checked[d] := true;
  if holds(d, c) then
    apb.refused := true;
  end;

  if apb.checked[0] & apb.checked[1] then
#ifdef STRICT_MAP_RULE
    if !apb.refused then
      assert !open[0][c] & !open[1][c] "map written while a context of the chunk is open";
    end;
#endif
    if !apb.refused then
      coarse[c] := apb.coarse;
    end;
    undefine apb;
    apb.busy := false;
  end;
end;

procedure sweep_step(d : direction_t);
begin
  if context[d].valid then
    if context[d].age >= SWEEP_AGE then
      close_incomplete(d);
    else
      context[d].age := context[d].age + 1;
    end;
  end;
end;

procedure execute(d : direction_t; op : operation_t);
begin
  switch op.kind
  case COARSE:
    coarse_line(d, op.chunk, op.line, op.value);
  case PARTIAL:
    if d != 0 then
      error "partial line in the read pipeline";
    end;
    memory[op.chunk][op.line] := op.value;
    if holds(0, op.chunk) then
      close_incomplete(0);
    end;
  case FINE:
    if d != 0 then
      error "fine read line in the context pipeline";
    end;
    memory[op.chunk][op.line] := op.value;
  case EXPECT:
    if d != 1 then
      error "expected chunk MAC in the write pipeline";
    end;
    expected_mac(op.chunk, op.vector);
  case MAPCHECK:
    map_check(d, op.chunk);
  case SWEEP:
    sweep_step(d);
  end;
end;

-- ============================================================================
-- Sources
-- ============================================================================

ruleset c : chunk_t; j : line_t; v : value_t do
  rule "write line"
    room(0)
  ==>
  var
    op : operation_t;
  begin
    op.kind := coarse[c] ? COARSE : FINE;
    op.chunk := c;
    op.line := j;
    op.value := v;
    push(0, op);
  end;

  rule "partial write line"
    room(0)
  ==>
  var
    op : operation_t;
  begin
    op.kind := PARTIAL;
    op.chunk := c;
    op.line := j;
    op.value := v;
    push(0, op);
  end;
end;

ruleset c : chunk_t; j : line_t do
  rule "read line"
    room(1) & coarse[c]
  ==>
  var
    op : operation_t;
  begin
    op.kind := COARSE;
    op.chunk := c;
    op.line := j;
    op.value := memory[c][j];
    push(1, op);
  end;
end;

ruleset c : chunk_t do
  rule "expected chunk MAC"
    room(1) & unanswered[c] < MAX_EXPECT
  ==>
  var
    op : operation_t;
  begin
    op.kind := EXPECT;
    op.chunk := c;
    op.vector := memory[c];
    unanswered[c] := unanswered[c] + 1;
    push(1, op);
  end;
end;

ruleset c : chunk_t; k : boolean do
  rule "map write"
    !apb.busy & room(0) & room(1) & coarse[c] != k
  ==>
  var
    op : operation_t;
  begin
    apb.busy := true;
    apb.chunk := c;
    apb.coarse := k;
    apb.checked[0] := false;
    apb.checked[1] := false;
    apb.refused := false;
    op.kind := MAPCHECK;
    op.chunk := c;
    push(0, op);
    push(1, op);
  end;
end;

rule "sweep step"
  room(0) & room(1)
==>
var
  op : operation_t;
begin
  op.kind := SWEEP;
  push(0, op);
  push(1, op);
end;

-- ============================================================================
-- Context pipelines
-- ============================================================================

ruleset d : direction_t do
  rule "context operation"
    queue[d].count > 0
  ==>
  var
    op : operation_t;
  begin
    op := queue[d].entry[0];
    pop(d);
    execute(d, op);
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  for d : direction_t do
    undefine queue[d];
    queue[d].count := 0;
    free(d);
    for c : chunk_t do
      open[d][c] := false;
    end;
  end;
  for c : chunk_t do
    coarse[c] := true;
    unanswered[c] := 0;
    for j : line_t do
      memory[c][j] := 0;
    end;
  end;
  undefine apb;
  apb.busy := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "slot owned by the open chunk only"
  forall d : direction_t do
    forall c : chunk_t do
      open[d][c] = holds(d, c)
    end
  end;

invariant "expected MAC counted while merged"
  context[1].valid & context[1].expected -> unanswered[context[1].chunk] > 0;

liveness "every context closes"
  !context[0].valid & !context[1].valid & queue[0].count = 0 & queue[1].count = 0;
