Token protocol
==============

The four dies of the GPU share every stream-out buffer. Each die writes its
part of each draw into one contiguous segment of each buffer, and the segments
follow in ring order. The token tells a die where its segment starts. The
announcements let a die work that out before the token arrives. This page
explains both, what the token engine does with them, and what the protocol
models in ``model/`` check. The port-level rules are in :doc:`interface`, and
the engine's pipeline is in :doc:`microarchitecture`.

Ring positions
--------------

The dies take turns per draw. Turn (die ``j``, draw ``d``) has ring position
``p = 4d + j``, so die 3's turn of draw ``d`` is followed by die 0's turn of
draw ``d + 1``. Every position has one size per buffer, the bytes that the die
captured for that draw and buffer (``4 S`` for ``S`` dwords). Write ``X(p)``
for the sum of the sizes of all positions before ``p``, per buffer.

At its turn a die receives the token with ``in[b]`` and forwards
``out[b] = min(in[b] + 4 S[b], limit[b])``. Since every die applies the same
limit, the token that reaches position ``p`` carries exactly

.. math::

   in(p) = \min(X(p), limit)

which follows by induction from ``min(min(X, L) + s, L) = min(X + s, L)`` for
any size ``s >= 0``. The die writes dword ``i`` of its stream at
``base + in(p) + 4i`` while that offset is below the limit, and drops the rest.

Early sums
----------

Every die announces its sizes for each draw, in draw order, once the draw and
all older draws on that die have closed. The adapter delivers the other dies'
announcements to you in ring-position order. The positions between two of your
turns ``p - 4`` and ``p`` form a group: your own turn ``p - 4`` and the three
upstream positions ``p - 3`` to ``p - 1``. The early sum of turn ``p`` is

.. math::

   E(p) = E(p - 4) + 4 S(d - 1) + A(p - 3) + A(p - 2) + A(p - 1)

where ``A`` is an announced size and ``E`` starts from zero. Where the real
token of turn ``p - 4`` has already arrived, its ``in`` replaces
``E(p - 4)``. The engine chains early sums as far ahead as the announcements
go, one turn per cycle.

An early sum is usable when ``E(p)[b] <= limit[b]``. It is then exact:

* from an early base, ``E(p) = X(p)``, and ``X(p) <= limit`` gives
  ``in(p) = X(p)``;
* from a real base that was clamped, ``E(p)`` is the limit plus the sizes
  that followed, so it is usable only when those sizes are all zero, and then
  it equals the limit, which is also ``in(p)``.

The drain can therefore start a usable stream before the token arrives. When
``E(p)[b]`` exceeds the limit, stream ``b`` waits for the real token. Note that
such a token always carries ``in[b] = limit[b]``, so the whole stream is
dropped. The wait costs only the drain order, since the drain finishes one
draw before it starts the next. When the real token arrives, each used early
sum is compared with ``in[b]`` and a difference sets
``STATUS.early_mismatch``. In a ring whose dies keep the rules no difference
can occur, and the models confirm it.

The early-sum table
-------------------

The engine keeps one table entry per draw slot (draw number modulo 32). An
entry holds the group sum ``U`` of the upstream positions, then the early sum,
then the real offsets, and ``dest_ok[b]`` for each final stream. The engine
also keeps one own-size record per slot: the draw's four sizes, read once
from the count table and used by the token, by the announcement and by the
chain step of the next turn.

The rules that keep slots apart are as follows:

* A table entry carries the epoch bit of its draw (bit 5 of the draw number),
  so draw ``d + 32`` never takes draw ``d``'s entry for its own.
* ``msg_ann_in_ready`` is low while the entry of the next expected
  announcement's turn is still in use by the draw 32 earlier, that is until
  ``fwd_ptr`` and ``drain_ptr`` have both passed that draw.
* An own-size record is read for draw ``d`` only after ``fwd_ptr`` and the
  announcement pointer have passed draw ``d - 32`` and the chain step has
  passed draw ``d - 31``, whose early sum needs the sizes of draw ``d - 32``.
  A turn whose real token came first counts as chained.
