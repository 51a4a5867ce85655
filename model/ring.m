-- Token ring message model

const
  DIES: 4;
  DRAWS: 2;
  SIZE_MAX: 1;
  LIMIT: 2;

  -- Early sums saturate one above the limit. Any larger value behaves the
  -- same, because a sum above the limit is never used and only grows.
  SUM_MAX: LIMIT + 1;
  LAST_POS: DIES * DRAWS;

  -- The lone resets hit one fixed die each, at most once in a run. The
  -- Makefile turns each on in a run of its own, since both together run
  -- past five minutes.
  CORE_RESET_DIE: 1;
  QTR_RESET_DIE: 2;
  CORE_RESET: false;
  QTR_RESET: false;

  -- 0 is the protocol as decided. The others restore a rule as it stood
  -- before the model, so that each counterexample can be replayed:
  -- 1 lost draws sized as the interface page first said, 2 lost draws sized
  -- zero unless their sizes were already read, 3 no rule for an
  -- announcement group that meets an entry holding the real offsets, 4 lost
  -- draws not announced at all.
  VARIANT: 0;

type
  die_t: 0..DIES-1;
  draw_t: 0..DRAWS-1;
  dptr_t: 0..DRAWS;
  pos_t: 0..LAST_POS;
  size_t: 0..SIZE_MAX;
  off_t: 0..LIMIT;
  sum_t: 0..SUM_MAX;
  wide_t: 0..SUM_MAX + SUM_MAX + SIZE_MAX;
  addr_t: 0..LIMIT-1;

  draw_state_t: enum { IDLE, OPEN, CLOSED, LOST_OPEN, LOST_CLOSED };
  entry_state_t: enum { EMPTY, UPSTREAM, EARLY, REAL_OFFSET };

  die_rec_t: record
    -- capture and count table
    draw_state: array [draw_t] of draw_state_t;
    counted: array [draw_t] of size_t;

    -- drain
    drain_ptr: dptr_t;
    written: array [draw_t] of size_t;

    -- own announcements
    ann_ptr: dptr_t;
    ann_out: boolean;
    ann_size: array [draw_t] of size_t;
    fixed_size: array [draw_t] of size_t;

    -- token path
    fwd_ptr: dptr_t;
    held: boolean;
    held_in: off_t;
    tok_out: boolean;
    tok_out_offset: off_t;
    fwd_size: array [draw_t] of size_t;

    -- announcements in
    expect_pos: pos_t;

    -- early-sum table, one entry per own turn
    entry: array [draw_t] of entry_state_t;
    entry_sum: array [draw_t] of sum_t;
    dest_ok: array [draw_t] of boolean;
  end;

var
  die: array [die_t] of die_rec_t;
  ring_end: boolean;
  ann_sent: array [die_t] of dptr_t;
  owner: array [addr_t] of pos_t;
  core_reset_done: boolean;
  qtr_reset_done: boolean;

-- Ring positions

function pos_die(p: pos_t): die_t;
begin
  return p % DIES;
end;

function pos_draw(p: pos_t): dptr_t;
begin
  return p / DIES;
end;

-- Next position after p whose announcement die j receives
function next_foreign(j: die_t; p: pos_t): pos_t;
var q: pos_t;
begin
  q := p;
  if q < LAST_POS then q := q + 1; endif;
  if q < LAST_POS & q % DIES = j then q := q + 1; endif;
  return q;
end;

-- Own turn that ends the group holding position p, or the end of the run
function group_end(j: die_t; p: pos_t): pos_t;
var q: pos_t;
begin
  q := p;
  while q < LAST_POS & q % DIES != j do q := q + 1; endwhile;
  return q;
end;

-- Every announcement of the die's next group has left its sender
function group_sent(j: die_t): boolean;
var p: pos_t;
begin
  p := die[j].expect_pos;
  while p < LAST_POS & p % DIES != j do
    if ann_sent[pos_die(p)] <= pos_draw(p) then return false; endif;
    p := p + 1;
  endwhile;
  return true;
