-- ============================================================================
-- context_pipeline.m  Read context pipeline, cycle by cycle
-- ============================================================================

-- One rule is one core_clk edge. An operation starts at edge t with the tag,
-- accumulator and bitmap reads, writes the tag at t+1 and writes the
-- accumulator, bitmap and valid bits at t+2, the edge at which the next
-- operation reads. Chunk c folds to slot c, so conflicts are left to the
-- message model.

const
  SLOTS       : 2;
  CHUNKS      : 2;
  LINES       : 1;
  DEPTH       : 2;
  DELAY       : 6;
  MAX_WAIT    : 9;

type
  slot_t      : 0..SLOTS-1;
  chunk_t     : 0..CHUNKS-1;
  line_t      : 0..LINES-1;
  value_t     : 0..1;
  count_t     : 0..DEPTH;
  stage_t     : 0..DELAY-1;
  wait_t      : 0..MAX_WAIT;

  kind_t      : enum { LINE, EXPECT, SWEEP };
  flight_t    : enum { EMPTY, CARRY, RESERVE };
  status_t    : enum { NONE, OK, MISMATCH, CONFLICT, DUPLICATE, INCOMPLETE };

  operation_t : record
    kind      : kind_t;
    chunk     : chunk_t;
    line      : line_t;
    value     : value_t;
    slot      : slot_t;
  end;

  tag_t : record
    chunk     : chunk_t;
    expected  : boolean;
  end;

  entry_t : record
    valid     : boolean;
    tag       : tag_t;
    acc       : value_t;
    bitmap    : array [line_t] of boolean;
  end;

  data_t : record
    acc       : value_t;
    bitmap    : array [line_t] of boolean;
  end;

  outcome_t : record
    status    : status_t;
    write     : boolean;
    entry     : entry_t;
  end;

  read_stage_t : record
    busy      : boolean;
    op        : operation_t;
    tag       : tag_t;
    data      : data_t;
  end;

  merge_stage_t : record
    busy      : boolean;
    op        : operation_t;
    outcome   : outcome_t;
  end;

  bypass_t : record
    write     : boolean;
    slot      : slot_t;
    data      : data_t;
  end;

var
  -- line path from the arbiter to the queue
  flight      : array [stage_t] of flight_t;
  spacing     : boolean;
  reserved    : boolean;

  -- queue and the waiting non-line operation
  queue       : array [0..DEPTH-1] of operation_t;
  count       : count_t;
  pending     : boolean;
  waiting     : operation_t;
  waited      : wait_t;

  -- pipeline stages
  read_stage  : read_stage_t;
  merge_stage : merge_stage_t;
  bypass      : bypass_t;

  -- tables
  valid       : array [slot_t] of boolean;
  tag         : array [slot_t] of tag_t;
  acc         : array [slot_t] of value_t;
  bitmap      : array [slot_t] of array [line_t] of boolean;

  -- sweep
  pointer     : slot_t;

  -- sequential reference
  reference   : array [slot_t] of entry_t;

-- ============================================================================
-- Procedures
-- ============================================================================

function slot_of(c : chunk_t) : slot_t;
begin
  return c % SLOTS;
end;

function xor(a : value_t; b : value_t) : value_t;
begin
  if a = b then
    return 0;
  end;
  return 1;
end;

-- One operation on one slot, given the slot as the operation sees it. The
-- pipeline and the reference both use it, and differ in where the slot comes
-- from.
function apply(op : operation_t; old : entry_t) : outcome_t;
var
  out : outcome_t;
  full : boolean;
begin
  out.status := NONE;
  out.write := false;
  out.entry := old;

  -- sweep step
  if op.kind = SWEEP then
    if old.valid then
      out.status := INCOMPLETE;
      undefine out.entry;
      out.entry.valid := false;
    end;
    return out;
  end;

  -- open
  if !old.valid then
    out.write := true;
    out.entry.valid := true;
    out.entry.tag.chunk := op.chunk;
    out.entry.tag.expected := op.kind = EXPECT;
    out.entry.acc := op.value;
    for j : line_t do
      out.entry.bitmap[j] := op.kind = LINE & j = op.line;
    end;
    return out;
  end;

  -- conflict and duplicate
  if old.tag.chunk != op.chunk then
    out.status := CONFLICT;
    return out;
  end;
  if op.kind = LINE & old.bitmap[op.line] then
    out.status := DUPLICATE;
    return out;
  end;
  if op.kind = EXPECT & old.tag.expected then
    out.status := DUPLICATE;
    return out;
  end;

  -- merge
  out.write := true;
  out.entry.acc := xor(old.acc, op.value);
  if op.kind = LINE then
    out.entry.bitmap[op.line] := true;
  else
    out.entry.tag.expected := true;
  end;

  -- completion
  full := forall j : line_t do out.entry.bitmap[j] end;
  if full & out.entry.tag.expected then
    out.status := out.entry.acc = 0 ? OK : MISMATCH;
    out.write := false;
    undefine out.entry;
    out.entry.valid := false;
  end;
  return out;
end;

procedure push(op : operation_t);
begin
  if count = DEPTH then
    error "line reaches a full queue and is lost";
  end;
  queue[count] := op;
  count := count + 1;
end;

procedure pop();
begin
  queue[0] := queue[1];
  undefine queue[1];
  count := count - 1;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- The parameters are the choices of the sources at this edge: a new line at
-- the arbiter, the payload of the line that reaches the queue, and a new
-- expected chunk MAC or sweep step.
ruleset admit : boolean; c : chunk_t; j : line_t; v : value_t; source : 0..2; ec : chunk_t; ev : value_t do
  rule "edge"
    (admit -> !spacing)
    & (flight[DELAY-1] != CARRY -> (c = 0 & j = 0 & v = 0))
    & ((pending | source != 1) -> (ec = 0 & ev = 0))
    & (pending -> source = 0)
  ==>
  var