* ``slot_closed`` carries the epoch bit too (``slot_epoch[31:0]``), so the
  engine never takes a closed slot of draw ``d - 32`` for draw ``d``.

Partial entries
~~~~~~~~~~~~~~~

The chain step needs three terms, and the own sizes of draw ``d - 1`` are
usually the last to arrive, because the token engine reads them from the
count table after the close. When the group is in first, the engine writes
``P(t) = E(t - 4) + U(t)`` into the entry as a partial entry with no stream
usable, and the chain step adds ``4 S(d - 1)`` to it later. The drain
sequencer, which holds the counts of ``d - 1`` as soon as they are written,
may take ``P(t) + 4 S(d - 1)`` from a partial entry of its next draw. The
rule for usable sums is the same: the value is exact when it is within the
limit, since it is the sum that the chain step will write.

A token that arrives while its entry is still partial overwrites the entry
with real offsets, and the mismatch compare is skipped for that turn. The
offsets are exact either way. The compare never checks the value that the
sequencer built, which is checked only by the pipeline model and the
testbench.

The token's own counts
~~~~~~~~~~~~~~~~~~~~~~

Capture records the counts of the draw whose token the engine expects when
that draw's close is written. A held token takes its counts from the record
and does not wait for ``slot_closed`` or a count table read. A token and its
announcement can therefore pass a draw whose counts are written but which is
still CLOSING. Invariants that spoke of a closed draw now speak of a draw
whose counts are written.

A late token and late announcements
-----------------------------------

Tokens and announcements travel independently, and either can come first.

* A token that arrives before its group: the token's offsets become the
  entry's final offsets. When the group arrives later, its sum is discarded
  and the accumulator moves on. No status bit is set.
* A group whose turn this die has already forwarded is discarded in the same
  way, because its entry may already serve the draw 32 later. This compare
  uses the 6-bit draw numbers, so the adapter must present every announcement
  before the die forwards its token of the draw 32 draws after the
  announcement's turn.
* A chain step whose base turn has real offsets chains from them.

Resets of one domain
--------------------

A reset of one domain never changes an offset that the ring computes.

Core reset
  Capture, storage and the drain sequencer are cleared, and every draw that
  was open or closed but not fully drained is lost: its data that is still in
  storage is never written. The dword counters and a pending count write
  survive the reset, and a draw that was open keeps counting the beats that it
  then drops. The record of the token draw's counts survives too. A lost draw is therefore announced and forwarded with the sizes
  that its beats add up to, exactly as without the reset. The die may already
  have written part of a lost draw at its exact offset, and those bytes lie
  inside its own segment. The rest of the segment is left unwritten, and
  ``STATUS.core_loss`` tells software.
Qtr reset
  T1 to T3, the own announcement register and the count request are cleared.
  The held token, the pointers, the announcement input and group write
  registers, the accumulator, the table and the own-size records are kept.
  The input registers are kept because the port has already taken their
  announcement, and the expected position has moved past it or will. A token
  or announcement that left before the quiesce edge is not sent again, and
  one that did not is recomputed from the held state and sent after the
  reset, so each goes out exactly once.
Half reset
  The drain loses the lines that it holds. The protocol is not involved.

Models
------

Two Murphi models check the protocol and the engine. ``make -C model`` builds
them with the model checker (Debian package ``rumur``), compiles the verifiers
with ``-O2 -mcx16``, runs each for at most five minutes on two threads, and
fails on any error or time-out. It then runs the models with each rule as it stood before the models, and
fails unless every one of these runs finds its error
(``make -C model faults`` runs only these).