end;

-- Announcements after a die's last turn feed no entry of the run
function last_turn(j: die_t): pos_t;
begin
  return (DRAWS - 1) * DIES + j;
end;

function first_foreign(j: die_t): pos_t;
begin
  if j = 0 then return 1; endif;
  return 0;
end;

function sat_add(a: wide_t; b: wide_t): sum_t;
begin
  if a + b > SUM_MAX then return SUM_MAX; endif;
  return a + b;
end;

function clamp(a: wide_t): off_t;
begin
  if a > LIMIT then return LIMIT; endif;
  return a;
end;

function is_closed(s: draw_state_t): boolean;
begin
  return s = CLOSED | s = LOST_CLOSED;
end;

function is_lost(s: draw_state_t): boolean;
begin
  return s = LOST_OPEN | s = LOST_CLOSED;
end;

-- Sizes a die announces and forwards

procedure fix_sizes(j: die_t; d: draw_t);
begin
  if isundefined(die[j].fixed_size[d]) then
    if is_lost(die[j].draw_state[d]) then
      die[j].fixed_size[d] := 0;
    else
      die[j].fixed_size[d] := die[j].counted[d];
    endif;
  endif;
end;

procedure latch_announcement(j: die_t; d: draw_t);
begin
  if VARIANT = 1 & is_lost(die[j].draw_state[d]) then
    die[j].ann_size[d] := 0;
  elsif VARIANT = 2 then
    fix_sizes(j, d);
    die[j].ann_size[d] := die[j].fixed_size[d];
  else
    die[j].ann_size[d] := die[j].counted[d];
  endif;
end;

procedure latch_forward(j: die_t; d: draw_t; var size: size_t);
begin
  if VARIANT = 1 & is_lost(die[j].draw_state[d]) then
    if isundefined(die[j].ann_size[d]) then
      size := 0;
    else
      size := die[j].ann_size[d];
    endif;
  elsif VARIANT = 2 then
    fix_sizes(j, d);
    size := die[j].fixed_size[d];
  else
    size := die[j].counted[d];
  endif;
end;

procedure send_announcement(j: die_t);
var d: draw_t;
begin
  d := die[j].ann_ptr;
  assert ann_sent[j] = d "announcements out of draw order";
  ann_sent[j] := ann_sent[j] + 1;
  die[j].ann_ptr := die[j].ann_ptr + 1;
  die[j].ann_out := false;
end;

-- Token computation: check a used early sum, make the entry final, clamp
procedure compute_token(j: die_t);
var d: draw_t; size: size_t; in: off_t;
begin
  d := die[j].fwd_ptr;
  in := die[j].held_in;
  latch_forward(j, d, size);
  if !isundefined(die[j].fwd_size[d]) then
    assert die[j].fwd_size[d] = size "token recomputed with other sizes";
  endif;
  die[j].fwd_size[d] := size;
  if !isundefined(die[j].ann_size[d]) then
    assert die[j].ann_size[d] = size "forwarded size differs from announced size";
  endif;
  assert die[j].written[d] <= size "draw wrote beyond its forwarded size";

  if die[j].dest_ok[d] then
    assert die[j].entry_sum[d] = in "used early sum differs from the real offset";
  else
    die[j].entry[d] := REAL_OFFSET;
    die[j].entry_sum[d] := in;
    die[j].dest_ok[d] := true;
  endif;

  die[j].tok_out := true;
  die[j].tok_out_offset := clamp(in + size);
end;

-- The link delay is folded into the sender's step: no step of the receiver
-- depends on the link, so a late arrival reorders nothing that is checked.
procedure send_token(j: die_t);
var next: die_t; p: pos_t;
begin
  next := (j + 1) % DIES;
  p := die[j].fwd_ptr * DIES + j + 1;
  if pos_draw(p) < DRAWS then
    assert !die[next].held "second token at one die";
    assert p = die[next].fwd_ptr * DIES + next "token out of ring order";
    die[next].held := true;
    die[next].held_in := die[j].tok_out_offset;
  else
    assert !ring_end "second token leaves the run";
    ring_end := true;
  endif;
  die[j].tok_out := false;
  undefine die[j].tok_out_offset;
  die[j].held := false;
  undefine die[j].held_in;
  die[j].fwd_ptr := die[j].fwd_ptr + 1;
