-- Tile pipeline replay model

const
  TILES: 2;
  WINDOWS: 2;
  DEPTH: 2;
  SHADOW_DEPTH: 2;
  REGS: 4;
  BINS: 4;
  SLOTS: 3;
  OPS: 3;

  -- scaled latencies
  MISS_CYCLES: 5;
  WAKE_CYCLES: 3;
  EPOCH: 8;

  -- The longest legal wait with ops in flight and no fill pending is a bin
  -- clear, two epochs after the load that set the bin.
  STALL_LIMIT: 2 * EPOCH + 2;

  -- protocol choices, false gives the reading the model found unsafe
  MISS_CYCLE_WRITE_CLEARED: true;
  SQUASHED_ENTRY_WAITS: true;
  ENTER_SHADOW_ON_SPEC: true;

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
  cycle_t: 0..2*EPOCH-1;
  countdown_t: 0..MISS_CYCLES;
  drop_t: 0..WAKE_CYCLES+1;
  mask_t: array [bin_t] of boolean;

  kind_t: enum {PLAIN, LOAD_HIT, LOAD_MISS};
  opstate_t: enum {UNUSED, INPUT, WAITING, SHADOW, SQUASHED, LOST, DONE};

  op_r: record
    state: opstate_t;
    tile: tile_t;
    load: boolean;
    miss: boolean;
    src0: tag_t;
    src1: tag_t;
    dst: tag_t;
    slot: slot_t;
    used_missed: boolean;
    mask: mask_t;
    mask_known: boolean;
  end;

  window_r: record
    count: count_t;
    entry: array [position_t] of op_t;
  end;

  register_r: record
    ready: boolean;
    mask: mask_t;
    own: boolean;
  end;

  selected_r: record
    valid: boolean;
    op: op_t;
    dst: tag_t;
    src0: tag_t;
    src1: tag_t;
    load: boolean;
    bin: bin_t;
    spec: boolean;
    dst_spec: boolean;
    cut: boolean;
    missed: mask_t;
  end;

  wake_r: record
    valid: boolean;
    tag: reg_t;
    mask: mask_t;
    own: boolean;
  end;


var
  cyc: cycle_t;
  stall: 0..STALL_LIMIT;
  op: array [op_t] of op_r;
  next_op: opcount_t;
  input: array [tile_t] of opcount_t;
  win: array [tile_t] of array [window_t] of window_r;
  sb: array [tile_t] of array [reg_t] of register_r;
  selected: array [tile_t] of selected_r;
  wake_mask_stage: array [tile_t] of wake_r;
  wake_arrival: array [tile_t] of wake_r;
  miss_countdown: array [reg_t] of countdown_t;
  miss_bin: array [reg_t] of bin_t;
  fill_pipe: array [reg_t] of 0..TILES;
  drop_left: array [bin_t] of drop_t;
  allocated: array [reg_t] of boolean;
  value_good: array [reg_t] of boolean;
  slot_owner: array [tile_t] of array [slot_t] of opcount_t;

function EmptyMask(m: mask_t): boolean;
begin
  return forall b: bin_t do !m[b] end;
end;

function Overlaps(a: mask_t; b: mask_t): boolean;
begin
  return exists k: bin_t do a[k] & b[k] end;
end;

function SrcReady(i: tile_t; s: tag_t): boolean;
begin
  if s = REGS then return true; endif;
  if sb[i][s].ready then return true; endif;
  if selected[i].valid then
    if selected[i].dst = s & !selected[i].cut then return true; endif;
  endif;
  return false;
end;

function SrcSpec(i: tile_t; s: tag_t): boolean;
begin
  if s = REGS then return false; endif;
  if sb[i][s].ready & !EmptyMask(sb[i][s].mask) then return true; endif;
  if selected[i].valid then
    if selected[i].dst = s & selected[i].dst_spec then return true; endif;
  endif;
  return false;
end;

function HeadWoken(i: tile_t; s: tag_t; now: selected_r; arriving: boolean; fill_tag: array [tile_t] of tag_t): boolean;
begin
  if SrcReady(i, s) then return true; endif;
  if now.valid then
    if now.dst = s then return true; endif;
  endif;
  if arriving then
    if wake_arrival[1 - i].tag = s then return true; endif;
  endif;
  if selected[i].valid then
    if selected[i].dst = s then return true; endif;
  endif;
  return fill_tag[0] = s | fill_tag[1] = s;
end;

function SrcValueGood(s: tag_t): boolean;
begin
  if s = REGS then return true; endif;
  return value_good[s];
end;

