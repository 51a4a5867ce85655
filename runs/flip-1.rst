flip-1: the next draw's streams at a draw change
================================================

The directed case ``draw_change_behind_whole_draw`` closes long draws while
the other engine's next draw waits whole in storage. On the RTL of
``fa7d67f`` it left 2 of 10 clk_half slots without a line at its third change
when it was played alone (``make findings``), and 1 of 9 at its third and
fourth changes when it was played at the end of the ``cases`` run.

Cause
-----

A draw-change probe (``scripts/flip_probe.sh``, with ``tb/sob_flip_probe.sv``
as a second top) prints, for each flip of the drain sequencer, when each
chain of the next draw has ``next_ok`` and when each stream is eligible in the
planner (``plan_eligible``), in core cycles after the flip. On ``fa7d67f``:

.. code-block:: text

   probe: flip at edge 456 to draw 1, engine 1: b0 column 0 link +4 eligible +2; b1 column 0 link +5 eligible +2; ...
   probe: flip at edge 718 to draw 5, engine 0: b0 column 8 link +4 eligible +5; b1 column 8 link +5 eligible +6; b2 column 8 link +6 eligible +7; b3 column 8 link +7 eligible +8

Each stream of draw 5 starts at column 8 of its row, so its first line runs
into the next row and needs the link. The links came one per core cycle after
the flip. At the first change the streams start at column 0, and their first
lines need no link. A per-cycle trace of the same run, from a longer form of
the probe that was not kept, shows why:

.. code-block:: text

   edge 716 engine 1 refresh_chain 4 asked 1 link_valid 0 wants 11111111 next_ok 00000000 column 8,8,8,8,12,12,12,4 available 16,16,16,16,0,0,0,6
   edge 717 engine 1 refresh_chain 5 asked 1 link_valid 1 wants 11111111 next_ok 00000000 column 8,8,8,8,12,12,12,4 available 16,16,16,16,0,0,0,8
   edge 718 engine 1 refresh_chain 6 asked 1 link_valid 0 wants 11111111 next_ok 00001000 column 8,8,8,8,12,12,12,4 available 16,16,16,16,2,0,0,8
   edge 722 engine 0 refresh_chain 2 asked 1 link_valid 1 wants 11111111 next_ok 10001000 column 8,8,8,8,12,12,12,12 available 16,16,16,16,10,0,0,0

Every chain wanted a link as long as either of its two links was unknown,
and the current draw's engine went first at the port. Chains 5 and 6 of the
closing draw had read all that was written (column 12, nothing available), so
their links could not be there yet, but they kept the port going round chains
4 to 7. Chains 0 to 3 of the next draw held 16 words each and asked only after
the flip, one per cycle.

Fix
---

A chain now asks for the next row's link only when words beyond its read row
are written (``read_column`` plus the words available exceeds ``N_BANKS``),
and for the later row's link only when words beyond the next row are written
(more than ``2 N_BANKS``). The allocator links a row one cycle after its chain
takes it, and a word counts as written only after it has left its engine's
word queue, so such an ask finds its link. The count of available words misses
the pick of the cycle before, so a chain can still ask once in vain right
after a pick (``link_valid`` low at edge 716 below), and then asks again. The
order at the port is unchanged. The change is in ``rtl/sob_drain_sequencer.sv``
(commit ``0084fd9``), with no change to a port or to the allocator.

On the changed RTL the port serves the next draw's chains while the closing
draw is drained:

.. code-block:: text

   edge 716 engine 1 refresh_chain 7 asked 1 link_valid 0 wants 00000000 next_ok 11110000 column 8,8,8,8,12,12,12,4 available 16,16,16,16,0,0,0,6
   probe: flip at edge 718 to draw 5, engine 0: b0 column 8 link held eligible +2; b1 column 8 link held eligible +2; b2 column 8 link held eligible +2; b3 column 8 link held eligible +2

At the four changes of the case every stream of the next draw holds its link
at the flip and is eligible two core cycles after it, which is the planner's
own latency.

Results
-------

Slots without a line, out of the clk_half slots with a credit between the
closing draw's last line and the waiting draw's last line:

.. list-table::
   :header-rows: 1

   * - change (closing draw, waiting draw)
     - ``fa7d67f``, alone
     - ``fa7d67f``, in the cases run
     - ``0084fd9``, alone
     - ``0084fd9``, in the cases run
   * - 0, 1
     - 0 of 8
     - 0 of 8
     - 0 of 8
     - 0 of 8
   * - 2, 3
     - 0 of 8
     - 0 of 8
     - 0 of 8
     - 0 of 8
   * - 4, 5
     - 2 of 10
     - 1 of 9
     - 0 of 8
     - 0 of 8
   * - 6, 7
     - 0 of 8
     - 1 of 9
     - 0 of 8
     - 0 of 8