.. list-table:: Model runs (``make -C model``)
   :header-rows: 1
   :widths: 22 48 30

   * - run
     - configuration
     - result
   * - ``ring_plain``
     - ``ring.m``, no reset
     - pass, 326,389 states, 11 s
   * - ``ring_core``
     - ``ring.m``, one lone core reset of die 1 at any point
     - pass, 2,241,277 states, 70 s
   * - ``ring_qtr``
     - ``ring.m``, one lone qtr reset of die 2 at any point
     - pass, 3,191,028 states, 102 s
   * - ``token_engine``
     - ``token_engine.m``, die 1, with partial entries and the fast read
     - pass, 4,831,488 states, 183 s
   * - ``token_engine_record``
     - ``token_engine.m``, die 1, with the record of the token draw's counts
     - pass, 6,194,784 states, 257 s

.. list-table:: Fault runs (``make -C model``), each described below
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``ring_lost_zero``
     - error found, 12,474 states, 0 s
   * - ``ring_lost_fixed``
     - error found, 9,931 states, 0 s
   * - ``ring_group_after_token``
     - error found, 134 states, 0 s
   * - ``ring_lost_unannounced``
     - error found, 226,055 states, 6 s
   * - ``token_engine_slot_epoch``
     - error found, 2,077,580 states, 70 s
   * - ``token_engine_entry_epoch``
     - error found, 1,696,961 states, 54 s
   * - ``token_engine_own_reuse``
     - error found, 2,789,436 states, 94 s
   * - ``token_engine_late_group``
     - error found, 4,160,076 states, 166 s
   * - ``token_engine_chain_stall``
     - error found, 2,631,706 states, 102 s
   * - ``token_engine_fast_unknown``
     - error found, 2,135,807 states, 77 s
   * - ``token_engine_record_any``
     - error found, 16,311 states, 0 s
   * - ``token_engine_partial_twice``
     - error found, 1,412,681 states, 40 s

The message model (``ring.m``) has four dies, two draws per die, one buffer,
sizes of 0 or 1 dword and a limit of 2 dwords, so that early sums exceed the
limit and tokens clamp. Each die closes its draws on two engines in either
order, announces in draw order, takes the adapter's groups in ring order,
chains early sums, uses a sum only within the limit, falls back to the real
token, and forwards it. A message that meets a state which does not expect
it is an error. The model checks:

* ownership: no address is written by two turns, no draw writes beyond its
  forwarded size, and at the end every segment of a draw that kept its data
  is written by its own turn;
* data: every used early sum equals the real offset, and every announced size
  equals the forwarded size;
* order: exactly one token in the ring, tokens in ring order, announcements
  in draw order and only for closed draws;
* deadlock: every state can finish. Every rule advances a counter that never
  goes back, so the state graph has no cycles, and the verifier's check for a
  state with no enabled rule finds every deadlock.

The pipeline model (``token_engine.m``) is one die, cycle by cycle at
clk_qtr, with the held token, T1 to T3, the size fetch over the count port
(a level handshake whose answer comes one or two cycles after the request),
the own-size records, the own announcement register, the announcement input
register, the accumulator and the group write register, the chain step and
the partial step, and the table with the write priorities of the plan (token
path, then chain or partial step, then group write). It also has the drain
sequencer's counts of its current and previous draw with the fast read from
partial entries, and capture's record of the token draw's counts, loaded at
the close and cleared when the token pointer moves. Two slots stand in for 32, which is the smallest number at
which draw 2 reuses the slot of draw 0. The environment chooses every
upstream size, when the adapter raises valid, when the token arrives, when
``msg_ann_out_ready`` is high, the count table's answer latency, when capture
opens and closes draws on two engines within the slot rule, and when the drain
finishes a draw. The model checks:

* a token leaves no later than the fourth clk_qtr edge after the later of its
  arrival and the fetch or record of its draw's sizes, and takes exactly its
  own draw's counts;
* no table entry, own-size record or count slot is overwritten while a draw
  still needs it, and no reader takes another draw's data;
* every usable early sum equals the real offset, the token and the drain use
  the real offset (also where the drain took it from a partial entry), and
  every announced size equals the count;
* deadlock: the verifier flags a state whose every transition leads back to
  itself, and the finished state is the only one that is left.

What the models leave out
-------------------------

