bench-7: the OVERFLOW testbench of release 1.3
==============================================

Release 1.3 adds the ``OVERFLOW`` register by ECO. The RTL change is
``eco/overflow_rtl.patch``, and the testbench change is now
``eco/overflow_tests.patch``, which ``make eco-src`` applies after it to the
copy in ``build/eco/src``. The model and the tests were written from
:doc:`../doc/interface` and the token engine and register port sections of
:doc:`../doc/microarchitecture` before the RTL patch was read. ``tb/`` is
still the bench of release 1.2, and the base design's runs are unchanged.
:doc:`../doc/verification` (OVERFLOW tests) describes the tests.

Where the tests run
-------------------

The sign-off bench takes at most twelve runs, and ``eco/design.json`` has
twelve. A scratch copy with ``+test=overflow`` as a thirteenth failed the
design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/runs: 13 runs (at most 12)

The ``registers`` run therefore goes on to the three parts of the
``overflow`` test after a full reset, the ``cases`` run has three more cases
and reads ``OVERFLOW`` after each case, and the ``clamps``, ``random`` and
``fourstate`` runs read it too. Every read is compared with the model.

Patched RTL
-----------

``make eco-src``, then ``signoff run signoff/sob_eco.toml --only
lock,design,bench -j 4 --out build/signoff-eco-bench``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 32 s

From ``run.test=registers.log``:

.. code-block:: text

   bench: cycle 2820: after the turn of draw 0: OVERFLOW reads 00000004
   bench: cycle 3036: after the turn of draw 3: OVERFLOW reads 00000008
   bench: cycle 3692: after a write of 0001: OVERFLOW reads 00000002
   bench: cycle 3736: read taken at the edge that sets bit 2: OVERFLOW reads 00000002
   bench: cycle 3748: next read: OVERFLOW reads 00000006
   bench: cycle 3816: after a write of 1111 at the edge that sets bits 0, 1 and 3: OVERFLOW reads 0000000b
   bench: cycle 4496: after a lone core reset: OVERFLOW reads 00000001
   bench: cycle 4588: after a lone half reset: OVERFLOW reads 00000001
   bench: cycle 5652: read held through the qtr reset, taken at edge 5648: OVERFLOW reads 00000001
   bench: cycle 5672: after a lone qtr reset and the turn of draw 16: OVERFLOW reads 00000005
   bench: cycle 5744: with the token of draw 17 waiting at the port: OVERFLOW reads 00000005
   bench: cycle 5856: token of draw 17 loaded again at edge 5856
   bench: cycle 5868: after a lone qtr reset with the token of draw 17 waiting: OVERFLOW reads 00000005
   bench: cycle 6020: after a full reset: OVERFLOW reads 00000000
   BENCH PASS

The token of a closed draw loaded the output register 8 core cycles after the
edge that took it, and the read and the write met their edges as planned.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2 bench on the patched RTL
     - patched bench
   * - ``registers`` run, core cycles
     - 2,436
     - 6,032
   * - ``cases`` run, core cycles (watchdog 200,000)
     - 151,972 (before the D23 case joined the index)
     - 157,544
   * - bench check
     - ``PASS bench 16 of 16 items passed, 39 s``
     - ``PASS bench 16 of 16 items passed, 32 s``

The D23 case still sits in the ``cases`` run before the three new cases, and
the extra reads do not move it. On a scratch copy of the patched RTL with
``tests/faults/order_fault_chain_step.patch`` applied, the patched ``cases``
run fails in that case with ``STATUS.early_mismatch is clear, expected set``.

Release-1.2 RTL
---------------

The patched bench was built in Verilator with ``rtl/`` of release 1.2, which
reads 0x04 as zero. The runs whose limits never clamp pass, as they must,
since ``OVERFLOW`` stays 0 there: ``workload``, ``early``, ``late``,
``align``, ``reset_core``, ``reset_half``, ``reset_qtr``, ``reset_full`` and
``fourstate``. Every run or case that expects a set bit fails:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - run
     - verdict
     - first failing line
   * - ``overflow``
     - 44 failures
     - ``after the turn of draw 0: OVERFLOW reads 00000000, expected 4``
   * - ``registers``
     - 44 failures
     - the same lines, after the release-1.2 part passed
   * - ``clamps``
     - 1 failure
     - ``OVERFLOW reads 00000000 from the edge 7992 that took the read, expected f``
   * - ``random +seed=2``
     - 1 failure
     - ``OVERFLOW reads 00000000 from the edge 22052 that took the read, expected 8``
   * - ``cases``
     - 9 failures
     - ``OVERFLOW reads 00000000 from the edge 5548 that took the read, expected 3``
       (``clamp_here_then_fallback``), then in ``model_clamped_base``,
       ``stream_waits_beside_draining_stream`` and the three new cases
   * - ``overflow_limits_die3`` alone
     - 2 failures
     - ``OVERFLOW reads 00000000, the case gives 00000005``
   * - ``overflow_sum_bit_32`` alone
     - 2 failures
     - ``OVERFLOW reads 00000000, the case gives 0000000b``
   * - ``overflow_lost_draw`` alone
     - 2 failures
     - ``OVERFLOW reads 00000000, the case gives 00000001``

In the ``overflow`` run the turns that set nothing (draw 5 of the rules,
draw 0 of the meetings) and the read after the full reset pass on this RTL,
since their expected value is 0.

