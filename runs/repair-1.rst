repair-1: the four RTL repairs, their tests and the first layouts
=================================================================

The repairs of release 1.5 (``repair/rtl.patch``) and their cases and checks
(``repair/tests.patch``, ``sob16/cases.patch``), at the content of
``63dd593``. Simulations ran with the project's simulator on patched copies
made as ``make src`` makes them; the layouts ran from a checkout of the same
content with its own build folder.

Tests
-----

* Every run of ``design.json`` (the release bench's twelve) passes on the
  product's copy and on the derivative's, with the figures of release 1.3:
  256.0 in, 255.4 out, 255.5 for the ideal drain, token forwarding 2 clk_qtr
  cycles, storage fill 735 core cycles at 12 banks and 982 at 16. The cases
  run at 16 banks first hit the bench's 200,000-cycle watchdog with the longer
  index; the watchdog of the cases run is now 400,000.
* Each new case was played alone on the release 1.3 sources with the new
  bench: ``close_done_in_core_reset_first_cycle`` fails (the token of draw 5
  is never sent), ``token_behind_chain_count_read`` fails (15 late tokens),
  ``partial_sum_after_order_error_waits`` fails (draw 10 written at edge
  1168, before its token), ``order_fault_core_reset_held`` fails (the traffic
  never ends), ``token_late_pad_without_row`` fails (the token of draw 1 late),
  and ``order_fault_after_drained_draw`` passes, as it guards a part of the
  repair that the release sources did not need. With the repairs every case
  passes. The tail and skid cases failed on the release sources at 12, 16 and
  20 banks, 40 and 39 clk_qtr cycles late, and pass with the repairs.
* With one of the first three repairs applied at a time, the cases of the
  other two fail and its own passes; with all three the cases run passes.
* The fault ``order_fault_chain_step`` still applies under the repairs, and
  ``order_fault_after_next_lookup`` then fails with ``STATUS.early_mismatch
  is clear, expected set``, alone and in the whole index. The fault
  ``overflow_set_at_limit`` still applies under the repairs.
* Random runs, seeds 1 to 400 of ``+test=random``, before and after: at 12
  banks 15 seeds fail before and the same 15 after, with seeds 101 and 345 no
  longer sending late tokens; at 16 and 20 banks the same 10 seeds fail with
  the same messages (``doc/verification.rst``, Known misses). A stress set of
  80 runs with short ring loops sent 13 late tokens in 5 seeds before the
  count-port repair and none after (worst 4 clk_qtr cycles).
* A sweep of 168 single lone core resets, the held last beat from A - 40 to
  A + 1, failed only where a last beat was taken at A, A - 1 or A - 2, and
  passed in full with the repair.
* Probes inside the token engine, outside the bench, showed both halves of
  the order-fault repair: on the release sources a draw took a destination
  at edge 1395, after early sums went off at 896 and before its token at
  4579; after the first
  half of the repair a draw that waited was written at its early sum, 0x1000
  bytes past its token's offset; with the whole repair, at the token's offset.

Known misses found on the way: ``reserve_used_by_closes`` (``tests/findings``),
and ``+test=reset_core`` seeds 3 and 4 and ``+test=reset_half`` seeds 3 to 5,
which fail on the release 1.3 sources too (``doc/verification.rst``).

Synthesis
---------

``make synth``: 125,189 cells for the product (124,604 for the release 1.3
copy), 27,998 registers, 10.5% SLVT, and the estimate of the layout met the
clock by 2 ps; 131,311 cells for the derivative, 29,276 registers, 8.4% SLVT.

Layouts
-------

The flow of ``make gds`` and ``make gds VARIANT=sob16``, unchanged settings:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - product
     - derivative
   * - global route overflow, tracks
     - 1,592 (234 for release 1.2's base in product-rerun-1)
     - 366
   * - detailed route violations
     - 0
     - 0
   * - timing ECO stage, worst setup func SS, flow extraction
     - +23.2 ps
     - +18.8 ps
   * - timing ECO stage, worst hold, all scenes
     - +10.1 ps
     - +10.0 ps
   * - cells in the routed DEF
     - 141,469
     - not counted
   * - routed DEF sha256
     - ``ea65c6be...``
     - ``7239b0f9...``

The product's global route has more overflow than release 1.2's, most of it
between x = 140 and 220 um and y = 40 and 140 um, in the bank field's east
half, with M6 at 42.7% against 36.7%. Detailed routing left no violation.

What it decided
---------------

The repairs pass every test that the bench and the new cases give at 12 and
16 banks, and both designs route clean with timing met in the flow's own
extraction, so the release run of the product went ahead (``release-1.5``).