* Four buffers: the buffers are independent in every rule, so one is
  modelled.
* Sizes above one dword, limits above two dwords, and the 33-bit saturation:
  sums saturate one above the limit in the models, which behaves the same
  because a sum above the limit is never used and only grows.
* More than two draws per die in the message model, and more than three
  draws and two slots in the pipeline model. The 6-bit draw-number compares
  are therefore not checked at their wrap.
* In the pipeline model, only one die (die 1), whose groups are one position
  for draw 0 and three after it. Dies 0 and 3 were not run. Upstream sizes are
  zero except the last member of each group and the first member of the
  second group.
* In the message model, the token's link delay is folded into the sender's
  step, and a group of announcements is taken in one step. Drains and chain
  steps on every die, and the announcements and forwarding of every die but
  the qtr reset die, are taken as soon as they are enabled. No rule of
  another die reads the state in between, and a drain that a core reset cuts
  short only writes less, so no checked ordering is lost.
* Resets in the pipeline model, a lone half reset, resets that overlap, more
  than one reset in a run, and the settings and register port.
* The fast read and the record are checked in separate runs of the pipeline
  model, because with both the run takes more than five minutes. They meet
  only through the token's timing, which the record run checks.
* In the pipeline model, the delay of CLOSED behind the count write for
  padded words, the shared read port of the table, the count table's
  arbitration, and stale counts in the sequencer (the model undefines them).
  The sequencer takes a draw's counts at the edge after its close.
* ``STATUS.ann_order`` and ``tok_order``: a wrong message is an error in the
  models, not a status bit.

What the models found
---------------------

Each entry below is a rule as it stood before the models, the run that
restores it (``make -C model faults``), the shortest trace, and what was
decided. Each has a directed case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - fault run
     - trace
     - decision and case
   * - ``ring_lost_zero``: a lost draw not yet announced is announced and
       forwarded with size zero
     - Die 1's draw 0 is open, its token has arrived, and one dword is
       drained at the real offset. A core reset loses the draw, and its last
       beat closes it. It is announced and forwarded with size 0, so die 2's
       segment starts on the dword that die 1 wrote.
     - A lost draw keeps the sizes that its beats add up to (see Resets).
       ``model_lost_draw_partly_drained.txt``
   * - ``ring_lost_fixed``: sizes fixed by the first of token and
       announcement, zero for a lost draw
     - The same trace: the draw was lost before either path read its sizes.
     - As above.
   * - ``ring_group_after_token``: no rule for a group that meets real
       offsets
     - Die 0 and die 1 close draw 0, and the token reaches die 1 and leaves
       before die 0's announcement reaches it. The group then meets an entry that
       holds real offsets.
     - The group is discarded. ``model_group_after_token.txt``
   * - ``ring_lost_unannounced``: a lost draw is not announced
     - The other dies wait for the lost draw's announcement forever.
     - Every draw is announced, as the interface requires.
       ``model_lost_draw_partly_drained.txt``
   * - ``token_engine_slot_epoch``: ``slot_closed`` alone
     - Draw 0 is forwarded but not drained, and draws 1 and 2 close. The fetch
       for draw 2 sees slot 0 closed (draw 0) and reads draw 0's counts.
     - ``slot_closed`` comes with the epoch bit. ``model_slot_epoch.txt``
   * - ``token_engine_entry_epoch``: entries without the epoch bit
     - Draws 0 and 1 are drained, draw 2 closes before its group or token
       arrives, and the drain takes draw 0's offset from slot 0 for draw 2.
     - Entries carry the epoch bit. ``model_entry_epoch.txt``
   * - ``token_engine_own_reuse``: own-size record reused on ``fwd_ptr`` and
       ``ann_ptr`` alone
     - Draw 1's group is late, draw 2 closes, and its fetch overwrites draw
       0's record before the chain step of draw 1 reads it.
     - Reuse also waits for that chain step. ``model_own_size_reuse.txt``
   * - ``token_engine_late_group``: a late group always written
     - Announcements reach the die only after it forwarded draw 2. Draw 0's
       group then overwrites the entry that draw 2 holds.
     - A group of a forwarded turn is discarded, and announcements lag by at
       most 32 draws. ``model_late_group.txt``
   * - ``token_engine_chain_stall``: the chain step waits for the group of a
       turn whose token came first, and entries free behind the chain
     - The group is discarded, the chain never passes the turn, and the
       announcement input stops.
     - The chain step passes a turn with real offsets, and entries free on
       ``fwd_ptr`` and ``drain_ptr`` alone, as the plan states.
       ``model_group_after_token.txt``

