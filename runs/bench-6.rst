bench-6: the D23 case on the testbench
======================================

The case ``order_fault_after_next_lookup`` of review row D23 was a known miss
only because the testbench could not read its ``announce_wrong_slot 6`` line.
The testbench now has that statement, and the case has joined the ``cases``
run as its last entry. The RTL is that of release 1.2 (``7c5c030``), with the
early-sum fix of ``5182291``, and is unchanged.

Before
------

``make findings`` on ``d55f009`` refused the line, and the rest of the case
then ran without its order fault:

.. code-block:: text

   BENCH FAIL cycle 76: bench: tests/findings/order_fault_after_next_lookup.txt: cannot read line: announce_wrong_slot 6
   BENCH FAIL cycle 40440: interface: Register port (STATUS): STATUS.ann_order is clear, expected set
   BENCH FAIL (43 failures)
   findings: FAIL: known misses remain (BENCH FAIL (43 failures))

The statement
-------------

``announce_wrong_slot P`` sets the ring model's order fault to position P, so
the adapter offers that announcement with the slot of the next draw. The
``clamps`` run already used the same setting at a fixed position. The bench
sets ``STATUS.ann_order`` among the bits that must be set when it sees that
announcement taken at the port. A case file fails on a negative position, on a
position of this die (which is never offered as an announcement) and on a
position that the run never reaches.

The reference model needed no change. It learns of the fault from the bench's
port monitor, which marks ``ann_order`` as a must-set bit, and it predicts
each dword's place from prefix sums of the ring, which give the same offset
whether the block uses the token or an exact early sum. An announcement with a
wrong slot carries true sizes, so it adds no possible place. The one way a
used early sum can be wrong is an ``announce`` line, which already gives the
draw its second place, and the case's ``expect_status 03`` asks for
``early_mismatch`` and ``ann_order``.

After
-----

``signoff run signoff/sob.toml --only lock,design,bench -j 4 --out
build/signoff-bench`` passed in 40 seconds:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 38 s

The bench reports no pass line of its own for a case. In
``build/signoff-bench/bench/run.test=cases.log`` the case starts after the
last full reset and the run ends without a failure:

.. code-block:: text

   bench: cycle 152052: case tests/cases/order_fault_after_next_lookup.txt: die 1, 3 draws
   bench: cycle 155400: 76728 beats, 3517 line writes, 352 dwords checked, 485 tokens in, 1363 announcements in
   BENCH PASS

``make findings`` now gives ``findings: PASS, tests/findings/index.txt lists
no known miss``, and ``make fourstate`` passes.

The fault
---------

``tests/faults/order_fault_chain_step.patch`` takes the change of ``5182291``
out of ``rtl/sob_token_engine.sv``, so the chain step no longer completes a
partial entry once ``early_off`` is set. ``scripts/play_case.sh NAME`` plays one
case of ``tests/cases`` alone after the first full reset, as ``make findings``
does, and fails on a bench failure or on a run without a verdict. On a scratch
copy of the tree with the patch applied:

.. code-block:: text

   BENCH FAIL cycle 3444: interface: Register port (STATUS): STATUS.early_mismatch is clear, expected set
   BENCH FAIL (1 failures)
   play_case: FAIL: order_fault_after_next_lookup (BENCH FAIL (1 failures), exit 0)

On the tree itself the same command ends with ``play_case: PASS,
order_fault_after_next_lookup``. The sign-off configuration lists the patch as
the fault ``order_fault_chain_step``, with that command and the text
``STATUS.early_mismatch is clear, expected set``. ``signoff run
signoff/sob.toml --only faults -j 4 --out build/signoff-faults`` gave ``PASS
faults 1 of 1 items passed, 2 s``, with the item ``the command exited with 1
and printed 'STATUS.early_mismatch is clear, expected set'``.

The fault window of two clk_qtr cycles also holds at the case's place in the
index. On the patched copy the ``cases`` run failed with the same line at
cycle 155,400 in both simulators (``signoff run --only design,bench`` in the
copy gave ``FAIL bench 15 of 16 items passed``, with the ``cases`` run the one
failure), and passed on the tree.

The script was seen to fail on bad input. ``scripts/play_case.sh
no_such_case`` gives ``play_case: FAIL: no case tests/cases/no_such_case.txt``,
and with a tools include whose simulator command runs nothing it gives
``play_case: FAIL: the run ended without a bench verdict (exit 0)``. Copies of
the case with ``announce_wrong_slot 5`` (a turn of die 1), ``-2`` and ``42``
fail with ``announce_wrong_slot 5 is a turn of this die``, ``cannot read
line: announce_wrong_slot -2`` and ``the announcement of position 42 with the
wrong slot was never taken``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``make findings``
     - fails on ``d55f009``: ``cannot read line: announce_wrong_slot 6``
     - passes, no known miss listed
   * - D23 case on the RTL
     - not played by the bench
     - passes in the ``cases`` run
   * - D23 case without the fix of ``5182291``
     - played only on a scratch copy of the bench
     - fails alone and in the ``cases`` run (``STATUS.early_mismatch is
       clear, expected set``)
   * - ``bench`` check
     - passed in release-1.2
     - ``PASS bench 16 of 16 items passed, 38 s`` (``build/signoff-bench``)
   * - ``cases`` run length (core cycles, watchdog 200,000)
     - 151,972 (``runs/bench-5.rst``)
     - 155,400
   * - sign-off faults
     - none listed
     - 1 of 1 caught

What was not run
----------------

Coverage, mutants, the gate-level runs and the layout were not run with the
new case. The sign-off fault plays the case alone in the four-state simulator
only. The Verilator result on the patched copy comes from one run by hand,
outside the sign-off configuration, and is not repeated by it.
