-- Replay message model

const
  TILES: 2;
  WINDOWS: 2;
  DEPTH: 2;
  SHADOW_DEPTH: 2;
  REGS: 4;
  BINS: 4;
  SLOTS: 3;
  OPS: 3;
  QUEUE_DEPTH: 4;

  -- protocol choice, false gives the reading the model found unsafe
  SQUASHED_ENTRY_WAITS: true;

type
  tile_t: 0..TILES-1;
  window_t: 0..WINDOWS-1;
  position_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  reg_t: 0..REGS-1;
  tag_t: 0..REGS;
  bin_t: 0..BINS-1;
  slot_t: 0..SLOTS-1;
  op_t: 0..OPS-1;
  opcount_t: 0..OPS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  mask_t: array [bin_t] of boolean;

  kind_t: enum {PLAIN, LOAD_HIT, LOAD_MISS};
  opstate_t: enum {UNUSED, WAITING, SHADOW, SQUASHED, DONE};
  loadstate_t: enum {NOT_ISSUED, IN_PIPE, RESOLVED};

  -- register copy in one tile
  regstate_t: enum {FREE, AWAIT_WAKE, READY, AWAIT_FILL, AWAIT_REPLAY};

  op_r: record
    state: opstate_t;
    tile: tile_t;
    load: boolean;
    miss: boolean;
    load_state: loadstate_t;
    bin: bin_t;
    src0: tag_t;
    src1: tag_t;
    dst: reg_t;
    slot: slot_t;
    used_missed: boolean;
    spec_issued: boolean;
    mask: mask_t;
  end;

  window_r: record
    count: count_t;
    entry: array [position_t] of op_t;
  end;

  register_r: record
    state: regstate_t;
    mask: mask_t;
    own: boolean;
  end;

  wake_r: record
    tag: reg_t;
    mask: mask_t;
    own: boolean;
  end;

  queue_r: record
    count: queue_count_t;
    entry: array [queue_index_t] of wake_r;
  end;

var
  op: array [op_t] of op_r;
  next_op: opcount_t;
  parity: 0..1;
  win: array [tile_t] of array [window_t] of window_r;
  sb: array [tile_t] of array [reg_t] of register_r;
  spine: array [tile_t] of queue_r;
  producer: array [reg_t] of opcount_t;
  value_good: array [reg_t] of boolean;
  fill_due: array [reg_t] of boolean;
  slot_owner: array [tile_t] of array [slot_t] of opcount_t;

function EmptyMask(m: mask_t): boolean;
begin
  return forall b: bin_t do !m[b] end;
end;

function Live(o: op_t): boolean;
begin
  return op[o].state = WAITING | op[o].state = SHADOW | op[o].state = SQUASHED;
end;

function SrcReady(i: tile_t; s: tag_t): boolean;
begin
  if s = REGS then return true; endif;
  return sb[i][s].state = READY;
end;

function SrcSpec(i: tile_t; s: tag_t): boolean;
begin
  if s = REGS then return false; endif;
  return sb[i][s].state = READY & !EmptyMask(sb[i][s].mask);
end;

function SrcGood(s: tag_t): boolean;
begin
  if s = REGS then return true; endif;
  return value_good[s];
end;

function ShadowCount(i: tile_t): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  for o: op_t do
    if op[o].state = SHADOW | op[o].state = SQUASHED then
      if op[o].tile = i then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function OldestSquashed(i: tile_t): opcount_t;
begin
  for o: op_t do
    if op[o].state = SQUASHED then
      if op[o].tile = i then return o; endif;
    endif;
  end;
  return OPS;
end;

-- a register can take a new producer once every op that touches it is final
function Reusable(r: reg_t): boolean;
begin
  if producer[r] != OPS then
    if op[producer[r]].state != DONE | op[producer[r]].load_state = IN_PIPE then return false; endif;
  endif;
  if fill_due[r] then return false; endif;
  for i: tile_t do
    if sb[i][r].state != READY & sb[i][r].state != FREE then return false; endif;
    for k: queue_index_t do
      if k < spine[i].count then
        if spine[i].entry[k].tag = r then return false; endif;
      endif;
    end;
  end;
  for o: op_t do
    if Live(o) then
      if op[o].src0 = r | op[o].src1 = r then return false; endif;
    endif;
  end;
  return true;
