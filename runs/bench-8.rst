bench-8: cases for the mutants of the ready repair
==================================================

The release runs of release 1.6 left two control survivors in the logic
that ``repair/ready_rtl.patch`` adds, in both designs (product numbers
first):

.. code-block:: text

   survivor 101/102 (control): sob_capture_engine.sv:851: u_capture.u_engine1.pop
     stuck at 0 in 'pop && head_control.last', in the logic of u_capture.u_engine1.unpromised
   survivor 108/109 (control): sob_capture_engine.sv:561: u_storage_alloc.alloc_row_valid[1]
     stuck at 1 in 'row_valid && beat_allowed', in the logic of u_capture.u_engine1.beat_go

Row valid in beat_go
--------------------

The allocator searches for an engine's row only every second cycle and
holds three rows, so a fourth row take in four consecutive cycles can find
no row on offer in one phase of that search. The clean design's beat waits a
cycle there, and the mutant takes the stale row. The random runs never bring
one engine's four chains to a row end together, which is why the mutant
survived. ``rows_taken_in_consecutive_cycles`` (12 banks) and
``rows_taken_in_consecutive_cycles_16`` do so in three bursts, at the end of
the index. Played alone from the sign-off's mutant builds:

.. code-block:: text

   sob16, mutant 109: BENCH FAIL cycle 424: interface: Where the data goes: epoch 1:
     line 00000000480aa004 dword 6 (draw 4 buffer 2 dword 4) is b13f39df, expected 017d0c5c
   sob, mutant 108:   BENCH FAIL cycle 392: ... line 000000004c0ff003 dword 0
     (draw 3 buffer 3 dword 2) is 2cf9ea52, expected c36cba0d (42 failures)
   clean models of both: BENCH PASS

The same single-case runs failed on the mutants and passed on the clean
models with bench seeds 1 to 3 and with 0 to 3 empty draws in front of the
case. The 12-bank case reaches no row end at 16 banks and passes on both of
the derivative's models, hence the copy.

The clean pass depends on the ready monitor's bank-queue cause, which takes
the cycle of low ready at the missing row as a bank wait while lines are
written. With credits held no line is written, and the clean design then
fails the ready rule. That input is the known miss ``ready_low_at_row_takes``
(``tests/findings``, ``sob16/findings``), which fails on the release 1.5
sources (``0035bab``) with their bench too:

.. code-block:: text

   BENCH FAIL cycle 442: interface: Capture: cap1_ready low at cycle 378 with no listed
     condition: head beat of draw 2, oldest draw in use 0, at least 244 rows free, no two
     words on one bank within 4 cycles of each other since cycle 338, no line write from
     cycle 306 to 442

Pop in the close term of unpromised
-----------------------------------

No case was found. ``doc/verification.rst`` (Coverage and mutants) gives the
argument that the bench cannot see it, the runs that support it and what a
proof would need. The sweeps of draw 1's token arrival (301 times on the
derivative, twice, and 351 on the product) ran from scratch case files that
are not committed.

Result
------

``make bench`` and ``make VARIANT=sob16 bench`` (``signoff run ... --only
lock,design,bench,coverage,mutants``) at ``2849716``:

.. list-table::
   :header-rows: 1

   * - design
     - coverage, lines and branches
     - mutants, all
     - mutants, control
     - survivors
   * - sob
     - 99.57%, 98.99%
     - 26 of 30
     - 17 of 20 (16 before)
     - 4, 6, 14, 21; 98, 101, 102
   * - sob16
     - 99.57%, 98.99%
     - 26 of 30
     - 17 of 20 (16 before)
     - 4, 6, 14, 20; 99, 102, 103

Both runs passed lock, design, bench, coverage and mutants. The release runs
of both designs were made before these cases were added, and their layouts
do not depend on the cases.