end;

-- Steps that follow at once from a die's own state. They are taken
-- eagerly, because their timing against other dies' steps changes nothing
-- that the checks read. The own announcement and token output of the qtr
-- reset die stay separate rules, since the reset races them. Drains are
-- eager on every die: a drain that a core reset cuts short writes less,
-- and no ownership check can miss a write that did not happen.

function chain_ready(j: die_t; d: draw_t): boolean;
begin
  return die[j].entry[d] = UPSTREAM &
         (d = 0 |
          ((die[j].entry[d-1] = EARLY | die[j].entry[d-1] = REAL_OFFSET) &
           !isundefined(die[j].ann_size[d-1])));
end;

-- E(t) = E(t - 4) + own size of the previous draw + U(t)
procedure chain_step(j: die_t; d: draw_t);
var s: sum_t;
begin
  s := die[j].entry_sum[d];
  if d > 0 then
    s := sat_add(s, sat_add(die[j].entry_sum[d-1], die[j].ann_size[d-1]));
  endif;
  die[j].entry[d] := EARLY;
  die[j].entry_sum[d] := s;
  die[j].dest_ok[d] := s <= LIMIT;
end;

function drain_ready(j: die_t): boolean;
var d: draw_t;
begin
  if die[j].drain_ptr = DRAWS then return false; endif;
  d := die[j].drain_ptr;
  if die[j].draw_state[d] = IDLE then return false; endif;
  if is_lost(die[j].draw_state[d]) then return true; endif;
  return die[j].dest_ok[d] &
         (die[j].written[d] < die[j].counted[d] | die[j].draw_state[d] = CLOSED);
end;

-- Write the draw's data as far as it has arrived, and pass a finished draw
procedure drain_step(j: die_t);
var d: draw_t; a: wide_t;
begin
  d := die[j].drain_ptr;
  if !is_lost(die[j].draw_state[d]) then
    while die[j].written[d] < die[j].counted[d] do
      a := die[j].entry_sum[d] + die[j].written[d];
      if a < LIMIT then
        assert isundefined(owner[a]) "two turns write one address";
        owner[a] := d * DIES + j;
      endif;
      if !isundefined(die[j].fwd_size[d]) then
        assert die[j].written[d] < die[j].fwd_size[d] "write beyond the forwarded size";
      endif;
      die[j].written[d] := die[j].written[d] + 1;
    endwhile;
  endif;
  if die[j].draw_state[d] != OPEN then
    die[j].drain_ptr := d + 1;
  endif;
end;

function token_ready(j: die_t): boolean;
begin
  return die[j].held & !die[j].tok_out &
         is_closed(die[j].draw_state[die[j].fwd_ptr]);
end;

function own_ready(j: die_t): boolean;
begin
  if VARIANT = 4 & die[j].ann_ptr < DRAWS then
    if is_lost(die[j].draw_state[die[j].ann_ptr]) then return false; endif;
  endif;
  return !die[j].ann_out & die[j].ann_ptr < DRAWS &
         is_closed(die[j].draw_state[die[j].ann_ptr]);
end;

function reset_die(j: die_t): boolean;
begin
  return QTR_RESET & j = QTR_RESET_DIE;
end;