The runs below restore a rule that the draw change had to avoid. Their traces
are not replayed as cases.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - fault run
     - trace
     - decision
   * - ``token_engine_fast_unknown``: fast read without checking that the
       sequencer holds the previous draw's counts
     - Draw 1's group arrives while draw 0 is still open, so draw 1's entry
       is partial. The sequencer adds the zero that its count register held
       to it, draw 0 has one dword, and the drain writes draw 1 one dword
       low.
     - The fast read waits for ``cur_known`` or ``prev_known``.
   * - ``token_engine_record_any``: record loaded at any close
     - The token of draw 0 is held and draw 1 closes first. The record
       takes draw 1's counts, and the token leaves with them.
     - The record loads only for ``token_draw``.
   * - ``token_engine_partial_twice``: the chain step reads a partial entry
       as the group and adds it to the partial sum again
     - Draw 1's entry goes partial before draw 0's counts are fetched. The
       chain step then adds the partial sum twice, and the usable early sum
       differs from the real offset.
     - ``chain_upstream_added`` keeps the group out of the chain step.

Besides these, the pipeline model's own check showed that an early sum
chained from a clamped real offset equals the limit rather than the unclamped
sum, and is still exact (``model_clamped_base.txt``).

What had to be decided
----------------------

The models follow the pipeline of :doc:`microarchitecture` and add only what
it leaves open:

* The own path and the token path do not each read the count table. A fetch
  pointer reads each closed draw's counts once, in draw order, into the
  own-size records, and the token path, the own announcement and the chain
  step read them there. The records cost 32 entries of four 28-bit sizes.
* The announcement input has a register and a group write register.
  ``msg_ann_in_ready`` is a register, so it cannot drop in the cycle in which
  a group write loses to the token path or the chain step. It is therefore
  low while the input register holds the last announcement of a group and the
  group write register is full, and while the entry of the next expected
  announcement's turn is in use.
* The token bound counts from the later of the token's arrival and the fetch
  of its draw's sizes. The fetch starts in the cycle after the close becomes
  visible, takes the count table's answer latency, and waits for the fetches
  of older draws, so a token that arrives before its draw closes cannot leave
  within four cycles of the close itself.
* The table entries and ``slot_closed`` carry the draw's epoch bit.
* A lost draw keeps its counted sizes, and capture keeps its counters and a
  pending count write across a lone core reset.

Model cases for the testbench
-----------------------------

Each file ``tests/cases/model_*.txt`` replays one of the traces above at full
size, in the case format of :doc:`verification`. The cases need these
statements beyond that format:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - line
     - meaning
   * - ``pause_draw D N``
     - the engine driver stops after N dwords of this die's draw D and goes
       on when the next reset has ended
   * - ``reset_core_after D B N``
     - once the fabric has received N dwords of draw D, buffer B,
       ``rst_core_n`` is low for its minimum length
   * - ``hold_credits N``
     - the fabric returns no credit for N core cycles from the start
   * - ``hold_turn D N``
     - the ring model holds this die's token of draw D and the announcements
       of that turn's group for N core cycles after this die's draw D closes
   * - ``hold_announcements_until_token D``
     - the adapter presents no announcement to this die until this die's
       token of draw D has arrived
   * - ``expect_announce D S0 S1 S2 S3``
     - byte sizes that this die announces for draw D

The figures in the tables of model runs come from runs of each target of
``make -C model`` on two threads, not from a single invocation.
