Runs
====

One row per run that decided something. Slacks are clk_core setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the 3% setup uncertainty, from
the stage's own report; hold is the worst hold slack at the fast corner where
the stage reports it. Overflow is the trial or real global route's overflowed
tracks. Area is the standard-cell area without macros. Each run has a record
below the table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 12 10 10 8 12 10

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - synthesis, 16 banks
     - -242.1
     - -124,505
     - not timed
     - n/a
     - n/a
     - 17,813
     - :doc:`synth-1`
   * - synth-2
     - synthesis, 12 banks
     - not read
     - not read
     - not timed
     - n/a
     - n/a
     - 16,400
     - :doc:`synth-1`
   * - place-a
     - detailed placement, 242 x 151 um
     - -112.4
     - -22,044
     - not timed
     - 6,827
     - not run
     - 17,813 (94.1% of the core)
     - :doc:`place-1`
   * - place-b
     - detailed placement, 330 x 207 um
     - -173.5
     - -1,026
     - not timed
     - 31
     - not run
     - 20,528
     - :doc:`place-1`
   * - place-c
     - detailed placement, 330 x 207 um, control pins first
     - -214.6
     - -1,756
     - not timed
     - 248
     - not run
     - 20,528
     - :doc:`place-1`
   * - cts-1
     - clock tree and repair
     - -184
     - -34,200
     - 19,848 hold buffers added
     - not run
     - not run
     - not read
     - :doc:`cts-1`
   * - bench-1
     - RTL testbench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-1`
   * - cts-2
     - clock tree and global route, 12 banks
     - -116
     - -1,533
     - 3,272 endpoints within 10 ps at FF
     - 255
     - not run
     - not read
     - :doc:`cts-2`
   * - route-1
     - GDS, 12 banks
     - +2.6 (after the tree)
     - 0 (sign-off slack check passes)
     - +1.5 (sign-off)
     - 256
     - 0
     - 51.2% utilization
     - :doc:`route-1`
   * - bench-2
     - RTL testbench, output-rate probe
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-2`
   * - signoff-1
     - whole sign-off run, word-queue RTL
     - +32.9 (sign-off, every mode and corner)
     - 0
     - +9.6 (sign-off)
     - not read
     - 0
     - 21,427 (51.7% utilization)
     - :doc:`signoff-1`
   * - place-d
     - detailed placement with setup repair
     - -39.1
     - -70.1
     - not timed
     - not read
     - not run
     - 20,731
     - :doc:`signoff-1`
   * - signoff-2
     - make signoff from a clean checkout
     - +38.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - not read
     - 0
     - 21,446 (51.7% utilization)
     - :doc:`signoff-2`
   * - signoff-3
     - make signoff from a clean checkout, core tree padded
     - +17.3 (sign-off)
     - 0
     - +6.8 (sign-off)
     - not read
     - 0
     - 21,362 (51.6% utilization)
     - :doc:`signoff-3`
   * - hold-1
     - global route, scan chains grouped by clock gate
     - +7.2
     - 0
     - +10.0
     - not read
     - n/a
     - 30,000 (51%)
     - :doc:`hold-1`
   * - eco-1
     - timing ECO on the routed design of signoff-3, hold margin 10 ps
     - +21.0 (own extraction)
     - 0
     - +12.7 (own extraction)
     - n/a
     - 0 (router)
     - not read
     - :doc:`eco-1`
   * - bench-3
     - testbench, coverage and mutants on the changed RTL; synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 121,160 cells synthesized
     - :doc:`bench-3`
   * - release-1.0
     - make signoff from a clean checkout of the changed RTL, with the timing ECO
     - +10.1 (sign-off)
     - 0
     - +8.9 (sign-off)
     - not read
     - 0
     - 21,780 (52.3% utilization)
     - :doc:`release-1.0`
   * - flip-1
     - testbench, coverage and mutants on the row-link change; synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 120,626 cells synthesized
     - :doc:`flip-1`
   * - bench-4
     - testbench ready checks and cases for the mutant survivors, RTL unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-4`
   * - rate-1
     - testbench on the 16-word and 9-word capture queues; routed flow of
       each to the ECO stage
     - +10.6 (16 words), +11.8 (9 words), ECO stage
     - 0
     - +10.1, +10.6 (ECO stage, FF)
     - not read
     - n/a
     - 54.5% and 52.7% utilization
     - :doc:`rate-1`
   * - release-1.1
     - make signoff from a clean checkout of ``e45c47b``, with the timing ECO
     - +13.6 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 218 tracks over the adjusted capacity on 210 gcell edges, none short
       of real tracks
     - 0
     - 22,005 (52.7% utilization)
     - :doc:`release-1.1`
   * - hold-2
     - hold buffers of release-1.1 by mode, corner and class; no layout run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`hold-2`
   * - bench-5
     - testbench cases for review rows D18 and D23, RTL unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-5`
   * - power-1
     - power of release 1.1 by group, unit, domain and register; no layout run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`power-1`
   * - gating-1
     - six layouts of the clock-gated RTL to the timing ECO; figures of the
       last
     - +14.3 (ECO)
     - 0
     - +10.1 (ECO)
     - total congestion 234 in the global-route report (max 4 H, 3 V)
     - not read
     - 30,467 (52.1% utilization)
     - :doc:`gating-1`
   * - hold-3
     - hold buffers of gating-1's last layout by class; no layout run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`hold-3`
   * - release-1.2
     - make signoff from a clean checkout of ``7c5c030``, with the timing ECO
     - +12.0 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 168 tracks over the adjusted capacity on 163 gcell edges, all with
       free tracks
     - 0
     - 30,467 (52.1% utilization)
     - :doc:`release-1.2`
   * - bench-6
     - testbench statement for a wrong-slot announcement; the D23 case in
       the ``cases`` run and as a sign-off fault, RTL unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-6`
   * - bench-7
     - testbench of the release 1.3 ECO (``OVERFLOW``) as a patch; the ECO's
       bench, coverage and mutants pass on the revised RTL patch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-7`
   * - overflow-eco-1
     - the OVERFLOW ECO on release 1.2's routed database: added cells,
       incremental route, repair at touched endpoints, final stage and GDS
     - +14.4 (ECO's own extraction; +42.0 at touched ends)
     - 0
     - +10.0 (ECO's own; +18.5 at touched ends)
     - incremental global route of the touched nets, not read
     - 0 (router)
     - 21,658 cells and 8,602 macros (sign-off's figures), 52.1%
       utilization
     - :doc:`overflow-eco-1`
   * - release-1.3
     - make signoff from a fresh clone of ``4ba6541``: base layout of
       release 1.2 and the OVERFLOW ECO, both configurations
     - +12.2 (sign-off, ECO)
     - 0
     - +6.6 (sign-off, ECO)
     - n/a (no new global route)
     - 0
     - 21,658 cells and 8,602 macros (sign-off's figures), 52.1%
       utilization
     - :doc:`release-1.3`
   * - variant-1
     - the product rebuilt after the derivative's changes to shared
       scripts: base and ECO routed DEFs byte-equal to release 1.3's
     - as release 1.3
     - as release 1.3
     - as release 1.3
     - as release 1.3
     - as release 1.3
     - as release 1.3
     - :doc:`variant-1`
   * - sob16-place-1
     - derivative, placement on the first outline (330 x 208 um)
     - +40.0 (ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - 22,960 cells and taps, 52% with macros
     - :doc:`sob16-place-1`
   * - sob16-place-2
     - derivative, placement on the frozen outline (336 x 212 um)
     - +26.4 (ideal clocks)
     - 0
     - not timed
     - n/a
     - n/a
     - 23,012 cells and taps, 50% with macros
     - :doc:`sob16-place-2`
   * - sob16-cts-1
     - derivative, five tree stages; the last (three trunk stages, trees
       of BUFx8 to BUFx16f) kept
     - -32.4 (div_align into the hub's gates, timed by sign-off against
       the divider's clock)
     - -48.7
     - +5.0
     - n/a
     - n/a
     - 23,399 cells and taps
     - :doc:`sob16-cts-1`
   * - sob16-route-1
     - derivative, first full pass to GDS with the timing ECO stage
     - +12.4 (ECO's own extraction)
     - 0
     - +10.1 (ECO's own extraction)
     - 751 gcell edges, 0 short of tracks
     - 0 (router)
     - 23,492 cells and taps, 50.7% utilization
     - :doc:`sob16-route-1`
   * - sob16-signoff-1
     - derivative, first sign-off run on sob16-route-1, stopped after 104
       minutes on a failed port-buffer item
     - met (slack check passed)
     - 0
     - met (slack check passed)
     - n/a
     - 0 (drc passed)
     - as sob16-route-1
     - :doc:`sob16-signoff-1`
   * - sob16-route-2
     - derivative, placement to GDS again with the port buffers kept
     - +9.7 (ECO's own extraction)
     - 0
     - +10.1 (ECO's own extraction)
     - not read
     - 0 (router)
     - 50.6% utilization
     - :doc:`sob16-route-2`
   * - sob16-signoff-2
     - derivative, sign-off run on sob16-route-2: clock slew at TT (61.2
       ps) and the mutant score (83.3%) failed
     - met (slack check passed)
     - 0
     - met (slack check passed)
     - n/a
     - 0 (drc passed)
     - as sob16-route-2
     - :doc:`sob16-signoff-2`
   * - sob16-route-3
     - derivative, synthesis's database to GDS with a 48 um last trunk
       stage; hub clock pins at 33.5 ps (TT), clk_core insertion 341.8 ps
     - +17.1 (ECO's own extraction)
     - 0
     - +10.2 (ECO's own extraction)
     - 805 tracks after the trial route's repair, 0 short of tracks
     - 0 (router)
     - 34,895, 51% utilization
     - :doc:`sob16-route-3`
   * - sob16-mutant-1
     - derivative's bench, new case for sign-off survivor 0; passes on
       the clean sources, fails on a hand mutant copy, but not on the
       sign-off's mutant (sob16-signoff-3)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`sob16-mutant-1`
   * - sob16-signoff-3
     - derivative, ``make signoff-sob16`` in a fresh clone of
       ``2956700``: SIGNOFF FAIL, mutants 83.3% and the timing audit's
       time-out; the product's DEFs byte-equal to release 1.3's, CI passed
     - +18.4
     - 0
     - +7.4
     - n/a
     - 0 (drc passed)
     - 23,235.5, 50.7% utilization
     - :doc:`sob16-signoff-3`
   * - release-1.4
     - derivative, ``make signoff-sob16`` in a fresh clone of
       ``5ad1dab``: SIGNOFF OPEN, 28 checks passed, only the output goal
       open; clock slew 37.9 ps at TT, mutants 26 of 30
     - +18.4
     - 0
     - +7.4
     - n/a
     - 0 (drc passed)
     - 23,235.5, 50.7% utilization
     - :doc:`release-1.4`
   * - product-rerun-1
     - product, ``make signoff`` in a fresh clone of ``dfbcf40``: the base
       configuration SIGNOFF OPEN, 28 passed, the output and storage-fill
       goals open; the ECO configuration stopped after its lock check
     - +12.0
     - 0
     - +6.6
     - n/a
     - 0 (drc passed)
     - 21,651, 52.1% utilization
     - :doc:`product-rerun-1`
   * - repair-1
     - release 1.5 sources, both designs through the flow's GDS; the
       product first in the table's columns, the derivative's in brackets
     - +23.2 (+18.8), flow extraction
     - not read
     - +10.1 (+10.0)
     - 1,592 (366)
     - 0 (0), router
     - not read
     - :doc:`repair-1`
   * - release-1.5
     - product with the RTL repairs, ``make signoff`` in a fresh clone of
       ``0035bab``: SIGNOFF OPEN, 28 checks passed, only the listed output
       and storage-fill goals open; mutants 26 of 30
     - +17.4
     - 0
     - +8.5
     - n/a
     - 0 (drc passed)
     - 21,747.7, 52.2% utilization
     - :doc:`release-1.5`
   * - probe-1
     - scratch copies of the bench at ``b6c5da2``: the causes of the failures
       at seeds other than the bench's (credit read, reset ends, half-reset
       model, edge ``L`` at 16 banks)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`probe-1`
   * - release-1.5-sob16
     - derivative with the RTL repairs, ``make signoff-sob16`` in a fresh
       clone of ``b6c5da2`` fast-forwarded to ``9c9d329``: SIGNOFF OPEN, 28
       checks passed, only the listed output and storage-fill goals open;
       mutants 26 of 30; every own script passed once the hand-off
       constraints were written in the sign-off's timer (``2741da9``)
     - +12.3
     - 0
     - +8.2
     - 366
     - 0 (drc passed)
     - 23,320.7, 50.8% utilization
     - :doc:`release-1.5-sob16`
   * - repair-2
     - release 1.6 sources (capture's ready), both designs through the
       flow's GDS with each port rule; the product first, the derivative's
       in brackets, with the kept 6x port buffers
     - +5.7 (+18.2), flow extraction
     - not read
     - +10.1 (+10.1)
     - 174 (1,712)
     - 0 (0), router
     - not read
     - :doc:`repair-2`
   * - release-1.6
     - product with capture's ready repaired, ``make signoff`` in a fresh
       clone of ``970a262``: SIGNOFF OPEN, 28 checks passed, only the listed
       output and storage-fill goals open; mutants 26 of 30; every own
       script passed
     - +6.0
     - 0
     - +8.0
     - 174
     - 0 (drc passed)
     - 21,761.8, 52.3% utilization
     - :doc:`release-1.6`
   * - release-1.6-sob16
     - derivative with capture's ready repaired, its trees built without
       waiting for hold, ``make signoff-sob16`` in a fresh clone of
       ``c6b0c73``: SIGNOFF OPEN, 28 checks passed, only the listed output
       and storage-fill goals open; mutants 26 of 30; every own script
       passed. The first layout, from ``970a262``, missed the cross-ratio
       skew target (112.1 ps against 80)
     - +8.3
     - 0
     - +5.2
     - 1,978
     - 0 (drc passed)
     - 23,211.4, 50.6% utilization
     - :doc:`release-1.6-sob16`
   * - bench-8
     - cases for the ready repair's mutants: the row-valid mutant is caught
       in both designs (17 of 20 in control); the ``pop`` mutant survives,
       argued unobservable; the known miss ``ready_low_at_row_takes``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-8`
   * - bench-9
     - the release 1.7 repairs in the bench: storage fill 738 and 988 core
       cycles, the three faults' cases, and cases for the two mutants that
       the repair let survive; 26 of 30 and 17 of 20 in both designs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bench-9`
   * - release-1.7
     - signed off OPEN (28 passed, goals open) from a fresh clone of
       ``902cb45``; own clock report misses clk_core insertion (350.5 ps
       against 350)
     - +18.4
     - 0
     - +9.5
     - 1,468
     - 0 (drc passed)
     - 21,976.7, 52.6% utilization
     - :doc:`release-1.7`
   * - release-1.7-sob16
     - layout from a fresh clone of ``902cb45``; sign-off killed for want of
       memory after 20 checks passed; own clock report misses clk_core
       insertion (358.4 ps against 350)
     - +1.1
     - 0
     - +6.1
     - 3,786
     - not run
     - 51.3% utilization
     - :doc:`release-1.7-sob16`
