-- Token engine pipeline model, one die, one rule per clk_qtr edge

const
  DIE: 1;
  DRAWS: 3;
  SIZE_MAX: 1;
  LIMIT: 2;
  SUM_MAX: LIMIT + 1;

  -- Two slots stand in for the 32 of the early-sum table, the own-size
  -- records and the count table, so that draw 2 reuses the slot of draw 0.
  SLOTS: 2;

  -- Count table answer, in clk_qtr edges after the request
  COUNT_LATENCY_MAX: 2;

  -- Upstream positions that feed the run's turns: all positions below this
  -- die's last turn except its own
  UPSTREAM: (DRAWS - 1) * 3 + DIE;

  -- Two values for each own size, for the first member of the second
  -- group, and for the last member of each group. The other upstream sizes
  -- are zero: only a group's sum reaches the table.
  SIZE_CHOICES: 128;

  -- The partial entries with the sequencer's fast read, and capture's
  -- record of the token draw's counts, are checked in separate runs: with
  -- both, the check takes more than five minutes.
  FAST_READ: true;
  COUNT_RECORD: true;

  -- 0 is the pipeline as decided. The others restore a rule as it stood
  -- before the model, so that each counterexample can be replayed:
  -- 1 slot_closed without the draw's epoch bit, 2 table entries without
  -- the epoch bit, 3 own-size record reuse before the chain step that
  -- reads it, 4 a late group written into an entry that a newer draw took
  -- over, 5 a chain step that waits for the group of a turn whose token
  -- came first, with entries freed only behind the chain step, 6 a fast
  -- read that does not check that the sequencer holds the counts of the
  -- partial entry's previous draw, 7 a record loaded at any close without
  -- the compare with the token's draw, 8 a chain step that reads the
  -- partial entry as the group and adds it to the partial sum again.
  VARIANT: 0;

type
  draw_t: 0..DRAWS-1;
  dptr_t: 0..DRAWS;
  slot_t: 0..SLOTS-1;
  size_t: 0..SIZE_MAX;
  off_t: 0..LIMIT;
  sum_t: 0..SUM_MAX;
  wide_t: 0..SUM_MAX + SUM_MAX + SIZE_MAX;
  up_t: 0..UPSTREAM-1;
  uptr_t: 0..UPSTREAM;
  pos_t: 0..DRAWS * 4;
  age_t: 0..7;
  latency_t: 0..COUNT_LATENCY_MAX;
  entry_state_t: enum { EMPTY, UPSTREAM_SUM, PARTIAL, EARLY, REAL_OFFSET };

var
  -- Environment: upstream dies and adapter
  up_size: array [up_t] of size_t;
  present_valid: boolean;
  present_idx: uptr_t;

  -- Environment: capture, count table, drain
  opened: dptr_t;
  closed: array [draw_t] of boolean;
  count_ref: array [draw_t] of size_t;
  count_slot: array [slot_t] of size_t;
  count_tag: array [slot_t] of draw_t;
  count_ack: boolean;
  count_wait: latency_t;
  count_data: size_t;
  count_data_tag: draw_t;
  drain_ptr: dptr_t;

  -- Drain sequencer: counts of the current draw and of the one before,
  -- and destinations taken from partial entries
  cur_known: boolean;
  cur_size: size_t;
  prev_known: boolean;
  prev_size: size_t;
  cur_fast: boolean;
  cur_off: off_t;
  nxt_fast: boolean;
  nxt_off: off_t;

  -- Capture's record of the token draw's counts
  record_valid: boolean;
  record_draw: draw_t;
  record_size: size_t;

  -- Token path
  held: boolean;
  held_in: off_t;
  fwd_ptr: dptr_t;
  t1_valid: boolean;
  t1_sum: wide_t;
  t1_in: off_t;
  t2_valid: boolean;
  t2_out: off_t;
  t3_valid: boolean;
  t3_out: off_t;
  tok_age: age_t;

  -- Size fetch and own-size records
  fetch_ptr: dptr_t;
  count_req: boolean;
  own_size: array [slot_t] of size_t;
  own_tag: array [slot_t] of draw_t;

  -- Own announcement path
  ann_ptr: dptr_t;
  aout_valid: boolean;
  aout_size: size_t;

  -- Announcement input path
  ain_ready: boolean;
  a_valid: boolean;
  a_idx: up_t;
  a_size: size_t;
  expect_idx: uptr_t;
  accum: sum_t;
  w_valid: boolean;
  w_draw: draw_t;
  w_sum: sum_t;

  -- Chain step and early-sum table
  chain_ptr: dptr_t;
  finished: boolean;
  entry: array [slot_t] of entry_state_t;
  entry_sum: array [slot_t] of sum_t;
  entry_ok: array [slot_t] of boolean;
  entry_epoch: array [slot_t] of boolean;
  entry_tag: array [slot_t] of draw_t;