#ifdef PLAN_HOLD
    hold : boolean;
#endif
    start : boolean;
    carried : 0..DELAY;
    arriving : operation_t;
    old : entry_t;
    out : outcome_t;
    expect : outcome_t;
    data : data_t;
    next_read : read_stage_t;
    next_merge : merge_stage_t;
  begin
#ifdef PLAN_HOLD
    hold := pending & count = DEPTH;
#endif
    start := count > 0 & !read_stage.busy;

    -- compare stage: tag write and bypass select
    undefine next_merge;
    next_merge.busy := false;
    if read_stage.busy then
      data := read_stage.data;
#ifndef DROP_BYPASS
      if bypass.write then
        if bypass.slot = read_stage.op.slot then
          data := bypass.data;
        end;
      end;
#endif
      undefine old;
      old.valid := valid[read_stage.op.slot];
      if old.valid then
        old.tag := read_stage.tag;
        old.acc := data.acc;
        old.bitmap := data.bitmap;
      end;
      next_merge.busy := true;
      next_merge.op := read_stage.op;
      next_merge.outcome := apply(read_stage.op, old);
      if next_merge.outcome.entry.valid then
        tag[read_stage.op.slot] := next_merge.outcome.entry.tag;
      end;
    end;

    -- read stage: start the operation at the queue head
    -- The accumulator and bitmap reads come before the write of this edge, so
    -- they return the old word when the slot matches.
    undefine next_read;
    next_read.busy := false;
    if start then
      next_read.busy := true;
      next_read.op := queue[0];
      if !isundefined(tag[queue[0].slot].chunk) then
        next_read.tag := tag[queue[0].slot];
      end;
      if !isundefined(acc[queue[0].slot]) then
        next_read.data.acc := acc[queue[0].slot];
        next_read.data.bitmap := bitmap[queue[0].slot];
      end;
      pop();
    end;

    -- merge stage: write accumulator, bitmap and valid bit
    if merge_stage.busy then
      out := merge_stage.outcome;
      expect := apply(merge_stage.op, reference[merge_stage.op.slot]);
      assert out.status = expect.status "result differs from the sequential model";
      assert out.entry = expect.entry "slot differs from the sequential model";
      reference[merge_stage.op.slot] := expect.entry;

      valid[merge_stage.op.slot] := out.entry.valid;
      if !out.entry.valid then
        undefine tag[merge_stage.op.slot];
        undefine acc[merge_stage.op.slot];
        undefine bitmap[merge_stage.op.slot];
      end;
      undefine bypass;
      bypass.write := out.write;
      if out.write then
        acc[merge_stage.op.slot] := out.entry.acc;
        bitmap[merge_stage.op.slot] := out.entry.bitmap;
        bypass.slot := merge_stage.op.slot;
        bypass.data.acc := out.entry.acc;
        bypass.data.bitmap := out.entry.bitmap;
      end;
    end;

    -- queue write: an arriving line first, else the waiting operation
    carried := 0;
    for s : stage_t do
      if flight[s] = CARRY then
        carried := carried + 1;
      end;
    end;
    if flight[DELAY-1] = CARRY then
      undefine arriving;
      arriving.kind := LINE;
      arriving.chunk := c;
      arriving.line := j;
      arriving.value := v;
      arriving.slot := slot_of(c);
      push(arriving);
#ifdef PLAN_HOLD
    elsif pending & count < DEPTH then
#else
    elsif pending & (flight[DELAY-1] = RESERVE | !reserved & count + carried < DEPTH) then
#endif
      push(waiting);
      pending := false;
      reserved := false;
      undefine waiting;
    end;

    -- line path and arbiter
    -- A waiting operation that cannot enter at once takes the next line slot
    -- at the arbiter and enters when that empty slot reaches the queue, because
    -- lines already past the arbiter cannot be held.
    for s := DELAY-1 to 1 by -1 do
      flight[s] := flight[s-1];
    end;
    flight[0] := EMPTY;
#ifdef PLAN_HOLD
    if admit & !hold then
      flight[0] := CARRY;
    end;
#else
    if !spacing & pending & !reserved then
      flight[0] := RESERVE;
      reserved := true;
    elsif admit then
      flight[0] := CARRY;
    end;
#endif
    spacing := flight[0] != EMPTY;

    -- waiting operation
    if pending then
      assert waited < MAX_WAIT "non-line operation waits too long";
      waited := waited + 1;
    else
      waited := 0;
    end;
    if source = 1 then
      pending := true;
      undefine waiting;
      waiting.kind := EXPECT;
      waiting.chunk := ec;
      waiting.value := ev;
      waiting.slot := slot_of(ec);
    elsif source = 2 then
      pending := true;
      undefine waiting;
      waiting.kind := SWEEP;
      waiting.slot := pointer;
      pointer := (pointer + 1) % SLOTS;
    end;

    read_stage := next_read;
    merge_stage := next_merge;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  for s : stage_t do
    flight[s] := EMPTY;
  end;
  spacing := false;
  reserved := false;
  undefine queue;
  count := 0;
  pending := false;
  undefine waiting;
  waited := 0;
  undefine read_stage;
  read_stage.busy := false;
  undefine merge_stage;
  merge_stage.busy := false;
  undefine bypass;
  bypass.write := false;
  for s : slot_t do
    valid[s] := false;
    undefine tag[s];
    undefine acc[s];
    undefine bitmap[s];
    undefine reference[s];
    reference[s].valid := false;
  end;
  pointer := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "reservation travels with the waiting operation"
  (reserved = exists s : stage_t do flight[s] = RESERVE end)
  & (reserved -> pending);