procedure settle();
var busy: boolean;
begin
  busy := true;
  while busy do
    busy := false;
    for j: die_t do
      for d: draw_t do
        if chain_ready(j, d) then
          chain_step(j, d);
          busy := true;
        endif;
      endfor;
      if drain_ready(j) then
        drain_step(j);
        busy := true;
      endif;
      if own_ready(j) & !reset_die(j) then
        latch_announcement(j, die[j].ann_ptr);
        send_announcement(j);
        busy := true;
      endif;
      if token_ready(j) then
        compute_token(j);
        if !QTR_RESET | j != QTR_RESET_DIE then
          send_token(j);
        endif;
        busy := true;
      endif;
    endfor;
  endwhile;
end;

-- Completion

function tokens(): 0..2 * DIES;
var n: 0..2 * DIES;
begin
  n := 0;
  if ring_end then n := n + 1; endif;
  for j: die_t do
    if die[j].held then n := n + 1; endif;
  endfor;
  return n;
end;

function all_done(): boolean;
begin
  for j: die_t do
    if die[j].fwd_ptr != DRAWS | die[j].drain_ptr != DRAWS |
       die[j].ann_ptr != DRAWS | die[j].expect_pos < last_turn(j) then
      return false;
    endif;
  endfor;
  return true;
end;

-- Every draw that kept its data wrote its whole segment below the limit
function covered(): boolean;
var p: pos_t;
begin
  for j: die_t do
    for d: draw_t do
      if !is_lost(die[j].draw_state[d]) then
        p := d * DIES + j;
        for a: addr_t do
          if a >= die[j].entry_sum[d] & a < die[j].entry_sum[d] + die[j].fwd_size[d] then
            if isundefined(owner[a]) then return false; endif;
            if owner[a] != p then return false; endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  return true;
end;

startstate "full reset"
begin
  for j: die_t do
    for d: draw_t do
      die[j].draw_state[d] := IDLE;
      undefine die[j].counted[d];
      undefine die[j].written[d];
      undefine die[j].ann_size[d];
      undefine die[j].fixed_size[d];
      undefine die[j].fwd_size[d];
      die[j].entry[d] := EMPTY;
      undefine die[j].entry_sum[d];
      die[j].dest_ok[d] := false;
    endfor;
    die[j].drain_ptr := 0;
    die[j].ann_ptr := 0;
    die[j].ann_out := false;
    die[j].fwd_ptr := 0;
    die[j].held := false;
    undefine die[j].held_in;
    die[j].tok_out := false;
    undefine die[j].tok_out_offset;
    die[j].expect_pos := first_foreign(j);

    ann_sent[j] := 0;
  endfor;

  -- Die 0 has no upstream announcements for draw 0
  die[0].entry[0] := UPSTREAM;
  die[0].entry_sum[0] := 0;

  -- The adapter starts the ring with a zero token for die 0
  die[0].held := true;
  die[0].held_in := 0;
  ring_end := false;

  for a: addr_t do
    undefine owner[a];
  endfor;
  core_reset_done := false;
  qtr_reset_done := false;
end;

