release-1.6-sob16: the derivative with capture's ready repaired, not finished
=============================================================================

Command: ``make VARIANT=sob16 gds`` in a fresh clone of ``970a262``, with the
build folder linked to an empty folder, an empty home folder and a bare
environment, from 07:13, then ``make signoff-sob16`` in the same clone. The
routed DEF has sha256 ``117d1272...``.

Layout
------

The flow's timing ECO met every scene: worst setup +18.2 ps at func SS, worst
hold +10.1 ps at func FF and +10.2 ps at shift FF, 15 cells added and 62
resized or moved. Global route overflow was 1,712 tracks, and detailed
routing left 0 violations. No input port meets logic directly.

Sign-off runs
-------------

* Started at 07:23 with two jobs beside the product's release run; stopped at
  07:54 by a watch on free memory (under 2.5 GB), after lock, design, grid,
  lvs, equiv and power had passed, so that the product's run went on.
* Started at 08:03 with one job; stopped the same way at 08:24.
* Started at 09:00, alone apart from CI and the checks below. By 10:20 lock,
  size, design, grid, crossings, lvs, equiv, placement, structure, corners,
  bench, macros, power and ir had passed and nothing had failed. The run had
  not ended when this record was written.

The project's own checks
------------------------

The checks that need only the layout ran beside that sign-off run, as make
calls in the same clone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - four-state reset
     - pass
   * - scan shift
     - pass, 8 chains of 29,278 flops (chains 0 to 4 at 2,865, chain 5 at
       2,864, chain 6 at 5,922, chain 7 at 6,167)
   * - clock report
     - **fails** at SS: clk_core to clk_half skew 112.1 ps and clk_half to
       clk_core 113.9 ps against 80; at FF 75.1 and 77.7 ps pass. Insertion
       at SS is 334.4 ps for clk_core (SRAMs 309.2 ps), 411.6 ps for clk_half
       and 322.0 ps for clk_qtr, and every skew within a clock passes
   * - layout target check, divider alignment, pin order
     - pass
   * - cross-ratio slack table, clock gates
     - pass: no failing end, least hold clk_core to clk_qtr +14.3 ps at FF;
       clock gates' least setup +173.8 ps and least hold +112.1 ps
   * - hand-off views
     - not run, since they need the sign-off run's timing

Cause of the skew miss
----------------------

The tree builder reported that it built a tree to end up to 46 ps later than
it could, because paths into a later tree would miss hold. It made the
clk_half tree 10 levels deep (path depth 10, 263 buffers), against 5 to 6 in
the product's tree of the same clock, and the routed clk_half tree arrives
77 ps after clk_core at SS. The product's tree builder took the other
choice on its own layout. The next layout must bound the tree builder's
skew (its maximum skew option, which the machine's notes name for this) for
the derivative and be signed off again.
