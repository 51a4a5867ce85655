bench-9: the release 1.7 repairs in the testbench
=================================================

The RTL repairs of ``repair/rows_rtl.patch`` were played with the bench of
``repair/rows_tests.patch`` on the patched copies of both designs, and the
cases and the late-token check with the release 1.6 RTL (the copy without
``repair/rows_rtl.patch``). The single runs used the simulator on the
patched copy, with ``N_BANKS`` set in a copy of ``sob.sv`` for 16 and 20
banks where the derivative's copy was not used.

Token delay hidden by storage
-----------------------------

The late-token run fills storage from both engines at full rate with every
token and announcement held, and prints the core cycles from the first beat
to the first low ``capN_ready``:

.. list-table::
   :header-rows: 1

   * - banks
     - release 1.5
     - release 1.6
     - release 1.7
     - usable rows (60 a bank)
   * - 12
     - 735
     - 690
     - 738
     - 720
   * - 16
     - 982
     - 921
     - 988
     - 960
   * - 20
     - n/a
     - 1,144
     - 1,224
     - 1,200

The release 1.6 allocator set ``rows_room`` only while the free count
exceeded the promised rows by 21, with the promised rows counted one for
every beat and held dword on its way. A probe at the change of
``rows_room`` read the free count and the rows owed as the run fills:
``room 0 free_count 8 taken 00 owed 1 0`` with the repair, where ready
falls. A first form of the repair that counted the head beat as one more
row and kept a margin of one row for each engine gave 733 at 12 banks, two
short of release 1.5. Counting the head beat's words at its chain's row end
gave 738.

The run now fails under either figure. It was seen to fail on bad inputs:

.. code-block:: text

   release 1.6 RTL, 12 banks: BENCH FAIL cycle 1002: specification: Sizes: storage full after
     690 core cycles, under the 720 that the usable rows hide
   release 1.6 RTL, 16 banks: BENCH FAIL cycle 1233: specification: Sizes: storage full after
     921 core cycles, under the 960 that the usable rows hide
   first form of the repair: BENCH FAIL cycle 1045: specification: Sizes: storage full after
     733 core cycles, under the 735 of release 1.5 on this input

Cases of the faults
-------------------

Each was played alone on the release 1.6 RTL and on the repair:

.. code-block:: text

   ready_low_at_row_takes, 1.6: BENCH FAIL cycle 442: interface: Capture: cap1_ready low at
     cycle 378 with no listed condition: head beat of draw 2, oldest draw in use 0, at least
     244 rows free, no two words on one bank within 4 cycles of each other since cycle 338
   ready_low_at_row_takes_engine_0, 1.6: ... cap0_ready low at cycle 378 ...
   ready_low_at_row_takes_engine_0_16, 1.6 at 16 banks: ... cap0_ready low at cycle 386 ...
   token_late_after_skipped_record, 1.6: BENCH FAIL cycle 380: interface: Tokens and
     announcements (Timing): token of draw 1 taken at edge 364, its last beat at edge 356,
     edge L 356, still not valid at edge 380 (bound: the fourth clk_qtr edge after the edge
     that took it)
   token_late_after_skipped_record_16, 1.6 at 16 banks, product bench: the same line
   every case, release 1.7: BENCH PASS

In ``token_late_after_skipped_record`` draw 1's count write completes at edge
358 while the record holds draw 0's counts, draw 2's close takes the record at
364, and token 1's count read, requested at 368, is answered at 373 behind
draw 3's count write. The window of the input is one cycle wide: four more or
fewer dwords on draw 1 pass, and of draw 3's gaps from 8 to 12 only 9 and 10
fail. The case failed the same way after 0 to 4 short cases in front of it
and with bench seeds 1 to 5. The form in which the token arrives 7 core
cycles after edge ``L`` was not reached.

Mutants
-------

The first mutant runs after the repair caught 25 of 30 in both designs, one
short of 85%. Two survivors were caught before: the pad flag of engine 1's
waiting entry (``bw[7]``, product 1, derivative 0) and engine 1's row valid in
``beat_go`` (108, 109). Their cases reached those states only with the
release 1.6 thresholds or with the allocator's search every second cycle.

The new cases were built against copies of the RTL with the mutation made by
hand, and then against the sign-off's own mutant models (the compiled bench
of ``build/signoff-bench/mutants``, with ``+signoff_mutant=N``). The first
form of ``waiting_entry_at_reserve`` (draw 30 of 1,436 dwords, draw 31 of
eight one-dword beats a buffer, gap 621) failed on a copy with the flag
inverted for good, and passed on the sign-off's model, where the flag is
inverted at the register's output and so toggles while the entry holds. Its
wait ended at a row freed by the drain, so its length was even at every
token and announcement time tried. With draw 31 of one word a chain, which
needs no row, the wait ends at draw 31's close and follows engine 0's gap:

.. list-table::
   :header-rows: 1

   * - draw 30, dwords a stream
     - gaps 861 to 899, odd
     - gaps 860 to 900, even
   * - 1,438 and 1,440
     - pass
     - pass
   * - 1,442 to 1,448
     - fail, every gap
     - fail at 862, 874, 886 and 898 (1,442 and 1,444)

All of these pass on the clean model. The committed case has 1,444 and 871.
The whole ``cases`` run on the sign-off's product models:

.. code-block:: text

   clean:      BENCH PASS
   mutant 1:   BENCH FAIL cycle 235412: interface: Tokens and announcements (Timing): token of
     draw 33 taken at edge 235396, its last beat at edge 234510, edge L 234515, still not
     valid at edge 235412
   mutant 108: BENCH FAIL cycle 258124: interface: Where the data goes: epoch 51: line
     000000004c0ff003 dword 0 (draw 1 buffer 3 dword 24) is 8fefe4cc, expected 77c9fc2f

``make bench`` and ``make VARIANT=sob16 bench`` (``signoff run ... --only
lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - design, commit
     - coverage, lines and branches
     - mutants, all
     - mutants, control
     - survivors
   * - sob16, 39f440e
     - 99.47%, 98.88%
     - 26 of 30
     - 17 of 20
     - 4, 6, 14, 20; control 99, 102, 103
   * - sob, 39f440e
     - pass
     - 25 of 30, fails
     - 17 of 20
     - 1, 4, 6, 14, 21; control 98, 101, 102
   * - sob, 902cb45
     - 99.47%, 98.88%
     - 26 of 30
     - 17 of 20
     - 4, 6, 14, 21; control 98, 101, 102

The survivors other than the two above are those of release 1.6, which
``doc/verification.rst`` (Coverage and mutants) describes.

Random seeds and what was not checked
-------------------------------------

Random runs with seeds 1 to 400 were played on the repair at 12 banks
(product bench) and at 16 (the derivative's copy). The only failures are the
bench's ``CREDIT`` read at rest (verification plan, Known misses): seeds 90,
115, 130, 165, 252 and 345 at 12 banks, the set of release 1.6, and 66, 78,
115, 130, 165 and 215 at 16, where release 1.6 also failed 345. No token is
late and no ready falls without a listed condition in any of them. The
release 1.6 cases whose thresholds moved (``waiting_entry_after_slot_rule``,
``waiting_entry_behind_slot_rule_16``, ``rows_taken_in_consecutive_cycles``
and its copy) still pass but no longer reach the states that they were
built for. They stay in the index.