function ShadowCount(i: tile_t): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  for o: op_t do
    if (op[o].state = SHADOW | op[o].state = SQUASHED) then
      if op[o].tile = i then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- source pairs: none, one register, or two in increasing order
function FirstSource(n: 0..10): tag_t;
begin
  if n = 0 then return REGS; endif;
  if n <= 4 then return n - 1; endif;
  if n <= 7 then return 0; endif;
  if n <= 9 then return 1; endif;
  return 2;
end;

function SecondSource(n: 0..10): tag_t;
begin
  if n <= 4 then return REGS; endif;
  if n <= 7 then return n - 4; endif;
  if n <= 9 then return n - 6; endif;
  return 3;
end;

function SourceOk(n: 0..10; kind: kind_t): boolean;
var a: tag_t; b: tag_t;
begin
  a := FirstSource(n);
  b := SecondSource(n);
  if a != REGS then
    if !allocated[a] then return false; endif;
  endif;
  if b != REGS then
    if !allocated[b] then return false; endif;
    if kind = LOAD_HIT | kind = LOAD_MISS then return false; endif;
  endif;
  return true;
end;

function Quiescent(): boolean;
begin
  for i: tile_t do
    if input[i] != OPS | selected[i].valid | wake_mask_stage[i].valid | wake_arrival[i].valid then return false; endif;
    for r: reg_t do
      if !EmptyMask(sb[i][r].mask) then return false; endif;
    end;
  end;
  for r: reg_t do
    if miss_countdown[r] > 0 | fill_pipe[r] != TILES then return false; endif;
  end;
  for o: op_t do
    if op[o].state != UNUSED & op[o].state != DONE then return false; endif;
  end;
  return true;
end;

procedure FreeSlot(o: op_t);
begin
  assert slot_owner[op[o].tile][op[o].slot] = o "slot freed by an op that does not hold it";
  slot_owner[op[o].tile][op[o].slot] := OPS;
end;

procedure Finish(o: op_t);
begin
  assert !op[o].used_missed "op final with a missed value";
  FreeSlot(o);
  undefine op[o];
  op[o].state := DONE;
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

procedure WriteWake(i: tile_t; tag: reg_t; mask: mask_t; own: boolean; ready: boolean);
begin
  assert !sb[i][tag].ready "wakeup for a register that is already ready";
  sb[i][tag].ready := ready;
  sb[i][tag].mask := mask;
  sb[i][tag].own := own;
end;

procedure StripBins(parity: 0..1);
var dead: mask_t;
begin
  for b: bin_t do dead[b] := (b % 2 = parity); end;
  for b: bin_t do
    if dead[b] then
      for i: tile_t do
        for r: reg_t do sb[i][r].mask[b] := false; end;
        if wake_mask_stage[i].valid then wake_mask_stage[i].mask[b] := false; endif;
        if wake_arrival[i].valid then wake_arrival[i].mask[b] := false; endif;
      end;
      for o: op_t do
        if (op[o].state = SHADOW | op[o].state = SQUASHED) then
          if op[o].mask_known then op[o].mask[b] := false; endif;
        endif;
      end;
    endif;
  end;
end;

procedure Cycle(fill0: tag_t; fill1: tag_t);
var
  missed: mask_t;
  miss_tag: array [tile_t] of tag_t;
  fill_tag: array [tile_t] of tag_t;
  exit_op: array [tile_t] of opcount_t;
  room: array [tile_t] of boolean;
  pick: array [tile_t] of opcount_t;
  replay: array [tile_t] of opcount_t;
  pick_window: array [tile_t] of 0..WINDOWS;
  pick_spec: array [tile_t] of boolean;
  head_ready: boolean;
  head_spec: boolean;
  candidate: opcount_t;
  local_write: array [tile_t] of wake_r;
  local_ready: array [tile_t] of boolean;
  next_selected: array [tile_t] of selected_r;
  next_mask_stage: array [tile_t] of wake_r;
  arriving: array [tile_t] of boolean;
  mask: mask_t;
  own: boolean;
  o: op_t;
  j: tile_t;
  woken: boolean;
  progress: boolean;
  value_tag: array [tile_t] of tag_t;
  value_set: array [tile_t] of boolean;
  parity: 0..1;
