bench-4: capture ready checks and cases for the surviving mutants
=================================================================

The mutant run of the 16-word queue RTL (``signoff run signoff/sob.toml
--only lock,design,bench,coverage,mutants -j 4 --out build/signoff-mut0``)
caught 24 of 30 mutants over all modules and 18 of 20 in control logic,
against bars of 26 and 14. The bench gained checks on ``capN_ready`` and four
directed cases, and the same command (``--out build/signoff-mut``) now
catches 26 of 30 and 19 of 20. The RTL is unchanged.

Ready checks
------------

Every cycle in which ``capN_ready`` is low must now have one of the causes
that the interface lists, seen by the bench from the ports: a core reset or a
disabled block, the 32-draw slot rule for the beat at the head of the skid,
storage short of rows, a third close behind two pending ones, or bank queues
that words of two chains or a drain read may have filled. The rules are
bounds, and ``doc/verification.rst`` (Capture ready) states them with what
they leave unchecked. The bank cause cannot be seen while the drain reads, so
it accepts any low ready while lines are being written. In the workload run,
a low ready in the measured window or while the draws close with partial
words fails outright, which takes in the partial-beat check that the run
already had.

All twelve runs pass. Each run prints the cycles in which a ready was low
and the cause that covered them. No run needed the bank cause:

.. list-table::
   :header-rows: 1

   * - run
     - low cycles (engine 0, engine 1)
     - reset, disabled, slot rule, storage, third close
   * - workload
     - 224, 224
     - 0, 448, 0, 0, 0
   * - early
     - 2,737, 1,366
     - 14, 906, 3,183, 0, 0
   * - late
     - 3,093, 3,121
     - 28, 1,384, 0, 4,802, 0
   * - random
     - 11,488, 10,135
     - 84, 3,194, 18,344, 0, 1
   * - cases
     - 5,457, 5,456
     - 410, 10,502, 0, 0, 1

Each check was seen to fail once:

* The window check, on the RTL before the queue was deepened (the parent of
  the 16-word commit, in a scratch build): ``BENCH FAIL cycle 5694:
  interface: Throughput: cap1_ready low in the measured window; the bench
  sees no listed condition (head beat of draw 103, oldest draw in use 102,
  at least 214 rows free), bank words meeting yes, a line written in the last
  72 cycles yes``.
* The cause check, on a scratch copy of ``sob_capture.sv`` in which every
  lane sees bit 1 of its bank's room as 0, in the case
  ``bank_queues_at_capacity``: ``BENCH FAIL cycle 410: interface: Capture:
  cap1_ready low at cycle 346 with no listed condition: head beat of draw 1,
  oldest draw in use 0, at least 247 rows free, no two words on one bank
  within 4 cycles of each other since cycle 306, no line write from cycle 274
  to 410``. The same case passes on the RTL.
* The bound on empty line slots at a draw change, with mutant 3 of the
  mutated netlist: ``6 clk_half cycles with a credit and no line between the
  last lines of draws 6 and 7 (edges 77454 and 77498), at most 2 allowed``,
  and 4 to 8 at every later change.

Cases
-----

``announcements_held_full_rate`` (mutant 3) runs both engines at full rate
for 24 draws of 1 KB while this die's announcements are held. The
interface now states the line rate while announcements are held: the
waiting announcement makes no further count read, so the early sums keep
chaining, and at most two clk_half cycles with a credit pass without a line
at a draw change. The RTL leaves one such cycle in 22 changes. With the
mutant, the announcement path reads the count table again every second
clk_qtr cycle and takes the port ahead of the chain's read, so the early sums
stop running ahead and every change from draw 7 on waits for its token. A
probe of the same traffic, counted from the first line to the last, gave 384
lines in 400 clk_half cycles with a credit on the RTL and 384 in 502 on a
scratch copy with the mutant applied.

``bank_queues_at_capacity`` (mutant 6) holds tokens and announcements, so
nothing drains, and starts both engines on chains that share banks 0 to 3.
Banks 2 and 3 hold two queued words, their full size, in the third cycle,
and both readies stay high. A probe of the RTL shows both engines' word
queues at no more than 2 words, against the 13 at which a beat is held. The
case catches a lane that sees less room than its bank has on any lane that
it uses, but the drawn mutant 6 sits on engine 0's second lane at bank 4
alone, and passes it. The reason is given in ``doc/verification.rst``.

``closed_draw_lost_at_core_reset`` (mutant 111) holds the token of draw 14,
in slot 14, while the drain stands at it, and resets the core domain alone.
Draw 14 must be lost and draws 15 and 16 written. With the mutant, slot 14
is not marked lost, and the drain writes the next draws' data at draw 14's
addresses: ``line 0000000040000007 dword 0 (draw 14 buffer 0 dword 0) is
2d307753, expected e3a54ab8``.

``lost_draw_count_to_next_draw`` (mutant 29) loses draw 1 at a lone core
reset and then sends 2^18 dwords of it into buffer 2, which are counted and
dropped. Credits are held until eight dwords of draw 1 are left, so that the
drain leaves draw 0 just after draw 1 closes, with draw 1's count in hand,
and completes draw 2's early sum from it before the token engine's chain
does. With the mutant, draw 2's lines land 1 MiB low, on draw 1's range:
``line 00000000480aa002 dword 0 (draw 1 buffer 2 dword 0) is 7f3058c9,
expected 41b081c5``. The window is two engine beats wide. It held at all four
reset phases that the index position gives, but a change of the drain
sequencer's timing at a draw change can move it. The case adds 66,000 core
cycles to the ``cases`` run, which now takes 146,000 of its 200,000.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (``build/signoff-mut0``)
     - after (``build/signoff-mut``)
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - survivors
     - 1, 3, 6, 13, 21, 29; 97, 111
     - 1, 6, 13, 21; 97
   * - ``bench_in_bits_per_cycle`` (workload)
     - 256.0
     - 256.0
   * - ``bench_out_bits_per_cycle`` (workload)
     - 255.4
     - 255.4
   * - ``bench_token_forward_qtr_cycles``
     - 2
     - 2
   * - ``bench_storage_fill_cycles``
     - 735
     - 735
   * - line and branch coverage
     - 99.55% and 98.83%
     - 99.55% and 98.83%
   * - CPU time of the twelve bench runs
     - 5.5 s
     - 8.0 s

The workload window takes 8,192 beats and 2,043 line writes in 4,096 core
cycles, and the 61 draws that close with partial words leave no ready low.

The mutant check now meets both bars (26 of 30, at least 26, and 19 of 20 in
control logic, with two control mutants proved equivalent and replaced), so
the ``sob:mutants`` row was taken off ``signoff/pending``. The run that gave
these figures still had the row and failed only on it: ``fail pending/*:
nothing fails under the pending row sob:mutants: remove the row``.
The same command without the row (``--out build/signoff-mut2``) gives the
same figures and ``PASS  mutants      2 of 2 items passed``, with SIGNOFF
PARTIAL for the checks that ``--only`` leaves out.

What was not run
----------------

The gate-level runs of the bench (``gatesim``), layout and the rest of
sign-off were not run on this bench. The four-state reset simulation
(``scripts/fourstate.sh``) passes with it. Mutants 1 and 6 are not answered
by a test. The scratch builds and probes that located the mutants and
measured the word queues are not kept.