end;

procedure FreeSlot(o: op_t);
begin
  assert slot_owner[op[o].tile][op[o].slot] = o "slot freed by an op that does not hold it";
  slot_owner[op[o].tile][op[o].slot] := OPS;
end;

procedure Retire(o: op_t; load: boolean);
begin
  undefine op[o];
  op[o].state := DONE;
  op[o].load := load;
  op[o].load_state := RESOLVED;
end;

procedure Finish(o: op_t);
begin
  assert !op[o].used_missed "op final with a missed value";
  FreeSlot(o);
  if op[o].load & op[o].load_state = IN_PIPE then
    op[o].state := DONE;
  else
    Retire(o, op[o].load);
  endif;
end;

function CanIssue(i: tile_t; o: op_t): boolean;
var spec: boolean;
begin
  if !(SrcReady(i, op[o].src0) & SrcReady(i, op[o].src1)) then return false; endif;
  spec := SrcSpec(i, op[o].src0) | SrcSpec(i, op[o].src1);
  return !(op[o].load & spec) & (!spec | ShadowCount(i) < SHADOW_DEPTH);
end;

procedure Wake(i: tile_t; tag: reg_t; mask: mask_t; own: boolean);
begin
  if sb[i][tag].state != AWAIT_WAKE & sb[i][tag].state != AWAIT_REPLAY then
    error "unexpected wakeup";
  endif;
  sb[i][tag].state := READY;
  sb[i][tag].mask := mask;
  sb[i][tag].own := own;
end;

procedure Send(i: tile_t; tag: reg_t; mask: mask_t; own: boolean);
begin
  assert spine[i].count < QUEUE_DEPTH "spine queue overflow";
  spine[i].entry[spine[i].count].tag := tag;
  spine[i].entry[spine[i].count].mask := mask;
  spine[i].entry[spine[i].count].own := own;
  spine[i].count := spine[i].count + 1;
end;

procedure DropQueueEntry(i: tile_t; k: queue_index_t);
begin
  for m: queue_index_t do
    if m >= k & m + 1 < spine[i].count then
      spine[i].entry[m] := spine[i].entry[m + 1];
    endif;
  end;
  undefine spine[i].entry[spine[i].count - 1];
  spine[i].count := spine[i].count - 1;
end;

procedure PopHead(i: tile_t; w: window_t);
begin
  for k := 0 to DEPTH - 2 do
    if k + 1 < win[i][w].count then
      win[i][w].entry[k] := win[i][w].entry[k + 1];
    endif;
  end;
  undefine win[i][w].entry[win[i][w].count - 1];
  win[i][w].count := win[i][w].count - 1;
end;

procedure Push(i: tile_t; w: window_t; o: op_t);
begin
  assert win[i][w].count < DEPTH "window overflow";
  win[i][w].entry[win[i][w].count] := o;
  win[i][w].count := win[i][w].count + 1;
end;

procedure Issue(o: op_t; replay: boolean);
var mask: mask_t; spec: boolean; i: tile_t;
begin
  i := op[o].tile;
  spec := SrcSpec(i, op[o].src0) | SrcSpec(i, op[o].src1);
  for b: bin_t do
    mask[b] := false;
    if op[o].src0 != REGS then mask[b] := mask[b] | sb[i][op[o].src0].mask[b]; endif;
    if op[o].src1 != REGS then mask[b] := mask[b] | sb[i][op[o].src1].mask[b]; endif;
  end;

  -- check what the core sees
  if replay then
    assert op[o].spec_issued "replay of an op that was never issued speculatively";
  else
    assert !op[o].spec_issued "first issue seen twice";
  endif;

  op[o].used_missed := !(SrcGood(op[o].src0) & SrcGood(op[o].src1));
  value_good[op[o].dst] := !op[o].used_missed & !(op[o].load & op[o].miss);

  -- wake the destination everywhere
  if op[o].load then
    assert !spec "load issued with a speculative source";
    for b: bin_t do mask[b] := (b = 2 * i + parity); end;
    op[o].bin := 2 * i + parity;
    op[o].load_state := IN_PIPE;
  endif;
  Wake(i, op[o].dst, mask, op[o].load);
  Send(1 - i, op[o].dst, mask, op[o].load);

  if spec then
    op[o].spec_issued := true;
    op[o].mask := mask;
    op[o].state := SHADOW;
  else
    Finish(o);
  endif;