-- Ring positions of the upstream announcements, in ring order

function up_pos(i: uptr_t): pos_t;
var p: pos_t; n: uptr_t;
begin
  p := 0;
  n := 0;
  while p % 4 = DIE | n < i do
    if p % 4 != DIE then n := n + 1; endif;
    p := p + 1;
  endwhile;
  return p;
end;

-- Own draw whose turn the announcement's group feeds
function turn_of(i: up_t): draw_t;
begin
  return (up_pos(i) + 4 - DIE) / 4;
end;

function group_last(i: up_t): boolean;
begin
  return (up_pos(i) + 1) % 4 = DIE;
end;

-- Upstream positions below own turn d
function up_before(d: draw_t): uptr_t;
begin
  return d * 3 + DIE;
end;

function slot(d: draw_t): slot_t;
begin
  return d % SLOTS;
end;

function epoch(d: draw_t): boolean;
begin
  return (d / SLOTS) % 2 = 1;
end;

function sat(a: wide_t): sum_t;
begin
  if a > SUM_MAX then return SUM_MAX; endif;
  return a;
end;

function clamp(a: wide_t): off_t;
begin
  if a > LIMIT then return LIMIT; endif;
  return a;
end;

-- Reference: unclamped offset of own turn d, saturated like the table
function ref_sum(d: draw_t): sum_t;
var s: sum_t;
begin
  s := 0;
  for i: up_t do
    if i < up_before(d) then s := sat(s + up_size[i]); endif;
  endfor;
  for k: draw_t do
    if k < d then s := sat(s + count_ref[k]); endif;
  endfor;
  return s;
end;

-- Entry of slot(d) holds draw d, as the engine sees it
function holds(d: draw_t): boolean;
begin
  if entry[slot(d)] = EMPTY then return false; endif;
  if VARIANT = 2 then return true; endif;
  return entry_epoch[slot(d)] = epoch(d);
end;

-- Draw m still needs its entry: drain, token, or the chain step of m + 1
function entry_in_use(m: draw_t): boolean;
begin
  if drain_ptr <= m | fwd_ptr <= m then return true; endif;
  if m + 1 < DRAWS & chain_ptr <= m + 1 then
    if !(entry[slot(m + 1)] = REAL_OFFSET & entry_tag[slot(m + 1)] = m + 1) then
      return true;
    endif;
  endif;
  return false;
end;

-- Entry of turn d may take d's data: its draw d - SLOTS is done with it
function entry_free(d: draw_t): boolean;
begin
  if d < SLOTS then return true; endif;
  if VARIANT = 5 then
    return fwd_ptr > d - SLOTS & drain_ptr > d - SLOTS & chain_ptr > d - SLOTS;
  endif;
  return fwd_ptr > d - SLOTS & drain_ptr > d - SLOTS;
end;

-- Own-size record of d may be fetched: token, announcement and chain step
-- of d - SLOTS are past it
function own_free(d: draw_t): boolean;
begin
  if d < SLOTS then return true; endif;
  if VARIANT = 3 then
    return fwd_ptr > d - SLOTS & ann_ptr > d - SLOTS;
  endif;
  return fwd_ptr > d - SLOTS & ann_ptr > d - SLOTS & chain_ptr > d - SLOTS + 1;
end;

function slot_closed(d: draw_t): boolean;
var m: draw_t;
begin
  if VARIANT = 1 then
    -- Slot bit alone: a closed draw not yet freed reads as closed
    if d >= SLOTS & opened <= d then
      m := d - SLOTS;
      return closed[m] & (fwd_ptr <= m | drain_ptr <= m);
    endif;
  endif;
  return opened > d & closed[d];
end;

procedure write_entry(d: draw_t; s: entry_state_t; v: sum_t; ok: boolean);
var e: slot_t;
begin
  e := slot(d);
  if entry[e] != EMPTY & entry_tag[e] != d then
    assert !entry_in_use(entry_tag[e]) "entry overwritten while in use";
  endif;
  entry[e] := s;
  entry_sum[e] := v;
  entry_ok[e] := ok;
  entry_epoch[e] := epoch(d);
  entry_tag[e] := d;