begin
  parity := cyc / EPOCH;
  progress := false;
  for i: tile_t do
    if input[i] != OPS then progress := true; endif;
  end;

  -- clear dead bins at epoch start
  if cyc % EPOCH = 0 then StripBins(parity); endif;

  -- take fills chosen for this cycle
  fill_tag[0] := fill0;
  fill_tag[1] := fill1;
  for p: tile_t do
    if fill_tag[p] != REGS then fill_pipe[fill_tag[p]] := TILES; endif;
  end;

  -- apply misses due this cycle
  for b: bin_t do missed[b] := false; end;
  for p: tile_t do miss_tag[p] := REGS; end;
  for r: reg_t do
    if miss_countdown[r] > 0 then
      miss_countdown[r] := miss_countdown[r] - 1;
      if miss_countdown[r] = 0 then
        missed[miss_bin[r]] := true;
        progress := true;
        drop_left[miss_bin[r]] := WAKE_CYCLES + 1;
        assert miss_tag[miss_bin[r] / 2] = REGS "two misses on one pipe";
        miss_tag[miss_bin[r] / 2] := r;
        undefine miss_bin[r];
      endif;
    endif;
  end;

  for i: tile_t do
    j := 1 - i;

    -- count shadow room before exits
    room[i] := ShadowCount(i) < SHADOW_DEPTH;

    -- release the oldest confirmed entry
    exit_op[i] := OPS;
    for k: op_t do
      if exit_op[i] = OPS & op[k].state = SHADOW then
        if op[k].tile = i & op[k].mask_known then
          if EmptyMask(op[k].mask) then exit_op[i] := k; endif;
        endif;
      elsif exit_op[i] = OPS & !SQUASHED_ENTRY_WAITS & op[k].state = SQUASHED then
        if op[k].tile = i & EmptyMask(op[k].mask) then exit_op[i] := k; endif;
      endif;
    end;
    if exit_op[i] != OPS then
      Finish(exit_op[i]);
      progress := true;
    endif;

    -- compute mask of last cycle's select
    local_write[i].valid := false;
    next_mask_stage[i].valid := false;
    if selected[i].valid then
      if selected[i].load then
        for b: bin_t do mask[b] := (b = selected[i].bin); end;
        own := true;
      else
        for b: bin_t do
          mask[b] := false;
          if selected[i].src0 != REGS then mask[b] := mask[b] | sb[i][selected[i].src0].mask[b]; endif;
          if selected[i].src1 != REGS then mask[b] := mask[b] | sb[i][selected[i].src1].mask[b]; endif;
        end;
        own := false;
      endif;
      assert selected[i].load | selected[i].spec | EmptyMask(mask) "op issued as final but its mask is not empty";

      o := selected[i].op;
      local_ready[i] := true;
      if op[o].state = SHADOW & !op[o].mask_known then
        op[o].mask := mask;
        op[o].mask_known := true;

        -- An op selected in the miss cycle writes its destination one cycle
        -- after the miss cleared the scoreboard, so the write must stay unready.
        if Overlaps(mask, selected[i].missed) then
          op[o].state := SQUASHED;
          if MISS_CYCLE_WRITE_CLEARED then local_ready[i] := false; endif;
        elsif !ENTER_SHADOW_ON_SPEC & EmptyMask(mask) then
          op[o].state := LOST;
        endif;
      endif;

      if selected[i].dst != REGS then
        local_write[i].valid := true;
        local_write[i].tag := selected[i].dst;
        local_write[i].mask := mask;
        local_write[i].own := own;
        next_mask_stage[i] := local_write[i];
      endif;
    endif;

    -- find the replay head before this cycle's squash
    replay[i] := OPS;
    for k: op_t do
      if replay[i] = OPS & op[k].state = SQUASHED then
        if op[k].tile = i then replay[i] := k; endif;
      endif;
    end;

    -- squash on misses
    for k: op_t do
      if op[k].state = SHADOW & op[k].tile = i & op[k].mask_known then
        if Overlaps(op[k].mask, missed) then
          assert !op[k].load "load squashed";
          op[k].state := SQUASHED;
        endif;
      endif;
    end;

    -- choose the oldest eligible head
    pick[i] := OPS;
    pick_window[i] := WINDOWS;
    pick_spec[i] := false;
    for w: window_t do
      if win[i][w].count > 0 then
        candidate := win[i][w].entry[0];
        head_ready := SrcReady(i, op[candidate].src0) & SrcReady(i, op[candidate].src1);
        head_spec := SrcSpec(i, op[candidate].src0) | SrcSpec(i, op[candidate].src1);
        if head_ready & !(op[candidate].load & head_spec) & (!head_spec | room[i]) then
          if pick[i] = OPS | candidate < pick[i] then
            pick[i] := candidate;
            pick_window[i] := w;
            pick_spec[i] := head_spec;
          endif;
        endif;
      endif;
    end;
    candidate := replay[i];
    if candidate != OPS then
      if SrcReady(i, op[candidate].src0) & SrcReady(i, op[candidate].src1) then
        if pick[i] = OPS | candidate < pick[i] then
          pick[i] := candidate;
          pick_window[i] := WINDOWS;
          pick_spec[i] := SrcSpec(i, op[candidate].src0) | SrcSpec(i, op[candidate].src1);
        endif;
      endif;
    endif;

    -- issue the selected op
    undefine next_selected[i];
    next_selected[i].valid := false;
    value_tag[i] := REGS;
    if pick[i] != OPS then
      progress := true;
      o := pick[i];
      op[o].used_missed := !(SrcValueGood(op[o].src0) & SrcValueGood(op[o].src1));
      next_selected[i].valid := true;
      next_selected[i].op := o;
      next_selected[i].dst := op[o].dst;
      next_selected[i].src0 := op[o].src0;
      next_selected[i].src1 := op[o].src1;
      next_selected[i].load := op[o].load;
      next_selected[i].bin := 2 * i + parity;
      next_selected[i].spec := pick_spec[i];
      next_selected[i].dst_spec := pick_spec[i] | op[o].load;
      next_selected[i].cut := pick_spec[i] & !EmptyMask(missed);
      next_selected[i].missed := missed;

      value_tag[i] := op[o].dst;
      value_set[i] := !op[o].used_missed & !(op[o].load & op[o].miss);
      if op[o].load then
        assert !pick_spec[i] "load issued with a speculative source";
        if op[o].miss then
          miss_countdown[op[o].dst] := MISS_CYCLES;
          miss_bin[op[o].dst] := 2 * i + parity;
        endif;
      endif;

      if pick_window[i] != WINDOWS then PopHead(i, pick_window[i]); endif;

      if pick_spec[i] then
        op[o].state := SHADOW;
        undefine op[o].mask;
        op[o].mask_known := false;
      else
        Finish(o);
      endif;
    endif;

    -- note wakeups arriving from the other tile
    arriving[i] := false;
    if wake_arrival[j].valid then
      arriving[i] := true;
      for b: bin_t do
        if drop_left[b] > 0 & wake_arrival[j].mask[b] & !wake_arrival[j].own then arriving[i] := false; endif;
      end;
    endif;

    -- move an unready W0 head
    if win[i][0].count > 0 & pick_window[i] != 0 then
      candidate := win[i][0].entry[0];
      woken := HeadWoken(i, op[candidate].src0, next_selected[i], arriving[i], fill_tag)
               & HeadWoken(i, op[candidate].src1, next_selected[i], arriving[i], fill_tag);
      if !woken & win[i][1].count < DEPTH then
        PopHead(i, 0);
        Push(i, 1, candidate);
      endif;
    endif;

    -- enter the new op into W0
    if input[i] != OPS then
      Push(i, 0, input[i]);
      op[input[i]].state := WAITING;
    endif;
  end;

  -- write scoreboards at the end of the cycle
  for i: tile_t do
    j := 1 - i;
    if local_write[i].valid then
      WriteWake(i, local_write[i].tag, local_write[i].mask, local_write[i].own, local_ready[i]);
    endif;
    if arriving[i] then
      WriteWake(i, wake_arrival[j].tag, wake_arrival[j].mask, wake_arrival[j].own, true);
    endif;
    for p: tile_t do
      if fill_tag[p] != REGS then
        assert !sb[i][fill_tag[p]].ready "fill for a register that is ready";
        sb[i][fill_tag[p]].ready := true;
        for b: bin_t do sb[i][fill_tag[p]].mask[b] := false; end;
        sb[i][fill_tag[p]].own := false;
      endif;
    end;
    for p: tile_t do
      if miss_tag[p] != REGS then sb[i][miss_tag[p]].ready := false; endif;
    end;
    for r: reg_t do
      if Overlaps(sb[i][r].mask, missed) & !sb[i][r].own then sb[i][r].ready := false; endif;
    end;
  end;
  for i: tile_t do
    if value_tag[i] != REGS then value_good[value_tag[i]] := value_set[i]; endif;
  end;
  for p: tile_t do
    if fill_tag[p] != REGS then value_good[fill_tag[p]] := true; endif;
  end;

  -- clear dispatched destinations
  for i: tile_t do
    if input[i] != OPS then
      if op[input[i]].dst != REGS then
        for k: tile_t do
          sb[k][op[input[i]].dst].ready := false;
          for b: bin_t do sb[k][op[input[i]].dst].mask[b] := false; end;
          sb[k][op[input[i]].dst].own := false;
        end;
      endif;
      input[i] := OPS;
    endif;
  end;

  -- queue fills behind applied misses
  for p: tile_t do
    if miss_tag[p] != REGS then fill_pipe[miss_tag[p]] := p; endif;
  end;

  -- advance the spine and the drop windows
  for i: tile_t do
    wake_arrival[i] := wake_mask_stage[i];
    wake_mask_stage[i] := next_mask_stage[i];
    if !wake_arrival[i].valid then undefine wake_arrival[i]; wake_arrival[i].valid := false; endif;
    if !wake_mask_stage[i].valid then undefine wake_mask_stage[i]; wake_mask_stage[i].valid := false; endif;
    selected[i] := next_selected[i];
  end;
  for b: bin_t do
    if drop_left[b] > 0 then drop_left[b] := drop_left[b] - 1; endif;
  end;
  cyc := (cyc + 1) % (2 * EPOCH);

  -- count cycles without progress
  if progress | exists r: reg_t do fill_pipe[r] != TILES end
     | forall k: op_t do op[k].state = UNUSED | op[k].state = DONE end then
    stall := 0;
  else
    assert stall + 1 < STALL_LIMIT "deadlock: no progress while ops wait";
    stall := stall + 1;
  endif;
