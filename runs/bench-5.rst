bench-5: a full capture word queue, and an order fault after the next lookup
============================================================================

Two directed cases answer review rows D18 and D23 on the RTL of ``817cfd2``,
which is unchanged. The first fills a capture engine's word queue and joins
the ``cases`` run. The second shows a fault and is listed as a known miss in
``tests/findings``. Probes bound into scratch builds (not kept) gave the
cycle-level figures below. Edges are the testbench's core edge count.

Full word queue (D18)
---------------------

``word_queue_full_at_shared_banks`` first moves the four chains of each
engine to banks 8 and 9. Each later draw of four one-beat streams then writes
one bank pair in four cycles in a row, on both engines at once and two banks
further on with every draw. Engine 0 goes first at a bank, and the drain reads
the same banks close behind, so engine 1's head word waits at a full bank
queue. A probe of ``fifo_count`` and ``beat_room`` in each engine, played at
the case's place in the index:

.. code-block:: text

   probe: edge 150079 engine 1 queue peak 7 words
   probe: edge 150080 engine 1 queue peak 9 words
   probe: edge 150080 engine 1 beat of 2 words refused at a queue of 9 words, skid 1, ready 1
   probe: edge 150082 engine 1 ready low, queue 7, skid 2, beat room 1, row ok 1
   probe: edge 150083 engine 1 beat of 2 words refused at a queue of 9 words, skid 1, ready 1
   probe: edge 150085 engine 1 ready low, queue 7, skid 2, beat room 1, row ok 1
   probe: queue peaks 3 and 9 words, cycles above 7 words 0 and 2, beats refused at the queue 0 and 2

Before this case no case of the run took either queue past 3 words. Both low
cycles come from the full queue. The bench judges the first under the bound of
a third close, since the head beat is a ``last`` beat and closes come every
four cycles, and the second under full bank queues. The queue assertion holds
throughout. The case adds about 870 core cycles to the ``cases`` run.

A scratch copy of ``sob_capture_engine.sv`` whose room rule takes a beat while
the queue plus its words is 11 or less fails the case:
``%Error: sob_capture_engine.sv:820: Assertion failed in
sob_tb.dut.u_capture.u_engine1``, with data lost further on. The twelve runs
without the case pass on that copy, which is the gap that D18 named. A copy
that allows 10 words passes the case too, because engine 1's lanes take words
in the same cycle and the queue never holds more than 9.

Order fault after the next lookup (D23)
---------------------------------------

``order_fault_after_next_lookup`` (die 1) has die 0 announce 4,096 bytes more
for draw 1 than it adds to the token, so draw 1's early sum lies 4,096 bytes
past the real offset in every buffer. Draw 1 is written whole while draw 0 is
open, the announcement of position 6 comes with the slot of draw 2, one fabric
credit keeps the drain on draw 0, and the tokens are held. The bench has no
statement for a wrong-slot announcement. The case was played on a scratch copy
of ``sob_tb.sv`` with one statement added, ``announce_wrong_slot P``, which
sets the ring model's order fault for position P:

.. code-block:: text

   probe: edge 323 chain partial, turn draw 1, P = 4288 4288 4288 4224
   probe: edge 364 last beat of engine 0 taken (slot 0)
   probe: edge 367 ann taken, position 6 die 2 slot 2 size0 64
   probe: edge 368 own stage completes the partial sum of draw 1: ok 1111, offset0 4544
   probe: edge 370 next draw 1 buffer 0 destination loaded, byte address 00000010000011c0
   probe: edge 371 ann order fault at position 6 (die 2 slot 2): ann_order and early_off set at this edge
   probe: edge 788 flip to draw 1: kept nxt_dest 1111, this cycle's lookup ok 0000 (dest_nxt 1), dest_ok 0000 dest_partial 0000, early_off 1
   probe: edge 1263 line write at byte address 10000011c0, enables ffff
   probe: edge 2863 token taken, slot 1, in = 448 448 448 384
   probe: edge 2867 token offsets written for draw 1, entry state 4, early kept 0000
   probe: edge 2871 T2 of draw 1, early used 0000, differs 0000

The sequencer completes the partial entry at edge 368 (``own_sum`` in
``rtl/sob_drain_sequencer.sv``) and loads ``nxt_dest`` at 370. The order
fault sets ``early_off`` at 371, which blocks the token engine's chain step
(``chain_free`` in ``rtl/sob_token_engine.sv``), so draw 1's entry stays
partial. At the flip a fresh lookup finds nothing, but the kept ``nxt_dest``
passes to ``cur_dest``, and all four lines of draw 1 are written at offset
4,544 (448 + 4,096) before the token. The token then finds a partial entry,
so ``arrival_early`` and ``held_early`` are 0, the compare at T2 checks
nothing, and ``STATUS.early_mismatch`` stays clear. With true announcements
(the same case without the ``announce`` line) the kept destination is exact:
the lines go to 448, the token's offset, before the token.

The outcome depends on a few core cycles. Moving the fault by one clk_qtr
cycle at a time (``hold_turn 2 N``):

.. list-table::
   :header-rows: 1

   * - ``early_off`` set at edge
     - draw 1's lines, current RTL
     - ``early_mismatch``, current RTL
     - with the proposed fix
   * - 359, 363 (before the lookup)
     - 448, after the token
     - clear
     - 4,544, flagged
   * - 367, 371 (between lookup and chain step)
     - 4,544
     - clear
     - 4,544, flagged
   * - 375, 379 (after the chain step)
     - 4,544
     - set
     - 4,544, flagged