end;

startstate
begin
  next_op := 0;
  parity := 0;
  for o: op_t do undefine op[o]; op[o].state := UNUSED; end;
  for i: tile_t do
    for w: window_t do undefine win[i][w]; win[i][w].count := 0; end;
    for r: reg_t do
      sb[i][r].state := FREE;
      for b: bin_t do sb[i][r].mask[b] := false; end;
      sb[i][r].own := false;
    end;
    undefine spine[i];
    spine[i].count := 0;
    for s: slot_t do slot_owner[i][s] := OPS; end;
  end;
  for r: reg_t do
    producer[r] := OPS;
    value_good[r] := true;
    fill_due[r] := false;
  end;
end;

-- dispatch an op and clear its destination everywhere
ruleset i: tile_t; kind: kind_t; a: tag_t; b: tag_t; d: reg_t do
  rule "dispatch"
    next_op < OPS & win[i][0].count < DEPTH
    & (next_op > 0 | i = 0)
    & (a = REGS | producer[a] != OPS)
    & (b = REGS | (a != REGS & a < b & producer[b] != OPS))
    & (kind = PLAIN | b = REGS)
    & a != d & b != d
    & Reusable(d)
    & (producer[d] != OPS | forall r: reg_t do r >= d | producer[r] != OPS end)
    & (exists s: slot_t do slot_owner[i][s] = OPS end)
  ==>
  var found: boolean;
  begin
    alias n: op[next_op] do
      n.state := WAITING;
      n.tile := i;
      n.load := kind != PLAIN;
      n.miss := kind = LOAD_MISS;
      n.load_state := NOT_ISSUED;
      n.src0 := a;
      n.src1 := b;
      n.dst := d;
      n.used_missed := false;
      n.spec_issued := false;
      found := false;
      for s: slot_t do
        if !found & slot_owner[i][s] = OPS then n.slot := s; slot_owner[i][s] := next_op; found := true; endif;
      end;
    end;
    producer[d] := next_op;
    for k: tile_t do
      sb[k][d].state := AWAIT_WAKE;
      for m: bin_t do sb[k][d].mask[m] := false; end;
      sb[k][d].own := false;
    end;
    Push(i, 0, next_op);
    next_op := next_op + 1;
  end;
end;

-- issue a window head
ruleset i: tile_t; w: window_t do
  rule "issue head"
    win[i][w].count > 0 & CanIssue(i, win[i][w].entry[0])
  ==>
  var o: op_t;
  begin
    o := win[i][w].entry[0];
    PopHead(i, w);
    Issue(o, false);
  end;
end;

-- move an unready W0 head to W1
ruleset i: tile_t do
  rule "move head"
    win[i][0].count > 0 & win[i][1].count < DEPTH
    & !(SrcReady(i, op[win[i][0].entry[0]].src0) & SrcReady(i, op[win[i][0].entry[0]].src1))
  ==>
  var o: op_t;
  begin
    o := win[i][0].entry[0];
    PopHead(i, 0);
    Push(i, 1, o);
  end;
end;

-- replay the oldest squashed entry
ruleset i: tile_t do
  rule "replay"
    OldestSquashed(i) != OPS
    & SrcReady(i, op[OldestSquashed(i)].src0) & SrcReady(i, op[OldestSquashed(i)].src1)
  ==>
  begin
    Issue(OldestSquashed(i), true);
  end;
end;

-- deliver the oldest wakeup on the spine
-- Every wakeup has the same latency, so the spine delivers in send order.
ruleset i: tile_t do
  rule "deliver wakeup"
    spine[i].count > 0
  ==>
  begin
    Wake(i, spine[i].entry[0].tag, spine[i].entry[0].mask, spine[i].entry[0].own);
    DropQueueEntry(i, 0);
  end;