ruleset j: die_t do

  -- Capture: with two draws, two engines allow either close order. Only
  -- the die that a core reset hits needs single beats.

  ruleset d: draw_t do
    ruleset size: size_t do
      rule "draw closes"
        (!CORE_RESET | j != CORE_RESET_DIE) & die[j].draw_state[d] = IDLE
      ==>
      begin
        die[j].draw_state[d] := CLOSED;
        die[j].counted[d] := size;
        die[j].written[d] := 0;
        settle();
      end;
    endruleset;

    rule "first beat"
      CORE_RESET & j = CORE_RESET_DIE & die[j].draw_state[d] = IDLE &
      (d = 0 | die[j].draw_state[d-1] != IDLE)
    ==>
    begin
      die[j].draw_state[d] := OPEN;
      die[j].counted[d] := 0;
      die[j].written[d] := 0;
    end;

    rule "beat"
      (die[j].draw_state[d] = OPEN | die[j].draw_state[d] = LOST_OPEN) &
      die[j].counted[d] < SIZE_MAX
    ==>
    begin
      die[j].counted[d] := die[j].counted[d] + 1;
    end;

    rule "last beat"
      die[j].draw_state[d] = OPEN | die[j].draw_state[d] = LOST_OPEN
    ==>
    begin
      -- A draw lost while open keeps counting the beats it drops
      if die[j].draw_state[d] = OPEN then
        die[j].draw_state[d] := CLOSED;
      else
        die[j].draw_state[d] := LOST_CLOSED;
      endif;
      settle();
    end;
  endruleset;

  -- Own announcements, in draw order once closed

  rule "own announcement"
    reset_die(j) & own_ready(j)
  ==>
  begin
    latch_announcement(j, die[j].ann_ptr);
    die[j].ann_out := true;
    if !QTR_RESET | j != QTR_RESET_DIE then
      send_announcement(j);
    endif;
    settle();
  end;

  rule "own announcement taken"
    die[j].ann_out
  ==>
  begin
    send_announcement(j);
  end;

  -- Announcements in, delivered by the adapter in ring-position order.
  -- A group (the positions between two own turns) is taken in one step
  -- once all of it was sent, because nothing reads the accumulator before
  -- the group's last member.

  rule "announcement group in"
    die[j].expect_pos < last_turn(j) & group_sent(j)
  ==>
  var p: pos_t; d: dptr_t; turn: pos_t; accum: sum_t;
  begin
    p := die[j].expect_pos;
    turn := group_end(j, p);
    accum := 0;
    while p < turn do
      accum := sat_add(accum, die[pos_die(p)].ann_size[pos_draw(p)]);
      p := next_foreign(j, p);
    endwhile;

    -- The group's sum U(t) goes into the entry of turn t
    d := pos_draw(turn);
    if turn < LAST_POS then
      if die[j].entry[d] = EMPTY then
        die[j].entry[d] := UPSTREAM;
        die[j].entry_sum[d] := accum;
      elsif die[j].entry[d] = REAL_OFFSET & VARIANT != 3 then
        -- The real token came first and its offsets stay
      else
        error "announcement group meets an entry that does not expect it";
      endif;
    endif;
    die[j].expect_pos := p;
    settle();
  end;

  -- Token path

  rule "token out"
    die[j].tok_out
  ==>
  begin
    send_token(j);
    settle();
  end;

endruleset;

-- Lone resets

rule "core reset alone"
  CORE_RESET & !core_reset_done
==>
begin
  core_reset_done := true;
  for d: draw_t do
    if d >= die[CORE_RESET_DIE].drain_ptr then
      if die[CORE_RESET_DIE].draw_state[d] = OPEN then
        die[CORE_RESET_DIE].draw_state[d] := LOST_OPEN;
      elsif die[CORE_RESET_DIE].draw_state[d] = CLOSED then
        die[CORE_RESET_DIE].draw_state[d] := LOST_CLOSED;
      endif;
    endif;
  endfor;
  settle();
end;

-- The output registers are pipeline state. The held token, the pointers,
-- the records and the table are kept.
rule "qtr reset alone"
  QTR_RESET & !qtr_reset_done
==>
begin
  qtr_reset_done := true;
  die[QTR_RESET_DIE].tok_out := false;
  undefine die[QTR_RESET_DIE].tok_out_offset;
  die[QTR_RESET_DIE].ann_out := false;
  settle();
end;

rule "all done"
  all_done()
==>
begin
end;

-- Order: exactly one token in the ring, on a link or held by a die
invariant "one token"
  tokens() = 1;

-- Order: announcements leave in draw order and only for closed draws
invariant "announcements in draw order"
  forall j: die_t do
    forall d: draw_t do
      (d < ann_sent[j] -> is_closed(die[j].draw_state[d]))
    endforall
  endforall;

-- Ownership: a finished run has every kept segment written by its own turn
invariant "segments covered"
  all_done() -> covered();

-- Deadlock: every rule but "all done" advances a counter that never goes
-- back, so the state graph has no cycles. A state with no enabled rule is
-- then a deadlock, which the verifier reports (--deadlock-detection stuck),
-- and every run ends in the finished state.