end;

startstate
begin
  cyc := 0;
  stall := 0;
  next_op := 0;
  for o: op_t do undefine op[o]; op[o].state := UNUSED; end;
  for i: tile_t do
    input[i] := OPS;
    for w: window_t do undefine win[i][w]; win[i][w].count := 0; end;
    for r: reg_t do
      sb[i][r].ready := true;
      for b: bin_t do sb[i][r].mask[b] := false; end;
      sb[i][r].own := false;
    end;
    undefine selected[i]; selected[i].valid := false;
    undefine wake_mask_stage[i]; wake_mask_stage[i].valid := false;
    undefine wake_arrival[i]; wake_arrival[i].valid := false;
    for s: slot_t do slot_owner[i][s] := OPS; end;
  end;
  for b: bin_t do drop_left[b] := 0; end;
  for r: reg_t do
    allocated[r] := false;
    value_good[r] := true;
    miss_countdown[r] := 0;
    undefine miss_bin[r];
    fill_pipe[r] := TILES;
  end;
end;

-- dispatch one op into a tile input register
-- After the first op, dispatch into an idle block is refused, because such a
-- run repeats a shorter program from reset. The first op goes to tile 0,
-- which is the mirror image of tile 1.
ruleset i: tile_t; kind: kind_t; sources: 0..10 do
  rule "dispatch"
    next_op < OPS & input[i] = OPS & win[i][0].count < DEPTH
    & (next_op > 0 | i = 0)
    & (next_op = 0 | !Quiescent())
    & SourceOk(sources, kind)
    & (exists s: slot_t do slot_owner[i][s] = OPS end)
    & (exists r: reg_t do !allocated[r] end)
  ==>
  var found: boolean;
  begin
    alias n: op[next_op] do
      n.state := INPUT;
      n.tile := i;
      n.load := kind = LOAD_HIT | kind = LOAD_MISS;
      n.miss := kind = LOAD_MISS;
      n.src0 := FirstSource(sources);
      n.src1 := SecondSource(sources);
      n.dst := REGS;
      found := false;
      for r: reg_t do
        if !found & !allocated[r] then n.dst := r; allocated[r] := true; found := true; endif;
      end;
      found := false;
      for s: slot_t do
        if !found & slot_owner[i][s] = OPS then n.slot := s; slot_owner[i][s] := next_op; found := true; endif;
      end;
      n.used_missed := false;
      n.mask_known := false;
    end;
    input[i] := next_op;
    next_op := next_op + 1;
  end;
end;

-- advance one clock with a choice of fills
ruleset f0: tag_t; f1: tag_t do
  rule "cycle"
    (f0 = REGS | fill_pipe[f0] = 0) & (f1 = REGS | fill_pipe[f1] = 1)
  ==>
  begin
    Cycle(f0, f1);
  end;
end;

invariant "window order"
  forall i: tile_t do forall w: window_t do forall k: position_t do
    (k + 1 >= win[i][w].count | win[i][w].entry[k] < win[i][w].entry[k + 1])
    & (w = 0 | k >= win[i][w].count | win[i][0].count = 0 | win[i][w].entry[k] < win[i][0].entry[0])
  end end end;

invariant "speculative op never lost"
  forall o: op_t do op[o].state != LOST end;

invariant "slot held by its op"
  forall o: op_t do
    (op[o].state = UNUSED | op[o].state = DONE | op[o].state = LOST)
    | slot_owner[op[o].tile][op[o].slot] = o
  end;
