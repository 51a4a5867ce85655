bench-3: draw changes, held token and first token on the changed RTL
=====================================================================

Three misses of the frozen RTL were taken up in the RTL: the output rate at
draw changes, a held token sent 29 core cycles after its close, and the first
token after a full reset sent 30 to 41 core cycles after its close. The bench
gained the checks first (a line in every clk_half slot across a draw change
behind a whole draw, the first token timed after every full reset, and the odd
burst search with fixed seeds in the random run), and each check failed on the
frozen RTL.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - aimed at
   * - the early-sum chain writes a partial entry (older turn and upstream
       sizes) as soon as the group is known, and the sequencer completes it
       with the closing draw's own sizes, which it already holds
     - destination of the next draw at a draw change
   * - capture keeps a record of the counts of the token's draw, which the
       token engine takes without a count-table read
     - held token, first token after a full reset
   * - the count table alternates the two engines' closes, and a waiting
       token read goes ahead of the next close
     - token read starved by back-to-back closes (a review finding)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - changed RTL
   * - next draw's destination after the closing draw's last beat (sequencer
       probe, workload)
     - about 21 core cycles
     - about 6 core cycles
   * - draw change behind a whole draw, missed slots (case
       ``draw_change_behind_whole_draw``, four changes, played in the cases run)
     - 5, 5, 4 and 5 of 13
     - 0, 0, 1 and 2 of 8 to 10
   * - held token after an odd close (case ``held_token_after_odd_close``)
     - 29 core cycles
     - 13 to 15 core cycles
   * - first token after a full reset (cases ``model_slot_epoch``,
       ``model_entry_epoch``, ``model_late_group``)
     - 41, 30 and 31 core cycles
     - within 28
   * - odd burst search, seeds 1000 to 1005
     - 1 of 48 bursts late (seed 1001)
     - none late
   * - token forwarded after arrival (workload)
     - 3 clk_qtr cycles
     - 2 clk_qtr cycles
   * - 64-byte draws back to back on both engines, token after arrival
       (probe case)
     - up to 8 clk_qtr cycles
     - 3 clk_qtr cycles
   * - workload output rate, ``bench_out_bits_per_cycle``
     - 255.5
     - 255.4
   * - workload input rate, ``bench_in_bits_per_cycle``
     - 256.0
     - 255.9

The bench run of the changed RTL (``signoff run --only design,bench``) passes
every run apart from the draw-change case, and the coverage run gives 99.55% of
lines and 98.70% of branches.

What is left
------------

The output rate is still short of 256 bits per core cycle, for a reason that
the shorter destination path does not reach. While a long draw of one engine
is open, the drain must take it in draw order at that engine's input rate,
half the output rate, and the next draw cannot start before it closes. Once
the drain has caught up with the open draw, it waits for the draw's data and
then for its close, and line slots go empty before the change. In the
workload window this costs about 5 lines.

In the directed case, a probe of the sequencer shows the next draw's
destination ready two core cycles after the closing draw's counts are known,
and the change itself taking four core cycles. After the change, the next
draw's first stream is eligible at once, but its other streams become eligible
one after another over the next five to seven core cycles, so one or two
slots go empty. The likely cause is the row-link lookup of each stream's
chain, which takes one chain at a time. That case stays in
``tests/findings`` and is played by ``make findings``, and both misses are
listed in ``signoff/pending``.

Not run here: the Murphi model of the changed pipeline is recorded on the
token protocol page; layout and sign-off of the changed RTL are in the next
sign-off run.
