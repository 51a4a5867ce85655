sob16-mutant-1: a case for engine 1's waiting-entry pad flag
=============================================================

The derivative's sign-off run caught 25 of 30 mutants (83.3%, at least 85%
needed). This run answers survivor 0 of that report:

.. code-block:: text

   sob_capture_engine.sv:473: u_capture.u_engine1.bw[6] inverted

``bw`` is the waiting entry behind the packer's bundle stage, and bit 6 is
``bw.pad``. The flag is read only while a beat waits there, which happens when
the beat in the bundle stage cannot go. It feeds ``flush_busy``, which keeps a
closing draw from becoming closed, and it moves into the bundle stage with the
beat (``b2 <= bw``). An inverted flag that reads 1 marks the draw of the
chain's last held dword as still flushing, for as long as the beat waits.

Case
----

``pad_flag_behind_held_beat_16`` (die 0) builds that wait after a close.
Engine 1's draw 1 takes 237 rows, which leaves 11 free, below engine 1's
threshold of 12. Its streams end at row ends, and its 3-dword beats leave a
held dword on every chain, so every chain's held draw is 1. Draw 2 follows at
once. Its first beat needs a row and waits, and its second beat, which carries
no padded word, waits in the entry behind it. Tokens, announcements and
credits are held, so no row is freed until the credits return 200 cycles
after the tokens. Draw 1 closed about a thousand cycles before its token
arrives, so the token must go out within four clk_qtr cycles. The mechanism
above was read from the RTL. No probe of the draw state was run.

Commands
--------

The case exists only in ``sob16/cases.patch``, so it was played from scratch
folders under ``build/``. Each holds a copy of ``scripts/play_case.sh``, links
to ``macros`` and ``tools``, a copy of ``sob16/design.json``, and
``build/sob16/src`` linked to the clean sources or to the mutant copy. The
mutant copy (``build/mutant0``) differs from ``build/sob16/src`` in one line
of ``sob_capture_engine.sv``, which inverts bit 6 where engine 1 loads ``bw``:

.. code-block:: text

   bw <= (ENGINE == 1) ? (packed_words ^ words_t'(7'h40)) : packed_words;

.. code-block:: sh

   make VARIANT=sob16 sob16-src
   scripts/play_case.sh pad_flag_behind_held_beat_16 design.json

The whole ``cases`` run (``+test=cases +case_dir=build/sob16/src/tests/cases``)
was then played on both copies with the simulator's command of
``tools/tools.mk``, with the case at the end of the index.

Results
-------

.. code-block:: text

   clean, case alone:
   play_case: PASS, pad_flag_behind_held_beat_16

   mutant, case alone:
   BENCH FAIL cycle 4032: interface: Tokens and announcements (Timing): token of draw 1 taken at edge 3876, valid at edge 4032: 39 clk_qtr cycles
   play_case: FAIL: pad_flag_behind_held_beat_16 (BENCH FAIL (1 failures), exit 0)

   mutant, whole cases run:
   BENCH FAIL cycle 166412: interface: Tokens and announcements (Timing): token of draw 1 taken at edge 166256, valid at edge 166412: 39 clk_qtr cycles
   BENCH FAIL (1 failures)

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - clean sources
     - mutant 0
   * - case alone
     - BENCH PASS
     - BENCH FAIL, token 39 clk_qtr cycles late
   * - whole ``cases`` run
     - BENCH PASS
     - BENCH FAIL, this case only

``make VARIANT=sob16 sob16-bench`` then ran the derivative's lock, design
and bench checks on the patched sources, with the case in the Verilator build
of the ``cases`` run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 46 s
   figures: bench_in_bits_per_cycle=256 bench_out_bits_per_cycle=255.4 bench_token_forward_qtr_cycles=2 bench_ideal_out_bits_per_cycle=255.5 bench_storage_fill_cycles=982

On the clean sources the case reports 1,363 low-ready cycles on engine 1, of
which 1,127 have storage full as their cause, and 7,999 dwords checked. It
adds about 5,000 core cycles to the ``cases`` run.

Not done
--------

The mutation check was not run again, so the expected score of 26 of 30
(86.7%) is not measured. Survivors 6, 14, 20 and 30 have no case, for the
reasons given in ``doc/verification.rst`` (Derivative sob16).

Later result
------------

The mutation check of ``runs/sob16-signoff-3.rst`` ran with this case and still
counted survivor 0 as surviving, 25 of 30. The sign-off mutant is not the
hand mutant above. It inverts the flop's output for every reader, the flop's
own hold path included, so the stored flag toggles in each cycle that the
entry waits, and the bundle stage takes the true or the inverted flag by the
parity of the wait. The case passes on that model.