end;

-- release a confirmed shadow entry
ruleset o: op_t do
  rule "release"
    (op[o].state = SHADOW | (!SQUASHED_ENTRY_WAITS & op[o].state = SQUASHED))
    & EmptyMask(op[o].mask)
  ==>
  begin
    Finish(o);
  end;
end;

-- resolve a load: hit, or miss applied at every tile at once
-- A miss comes after the load's own wakeup has reached the other tile,
-- because the miss latency exceeds the wakeup latency.
ruleset o: op_t do
  rule "resolve load"
    op[o].state != UNUSED & op[o].load & op[o].load_state = IN_PIPE
    & forall k: queue_index_t do k >= spine[1 - op[o].tile].count | spine[1 - op[o].tile].entry[k].tag != op[o].dst end
  ==>
  var b: bin_t; r: reg_t; k: 0..QUEUE_DEPTH;
  begin
    r := op[o].dst;
    b := op[o].bin;
    if op[o].miss then
      for i: tile_t do
        if sb[i][r].state != READY | !sb[i][r].own then error "miss for a register that did not hold the load's wakeup"; endif;
        sb[i][r].state := AWAIT_FILL;
        for m: reg_t do
          if sb[i][m].state = READY & sb[i][m].mask[b] & !sb[i][m].own then sb[i][m].state := AWAIT_REPLAY; endif;
        end;
        k := 0;
        while k < spine[i].count do
          if spine[i].entry[k].mask[b] & !spine[i].entry[k].own then
            DropQueueEntry(i, k);
          else
            k := k + 1;
          endif;
        end;
      end;
      for m: op_t do
        if op[m].state = SHADOW then
          if op[m].mask[b] then
            assert !op[m].load "load squashed";
            op[m].state := SQUASHED;
          endif;
        endif;
      end;
      fill_due[r] := true;
    endif;
    if op[o].state = DONE then
      Retire(o, true);
    else
      op[o].load_state := RESOLVED;
    endif;
  end;
end;

-- fill a missed register at every tile
ruleset r: reg_t do
  rule "fill"
    fill_due[r]
  ==>
  begin
    for i: tile_t do
      if sb[i][r].state != AWAIT_FILL then error "unexpected fill"; endif;
      sb[i][r].state := READY;
      for b: bin_t do sb[i][r].mask[b] := false; end;
      sb[i][r].own := false;
    end;
    value_good[r] := true;
    fill_due[r] := false;
  end;
end;

-- start an epoch and clear the bins of two epochs ago
-- A bin is cleared only after every load in it has hit or missed, which the
-- epoch length guarantees in the design.
rule "next epoch"
  (exists o: op_t do Live(o) end)
  & forall o: op_t do
      !(op[o].state != UNUSED & op[o].load & op[o].load_state = IN_PIPE)
      | op[o].bin % 2 = parity
    end
==>
begin
  parity := 1 - parity;
  for b: bin_t do
    if b % 2 = parity then
      for i: tile_t do
        for r: reg_t do sb[i][r].mask[b] := false; end;
        for k: queue_index_t do
          if k < spine[i].count then spine[i].entry[k].mask[b] := false; endif;
        end;
      end;
      for o: op_t do
        if op[o].state = SHADOW | op[o].state = SQUASHED then op[o].mask[b] := false; endif;
      end;
    endif;
  end;
end;

invariant "window order"
  forall i: tile_t do forall w: window_t do forall k: position_t do
    (k + 1 >= win[i][w].count | win[i][w].entry[k] < win[i][w].entry[k + 1])
    & (w = 0 | k >= win[i][w].count | win[i][0].count = 0 | win[i][w].entry[k] < win[i][0].entry[0])
  end end end;

invariant "slot held by its op"
  forall o: op_t do !Live(o) | slot_owner[op[o].tile][op[o].slot] = o end;

liveness "every op finally released"
  forall o: op_t do op[o].state = UNUSED | op[o].state = DONE end;