The middle rows are the fault: data at an offset that the token proves wrong,
with no bit that says so. The interface would be met by not using an early
sum once ``ann_order`` is set, or by flagging a used one that differs. The proposed
fix lets the token engine complete a partial entry whose group came in before
an order fault (a new ``mismatch_off`` flag keeps a mismatch blocking), so the
compare sees every sum that the sequencer can have used. On a scratch copy
with it the case passes at every row, and the twelve runs pass
(``signoff run signoff/sob.toml --only design,bench``: ``PASS bench 16 of 16
items passed``). The fix was later applied as ``5182291`` (``runs/freeze.rst``).
Played on a copy of the testbench with the ``announce_wrong_slot`` statement,
the case then gave ``BENCH FAIL ... STATUS.early_mismatch is clear, expected
set`` on the RTL of ``2b13d49`` and ``BENCH PASS`` on ``5182291``. The same copy with the own-size
term taken out of ``own_sum`` fails the case: ``line 0000000040000043 dword 0
written at edge 1264 was never expected``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``signoff run signoff/sob.toml --only lock,design,bench --out build/signoff-cases``
     - ``PASS bench 16 of 16 items passed, 30 s``
     - ``PASS bench 16 of 16 items passed, 35 s``
   * - ``cases`` run length (core cycles, watchdog 200,000)
     - 149,748
     - 150,696
   * - ``cases`` run, low ready cycles (third close, bank queues)
     - 1, 0
     - 2, 1
   * - deepest word queue in the ``cases`` run (engine 0, engine 1)
     - 3, 3
     - 3, 9
   * - ``make findings``
     - passes, no case listed
     - fails: ``cannot read line: announce_wrong_slot 6``

What was not run
----------------

Coverage, mutants, the gate-level runs and the four-state script were not run
on these cases. The D23 case runs only on a bench with the new statement, and
until that statement is added ``make findings`` fails on the bench's refusal
of the line before it reaches the fault. The fault window is two clk_qtr
cycles wide and holds with the case played first. Announcements whose sizes
are wrong together with an order fault are not tried in any other timing.

Mutant 100
----------

The sign-off mutant run left a control mutant alive: ``|(t2_early &
t2_differs)`` stuck at 0 in the ``mismatch_off`` flop of
``rtl/sob_token_engine.sv`` (reported at line 725, line 724 in this version),
so ``mismatch_off`` is never set. After a real token has found a wrong early
sum, the chain can then still complete a partial entry. The entry becomes
``ENTRY_EARLY`` with its ok bits, and the drain writes the draw at that sum
after early sums have stopped. No case had a partial entry in the chain when
a token set ``STATUS.early_mismatch``.

``early_sum_partial_after_mismatch`` (die 1, last in the index) has die 0
announce 4,096 bytes more in buffer 0 for draw 0 than it adds to the token, so
the early sums of draws 0 to 2 lie 4,096 bytes high in buffer 0. Draws 0 and 1
have no buffer 0 dwords, which keeps their wrong sums from writing anything.
Tokens are held for 400 core cycles and draw 1 starts 800 core cycles after
draw 0, so draw 2's entry is partial when draw 0's token sets the mismatch,
and draw 1 closes about 430 core cycles after that. The case expects 16 dwords
of draw 2 in buffer 0 and ``STATUS.early_mismatch``. A probe bound into a
scratch build (not kept) gave, with the case at its place in the index:

.. code-block:: text

   probe: edge 151027 chain partial draw 2 sum0 4280
   probe: edge 151395 T2 draw 0 early 1111 differs 0001; chain draw 2 upstream_added 1 own_ready 0
   probe: edge 151827 own sizes of draw 1 added
   probe: edge 151883 token taken, tok_ptr 2 in0 184

On the RTL the entry stays partial, draw 2 waits for its token and buffer 0
goes to 184. On a scratch copy of ``rtl/`` with the term replaced by ``1'b0``
the chain completes the entry at 4,280 as soon as draw 1's sizes arrive, and
draw 2's buffer 0 is written there before its token:

.. code-block:: text

   probe: edge 151827 chain step draw 2 ok 1111 sum0 4280 upstream_added 1 early_off 1 mismatch_off 0
   BENCH FAIL cycle 191070: bench: tests/cases/early_sum_partial_after_mismatch.txt: draw 2 buffer 0 wrote 0 dwords, the case gives 16
   BENCH FAIL cycle 191080: interface: Where the data goes: epoch 28: line 0000000040000042 dword 14 written at edge 151850 was never expected (data 78f50bdf, outside every stream)

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - mutant copy
   * - the case alone, in the simulator
     - ``BENCH PASS``
     - ``BENCH FAIL (26 failures)``
   * - ``+test=cases`` with the new index, in the simulator
     - ``BENCH PASS`` at cycle 151,972 (watchdog 200,000)
     - ``BENCH FAIL (26 failures)``, every failure in the new case
   * - ``signoff run signoff/sob.toml --only lock,design,bench --out build/signoff-cases -j 4``
     - ``PASS bench 16 of 16 items passed, 25 s``
     - not run

The case adds about 1,280 core cycles to the ``cases`` run. The sign-off
mutant stage was not run with the new case, so mutant 100 is not yet recorded
as caught there, and coverage and the gate-level runs were not repeated.