Fault copies
------------

A register that never sets shows little about the meetings, so six scratch
copies of the patched RTL were played, each with one fault in the new logic.
Each failed the ``overflow`` run:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - fault
     - ``overflow``
     - new cases
     - first failing line of ``overflow``
   * - a write of 1 wins over a set in the same cycle
     - 4 failures
     - pass
     - ``after a write of 1111 at the edge that sets bits 0, 1 and 3: OVERFLOW reads 00000000, expected b``
   * - the read mux shows the bits set at the edge that takes the read
     - 2 failures
     - pass
     - ``read taken at the edge that sets bit 2: OVERFLOW reads 00000006, expected 2``
   * - the qtr domain's reset clears ``OVERFLOW``
     - 9 failures
     - pass
     - ``read held through the qtr reset, taken at edge 3152: OVERFLOW reads 00000000, expected 1``
   * - the compare takes the low 32 bits of the sum
     - 7 failures
     - 4 failures
     - ``after the turn of draw 3: OVERFLOW reads 00000000, expected 8``
   * - ``>=`` in place of ``>``
     - 14 failures
     - 4 failures
     - ``after the turn of draw 0: OVERFLOW reads 00000006, expected 4``
       (buffer 1 ends at its limit)
   * - the set not held to ``t1_valid``
     - 28 failures
     - 4 failures
     - ``after the turn of draw 0: OVERFLOW reads 0000000f, expected 0``
       (meetings, from sums left by the part before)

Four-state run
--------------

``make eco-fourstate`` runs ``scripts/fourstate.sh`` on the ECO's sources
(``RTL_FILES`` and ``BENCH_FILES`` from ``build/eco/src``) and passed:
``fourstate: PASS, no control output unknown after reset``. The run reads
``OVERFLOW`` after the first full reset and after each lone reset. On a
scratch copy of the patched RTL whose ``OVERFLOW`` has no reset, the first
read failed the run:

.. code-block:: text

   BENCH FAIL cycle 308: interface: Register port: reg_rdata unknown
   BENCH FAIL cycle 312: interface: Register port (OVERFLOW): OVERFLOW reads 0000000x from the edge 308 that took the read, expected 0
   fourstate: FAIL (exit 0, 21 failure lines, last bench line 'BENCH FAIL (20 failures)')

Coverage and mutants
--------------------

``signoff run signoff/sob_eco.toml --only coverage,mutants -j 4 --out
build/signoff-eco-mut``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 740 s

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``runs/release-1.2.rst``)
     - release 1.3 ECO
   * - lines
     - 99.56%
     - 99.56% (1,806 of 1,814)
   * - branches
     - 98.83%
     - 98.97% (765 of 773)
   * - mutants, all modules
     - 26 of 30
     - 26 of 30 (86.7%), 1 set aside
   * - mutants, control logic
     - 19 of 20
     - 19 of 20 (95%), 1 proved equivalent

Every line and branch of the new logic is covered. The survivors are mutants
1, 6, 14, 21 and 97, the same as in the release run, and none of the 52
mutants drawn lies in the ``OVERFLOW`` logic of ``rtl/sob_reg_port.sv`` or in
the ``overflow_set`` terms of ``rtl/sob_token_engine.sv``. The fault copies
above stand in for them.

The qtr reset edge
------------------

The first version of ``eco/overflow_rtl.patch`` (at ``710535f``) set a bit
at the edge at which a lone qtr reset stopped the turn's T2 stage. In a run of
the resets part alone on that version, a read that waited through the reset
was taken in the first cycle after it, 12 core cycles before the turn loaded
the output register again, and showed the bit:

.. code-block:: text

   BENCH FAIL cycle 1624: interface: Register port (OVERFLOW): OVERFLOW reads 00000005 from the edge 1620 that took the read, expected 1

The interface then said that a turn whose output register was not loaded
before the reset sets its bit when it is computed again. Its ``overflow_set``
was ``t1_valid`` and the compare, without the ``!reset`` that the mismatch
compare beside it has. A scratch copy with ``&& !reset`` added passed. The
RTL patch now has that term, and the interface now says that an edge of the
reset sets no bit, and that a turn whose token has not left at the quiesce
edge is computed again and sets its bit again, also after a clear. The read
through the reset is now part of the resets part, and so is a token that waits
at the port (``msg_tok_out_ready`` low) through a qtr reset after its bit was
read and cleared. The model sets bits at every rise of ``msg_tok_out_valid``,
where it set them at the first rise of a turn before.

.. list-table::
   :header-rows: 1

   * - RTL patch
     - ``registers`` run of the current bench
   * - at ``710535f`` (no ``!reset``)
     - ``BENCH FAIL (2 failures)``: ``read held through the qtr reset, taken at
       edge 5648: OVERFLOW reads 00000005, expected 1``
   * - current
     - ``BENCH PASS``

What was not run
----------------

The release-1.2 and fault-copy runs were made in Verilator from scratch
builds that are not kept, not by the sign-off command. Gate-level runs of the
patched netlist, the ECO's layout, equivalence and the full sign-off of
``signoff/sob_eco.toml`` were not run. No fault copy was made in which a
turn computed again after a qtr reset fails to set its bit, so that check of
the resets part has not been seen to fail. No test sends a token whose offset
lies past this die's limit, so the count term of the rule is not exercised,
and count saturation is not reached, as in release 1.2.