"Alone" is ``make findings`` or the probe, and "in the cases run" is the
``cases`` run with the case at the end of ``tests/cases/index.txt``, both in
the four-state simulator. The ``cases`` run of the sign-off command
(Verilator) gives 0 of 8 at all four changes on ``0084fd9``.

The figures below come from the sign-off runs of the next section, the
``fa7d67f`` column from the run with its sequencer and case index.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fa7d67f``
     - ``0084fd9``
   * - workload output rate, ``bench_out_bits_per_cycle``
     - 255.4
     - 255.4
   * - workload input rate, ``bench_in_bits_per_cycle``
     - 255.9
     - 255.9
   * - token forwarded after arrival, ``bench_token_forward_qtr_cycles``
     - 2
     - 2
   * - lines and branches covered
     - 99.55% and 98.83%
     - 99.55% and 98.83%
   * - cells, flat synthesis at 12 banks (``make synth``)
     - 121,160
     - 120,626
   * - synthesis's estimate of the layout at 943 ps
     - met with 4 ps to spare
     - met with 1 ps to spare

Both syntheses were made here with the same script, the first with the
sequencer of ``fa7d67f``. The change adds a 7-bit sum and two compares per
chain. The lower count of the second comes from other choices of synthesis
(386 buffers against 471, 5.8% SLVT cells against 7.3%), and its latest path
lies in capture, not in the sequencer. OpenSTA on the two netlists, with the
functional constraints and ideal clocks at SS, gives these slacks:

.. list-table::
   :header-rows: 1

   * - path
     - ``fa7d67f``
     - ``0084fd9``
   * - to ``refresh_chain`` and ``asked`` (the ask order)
     - +132.1 ps
     - +126.1 ps, through the new sum
   * - from ``link_row`` through the link table to ``next_row`` and
       ``later_row``
     - +207.4 ps
     - +162.1 ps

The path through the link table has the same 15 stages in both netlists and
does not pass the changed logic, which feeds only ``refresh_chain`` and
``asked``. Its slack moves with the cells that synthesis chose.

Runs
----

* ``make findings``: fails on ``fa7d67f`` (``BENCH FAIL``, 2 of 10 slots at
  the third change) and passes on ``0084fd9``. With the case moved to
  ``tests/cases``, ``tests/findings/index.txt`` lists no case, and the script
  now passes at once with ``findings: PASS, tests/findings/index.txt lists no
  known miss``, because the bench refuses an empty case list. The script was
  seen to fail on a bad input: with the case listed in a scratch folder
  (``FINDINGS_DIR``) on the sequencer of ``fa7d67f`` it ended with
  ``findings: FAIL: known misses remain``, and with no index at all with
  ``findings: FAIL: no build/findings-check/index.txt``.
* ``signoff run signoff/sob.toml --only lock,design,bench,coverage --out
  build/signoff-bench -j 4``: lock, design, bench (16 of 16) and coverage
  pass, with ``FIGURE in_bits_per_cycle 255.9`` and ``FIGURE
  out_bits_per_cycle 255.4`` in the workload run.
* ``make fourstate``: ``fourstate: PASS, no control output unknown after
  reset``.
* ``make synth``: 120,626 cells, 27,799 registers, SLVT 5.8%.
* ``signoff run signoff/sob.toml --only lock,design,bench,coverage,mutants
  --out build/signoff-mut -j 4``: mutants open at 24 of 30 caught over all
  modules (80%, at least 85%) and 18 of 20 in control logic. The survivors
  are 1, 3, 6, 13, 21 and 29 over all modules and 97 and 111 in control
  logic, as listed in ``signoff/pending``. The same run with the sequencer
  and case index of ``fa7d67f`` draws the same 52 mutants and gives the same
  verdict for each (``--out build/signoff-mut-parent``, with
  ``rtl/sob_drain_sequencer.sv`` and ``tests/cases/index.txt`` of
  ``fa7d67f`` in the working tree for that run only), so the change neither
  adds nor answers a survivor.
  Mutant 111 (``'5'(s) < drain_ptr[4:0]`` stuck at 1 in the lost-draw window
  of capture) is not yet described in the verification plan.

Not run: layout, the sign-off checks after synthesis (gatesim, equivalence,
timing and the rest), ``make synth-units`` and ``make ci``. The Murphi models
do not cover the link port and were not rerun. The probe is a diagnostic and
checks nothing.