end;

function done(): boolean;
begin
  return fwd_ptr = DRAWS & drain_ptr = DRAWS & ann_ptr = DRAWS &
         expect_idx = UPSTREAM & !t3_valid;
end;

-- Every size is chosen at the start: when a size becomes known changes
-- nothing here, since the adapter and capture choose their own timing.
ruleset sizes: 0..SIZE_CHOICES - 1 do
startstate "full reset"
var v: 0..SIZE_CHOICES - 1;
begin
  v := sizes;
  for i: up_t do
    if group_last(i) | i = DIE then
      up_size[i] := v % (SIZE_MAX + 1);
      v := v / (SIZE_MAX + 1);
    else
      up_size[i] := 0;
    endif;
  endfor;
  for d: draw_t do
    count_ref[d] := v % (SIZE_MAX + 1);
    v := v / (SIZE_MAX + 1);
  endfor;
  present_valid := false;
  present_idx := 0;

  opened := 0;
  for d: draw_t do
    closed[d] := false;
  endfor;
  for e: slot_t do
    undefine count_slot[e];
    undefine count_tag[e];
    undefine own_size[e];
    undefine own_tag[e];
    entry[e] := EMPTY;
    undefine entry_sum[e];
    entry_ok[e] := false;
    entry_epoch[e] := false;
    undefine entry_tag[e];
  endfor;
  count_ack := false;
  count_wait := 0;
  undefine count_data;
  undefine count_data_tag;
  drain_ptr := 0;

  cur_known := false;
  if VARIANT = 6 then
    cur_size := 0;
  else
    undefine cur_size;
  endif;
  prev_known := false;
  undefine prev_size;
  cur_fast := false;
  undefine cur_off;
  nxt_fast := false;
  undefine nxt_off;

  record_valid := false;
  undefine record_draw;
  undefine record_size;

  held := false;
  undefine held_in;
  fwd_ptr := 0;
  t1_valid := false;
  undefine t1_sum;
  undefine t1_in;
  t2_valid := false;
  undefine t2_out;
  t3_valid := false;
  undefine t3_out;
  undefine tok_age;

  fetch_ptr := 0;
  count_req := false;

  ann_ptr := 0;
  aout_valid := false;
  undefine aout_size;

  ain_ready := true;
  a_valid := false;
  undefine a_idx;
  undefine a_size;
  expect_idx := 0;
  accum := 0;
  w_valid := false;
  undefine w_draw;
  undefine w_sum;

  chain_ptr := 0;
  finished := false;
end;
endruleset;

ruleset tok_go: boolean; ann_go: boolean;
        aout_ready: boolean; ack_go: boolean; cap: 0..3;
        drain_go: boolean do
rule "clk_qtr edge"
  -- Prune choices that change nothing, to keep one rule per outcome
  !done() &
  (tok_go -> (!held & !t1_valid & !t2_valid & !t3_valid & fwd_ptr < DRAWS)) &
  (ann_go -> (!present_valid & present_idx < UPSTREAM)) &
  (aout_ready -> aout_valid) &
  (ack_go -> (count_req & !count_ack)) &
  (cap = 1 -> (opened < DRAWS & opened < fwd_ptr + SLOTS & opened < drain_ptr + SLOTS &
               (opened < 2 | closed[opened - 2]))) &
  (cap >= 2 -> (exists n: draw_t do n < opened & !closed[n] endexists)) &
  (drain_go -> (drain_ptr < DRAWS & opened > drain_ptr & closed[drain_ptr] &
                (cur_fast | (holds(drain_ptr) & entry_ok[slot(drain_ptr)]))))
==>
var
  tok_xfer: boolean;
  t1_load: boolean;
  token_write: boolean;
  chain_write: boolean;
  chain_partial: boolean;
  chain_skip: boolean;
  record_hit: boolean;
  record_load: boolean;
  own: size_t;
  fast: wide_t;
  chain_value: sum_t;
  w_write: boolean;
  a_consume: boolean;
  a_load: boolean;
  aout_xfer: boolean;
  fetch_done: boolean;
  fetch_start: boolean;
  req_before: boolean;
  ack_before: boolean;
  c: draw_t;
  d: draw_t;
  n: draw_t;
  next_idx: uptr_t;
  nd: draw_t;
begin
  -- Decide every transfer and write from the state before the edge

  req_before := count_req;
  ack_before := count_ack;
  if drain_go & cur_fast then
    assert cur_off = clamp(ref_sum(drain_ptr)) "drain offset from a partial entry differs from the reference";
  elsif drain_go then
    assert entry_tag[slot(drain_ptr)] = drain_ptr "drain read another draw's offset";
    assert entry_sum[slot(drain_ptr)] = clamp(ref_sum(drain_ptr)) "drain offset differs from the reference";
  endif;

  tok_xfer := t3_valid;
  token_write := t1_valid;
  record_hit := record_valid & (record_draw = fwd_ptr | VARIANT = 7);
  t1_load := held & !t1_valid & !t2_valid & !t3_valid & (record_hit | fetch_ptr > fwd_ptr);

  -- Chain step, or the partial step while the previous draw's own sizes
  -- are still unknown
  chain_write := false;
  chain_partial := false;
  chain_skip := false;
  if chain_ptr < DRAWS then
    c := chain_ptr;
    if holds(c) & entry[slot(c)] = REAL_OFFSET & VARIANT != 5 then
      chain_skip := true;
    elsif holds(c) & entry[slot(c)] = UPSTREAM_SUM & !token_write then
      if c = 0 then
        chain_write := true;
        chain_value := entry_sum[slot(c)];
      elsif holds(c - 1) &
            (entry[slot(c - 1)] = EARLY | entry[slot(c - 1)] = REAL_OFFSET) then
        if fetch_ptr > c - 1 then
          assert own_tag[slot(c - 1)] = c - 1 "chain read another draw's own sizes";
          chain_write := true;
          chain_value := sat(entry_sum[slot(c)] + entry_sum[slot(c - 1)] + own_size[slot(c - 1)]);
        else
          chain_partial := FAST_READ;
          chain_value := sat(entry_sum[slot(c)] + entry_sum[slot(c - 1)]);
        endif;
      endif;
    elsif holds(c) & entry[slot(c)] = PARTIAL & !token_write & fetch_ptr > c - 1 then
      assert own_tag[slot(c - 1)] = c - 1 "chain read another draw's own sizes";
      chain_write := true;
      if VARIANT = 8 then
        chain_value := sat(entry_sum[slot(c)] + entry_sum[slot(c)] + own_size[slot(c - 1)]);
      else
        chain_value := sat(entry_sum[slot(c)] + own_size[slot(c - 1)]);
      endif;
    endif;
  endif;

  w_write := w_valid & !token_write & !chain_write & !chain_partial;
  a_consume := a_valid & (!group_last(a_idx) | !w_valid | w_write);
  a_load := ain_ready & present_valid;
  assert !a_load | !a_valid | a_consume "announcement register overwritten";

  aout_xfer := aout_valid & aout_ready;
  fetch_done := count_req & count_ack;
  fetch_start := !count_req & !count_ack & fetch_ptr < DRAWS &
                 slot_closed(fetch_ptr) & own_free(fetch_ptr);

  -- Token path: T3 out, T2 clamp and table write, T1 add and compare

  if tok_xfer then
    fwd_ptr := fwd_ptr + 1;
    t3_valid := false;
    undefine t3_out;
    held := false;
    undefine held_in;
  endif;

  if t2_valid then
    t3_valid := true;
    t3_out := t2_out;
    -- The age read here is one edge short of this edge's
    assert tok_age <= 3 "token left later than four cycles";
    undefine tok_age;
    t2_valid := false;
    undefine t2_out;
    endif;

  if token_write then
    d := fwd_ptr;
    assert t1_in = clamp(ref_sum(d)) "token offset differs from the reference";
    if holds(d) & entry_ok[slot(d)] then
      assert entry_tag[slot(d)] = d "token compared with another draw's entry";
      assert entry_sum[slot(d)] = t1_in "used early sum differs from the real offset";
    else
      write_entry(d, REAL_OFFSET, t1_in, true);
    endif;
    t2_valid := true;
    t2_out := clamp(t1_sum);
    t1_valid := false;
    undefine t1_sum;
    undefine t1_in;
  endif;

  -- The record wins over the fetched sizes, as the RTL's load does
  if t1_load then
    d := fwd_ptr;
    if record_hit then
      own := record_size;
    else
      assert own_tag[slot(d)] = d "token used another draw's own sizes";
      own := own_size[slot(d)];
    endif;
    assert own = count_ref[d] "token used another draw's counts";
    t1_valid := true;
    t1_sum := held_in + own;
    t1_in := held_in;
  endif;

  -- Chain step
  if chain_write then
    c := chain_ptr;
    -- A clamped real offset as base gives the limit plus what follows, so
    -- only a sum within the limit must equal the reference
    if chain_value <= LIMIT then
      assert chain_value = clamp(ref_sum(c)) "usable early sum differs from the real offset";
    else
      assert ref_sum(c) > LIMIT "early sum above the limit although the reference is not";
    endif;
    write_entry(c, EARLY, chain_value, chain_value <= LIMIT);
    chain_ptr := chain_ptr + 1;
  elsif chain_partial then
    write_entry(c, PARTIAL, chain_value, false);
  elsif chain_skip then
    chain_ptr := chain_ptr + 1;
  endif;

  -- Announcement group write, lowest priority
  if w_write then
    d := w_draw;
    if d < fwd_ptr & VARIANT != 4 then
      -- The turn's token has left, and its entry may serve a newer draw
    elsif holds(d) & entry[slot(d)] = REAL_OFFSET then
      -- The real token came first and its offsets stay
    elsif holds(d) & VARIANT != 2 then
      error "announcement group meets an entry that does not expect it";
    else
      write_entry(d, UPSTREAM_SUM, w_sum, false);
    endif;
    w_valid := false;
    undefine w_draw;
    undefine w_sum;
  endif;

  -- Announcement input register and accumulator
  if a_consume then
    assert a_idx = expect_idx "announcement not the expected one";
    if group_last(a_idx) then
      w_valid := true;
      w_draw := turn_of(a_idx);
      w_sum := sat(accum + a_size);
      accum := 0;
    else
      accum := sat(accum + a_size);
    endif;
    expect_idx := expect_idx + 1;
    a_valid := false;
    undefine a_idx;
    undefine a_size;
  endif;
  if a_load then
    a_valid := true;
    a_idx := present_idx;
    a_size := up_size[present_idx];
    present_valid := false;
    present_idx := present_idx + 1;
  endif;

  -- Own announcements
  if aout_xfer then
    assert aout_size = count_ref[ann_ptr] "announced size differs from the count";
    ann_ptr := ann_ptr + 1;
    aout_valid := false;
    undefine aout_size;
  endif;
  if !aout_valid & ann_ptr < DRAWS & fetch_ptr > ann_ptr then
    assert own_tag[slot(ann_ptr)] = ann_ptr "announcement used another draw's own sizes";
    aout_valid := true;
    aout_size := own_size[slot(ann_ptr)];
  endif;

  -- Size fetch over the count port, a level handshake
  if fetch_done then
    assert count_data_tag = fetch_ptr "fetch read another draw's counts";
    assert isundefined(own_tag[slot(fetch_ptr)]) | !(own_tag[slot(fetch_ptr)] + SLOTS = fetch_ptr &
           (fwd_ptr <= own_tag[slot(fetch_ptr)] | ann_ptr <= own_tag[slot(fetch_ptr)]))
           "own-size record overwritten while in use";
    own_size[slot(fetch_ptr)] := count_data;
    own_tag[slot(fetch_ptr)] := fetch_ptr;
    fetch_ptr := fetch_ptr + 1;
    count_req := false;
  elsif fetch_start then
    count_req := true;
  endif;

  -- Token age from the later of arrival and size fetch
  if !isundefined(tok_age) then
    if tok_age < 7 then tok_age := tok_age + 1; endif;
  elsif held & !t1_valid & !t2_valid & !t3_valid & fetch_ptr > fwd_ptr then
    tok_age := 0;
  endif;

  -- Environment: token from upstream
  if tok_go then
    held := true;
    held_in := clamp(ref_sum(fwd_ptr));
    if fetch_ptr > fwd_ptr then
      tok_age := 0;
    endif;
  endif;

  -- Environment: adapter and upstream dies
  if ann_go then
    present_valid := true;
  endif;

  -- Environment: count table answer
  if req_before & !ack_before then
    if ack_go | count_wait = COUNT_LATENCY_MAX - 1 then
      count_ack := true;
      count_wait := 0;
      count_data := count_slot[slot(fetch_ptr)];
      count_data_tag := count_tag[slot(fetch_ptr)];
    else
      count_wait := count_wait + 1;
    endif;
  elsif !req_before & ack_before then
    count_ack := false;
    undefine count_data;
    undefine count_data_tag;
  endif;

  -- Environment: capture opens and closes draws on two engines
  if cap = 1 then
    opened := opened + 1;
  elsif cap >= 2 then
    n := 0;
    while closed[n] do n := n + 1; endwhile;
    if cap = 3 & n + 1 < opened & !closed[n + 1] then
      n := n + 1;
    endif;
    if !isundefined(count_tag[slot(n)]) then
      assert fetch_ptr > count_tag[slot(n)] "count slot overwritten before its fetch";
    endif;
    closed[n] := true;
    count_slot[slot(n)] := count_ref[n];
    count_tag[slot(n)] := n;
  endif;

  -- Environment: capture records the counts of the token's draw at its
  -- close, and drops them once the token pointer has moved on; the load
  -- wins over the clear
  record_load := false;
  if cap >= 2 & COUNT_RECORD then
    record_load := n = fwd_ptr | VARIANT = 7;
  endif;
  if record_load then
    record_valid := true;
    record_draw := n;
    record_size := count_ref[n];
  elsif record_valid & record_draw != fwd_ptr then
    record_valid := false;
    undefine record_draw;
    undefine record_size;
  endif;
  if record_valid & held & isundefined(tok_age) & !t1_valid & !t2_valid & !t3_valid then
    if record_draw = fwd_ptr | VARIANT = 7 then
      tok_age := 0;
    endif;
  endif;

  -- Drain sequencer: take the counts of the current draw at its close,
  -- and complete a partial entry of the next draw with them, or one of
  -- the current draw with the counts of the draw before
  if drain_go then
    drain_ptr := drain_ptr + 1;
    -- Stale counts stay in the RTL's registers, but only the fault run
    -- reads them, so the model drops them to keep the states down
    prev_known := cur_known;
    if cur_known then
      prev_size := cur_size;
    else
      undefine prev_size;
    endif;
    cur_known := false;
    if VARIANT != 6 then
      undefine cur_size;
    endif;
    cur_fast := nxt_fast;
    if nxt_fast then
      cur_off := nxt_off;
    else
      undefine cur_off;
    endif;
    nxt_fast := false;
    undefine nxt_off;
  else
    if FAST_READ & !cur_known & drain_ptr < DRAWS & opened > drain_ptr & closed[drain_ptr] then
      assert count_tag[slot(drain_ptr)] = drain_ptr "sequencer read another draw's counts";
      cur_known := true;
      cur_size := count_slot[slot(drain_ptr)];
    endif;
    if !nxt_fast & drain_ptr + 1 < DRAWS & (cur_known | VARIANT = 6) then
      nd := drain_ptr + 1;
      if holds(nd) & entry[slot(nd)] = PARTIAL then
        fast := entry_sum[slot(nd)] + cur_size;
        if fast <= LIMIT then
          nxt_fast := true;
          nxt_off := fast;
        endif;
      endif;
    endif;
    if !cur_fast & drain_ptr < DRAWS & drain_ptr > 0 & prev_known then
      if holds(drain_ptr) & entry[slot(drain_ptr)] = PARTIAL then
        fast := entry_sum[slot(drain_ptr)] + prev_size;
        if fast <= LIMIT then
          cur_fast := true;
          cur_off := fast;
        endif;
      endif;
    endif;
  endif;

  -- Ready for the next announcement, registered
  if a_valid then
    next_idx := a_idx + 1;
  else
    next_idx := expect_idx;
  endif;
  ain_ready := next_idx < UPSTREAM &
               (!a_valid | !group_last(a_idx) | !w_valid);
  if ain_ready then
    nd := turn_of(next_idx);
    ain_ready := entry_free(nd);
  endif;
end;
endruleset;

-- Deadlock: the finished state alternates between two states, so the
-- verifier's stuttering check (a state whose every rule leads back to
-- itself) flags exactly a state where no input can move the engine on.
-- Apart from tok_age, which saturates, every register changes only with
-- a transfer that counts a pointer forward, so there is no longer cycle.
rule "finished"
  done()
==>
begin
  finished := !finished;
end;

invariant "one token in the pipeline"
  (t1_valid -> held) & (t2_valid -> held) & (t3_valid -> held) &
  !(t1_valid & t2_valid) & !(t2_valid & t3_valid) & !(t1_valid & t3_valid);
