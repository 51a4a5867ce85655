release-1.1: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit ``e45c47b`` with an empty
``build/``, on four sign-off jobs, from 23:00 to 00:51 (111 minutes, with a CI
run beside it for the first 19). It rebuilt synthesis, the layout with the
timing ECO, the GDS, every sign-off check in both modes at SS, TT and FF, and
the project's own scripts. Against release-1.0 the commit holds the row-link
change (``runs/flip-1.rst``), the 9-word capture queue (``runs/rate-1.rst``),
the ready checks and cases of ``runs/bench-4.rst``, the line-slot breakdown
of the workload run, and an ECO stage that repeats up to three passes.

Verdict
-------

::

    PASS  mutants      2 of 2 items passed, 5399 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
    SIGNOFF OPEN sob (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one item left is the output goal, which is on the pending list with its
cause. Every own script passed: the four-state reset simulation, the scan
shift simulation (8 chains, 27,960 flops), the clock report, the slack table,
the layout check, the report excerpt, the divider-align simulation, the pin
order, the hand-off views and ``make findings``, which lists no known miss.
``signoff run --release`` was not run, since an item is open.

Before and after, by class of miss
----------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release-1.0 (``feb6369``)
     - release-1.1 (``e45c47b``)
   * - output rate (goal)
     - 255.4, open
     - 255.4, open: 4 of the 5 lost slots are lost by an ideal drain too
       (255.5), and 1 follows a 128-byte draw
   * - input rate (goal)
     - 255.9, open: 4 beats lost, cause not found
     - 256.0: engine 1's word queue, now 9 words, rides through the bank
       conflict that lowered ready
   * - mutants over all modules
     - 24 of 30 (80%), FAIL
     - 26 of 30 (86.7%), pass; survivors 1, 6, 13 and 21
   * - mutants in control logic
     - 18 of 20
     - 19 of 20; survivor 97
   * - draw change behind a whole draw (own script)
     - 1 or 2 of 9 or 10 slots missed (``make findings``)
     - every slot holds a line; the case is in ``tests/cases``
   * - ready checks in the bench
     - none
     - every low ready tied to a listed cause, none in the workload window
   * - coverage, lines and branches
     - 99.55% and 98.83%
     - 99.55% and 98.83%
   * - worst setup, func SS
     - +10.1 ps
     - +13.6 ps
   * - worst hold, FF
     - +8.9 ps (shift)
     - +10.0 ps (func and shift)
   * - hold buffers
     - 3,680 (2,270, 1,406, and 4 in the ECO)
     - 3,173 (1,622 after the tree, 1,548 at global route, 3 in the ECO)
   * - cells synthesized, placed
     - 121,160 and 140,208
     - 124,114 and 142,364
   * - utilization, SLVT share
     - 52.3%, 4.4%
     - 52.7%, 5.4%
   * - global-route overflow
     - not read
     - 218 tracks over the adjusted capacity on 210 gcell edges, none short
       of real tracks (GRT-9010)
   * - IR drop, worst rail
     - 2.37%
     - 2.38%
   * - power on the workload, SS
     - 103.6 mW (2.79 mW leakage)
     - 103.4 mW (2.86 mW leakage)
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0

From this run come the report excerpt (``doc/reports/signoff.rst``), the
run's figures (``runs/signoff.csv``), the cross-ratio slack table
(``doc/reports/slack_table.rst``), the divider-align table
(``doc/reports/divider_align.rst``), the pin-order tables
(``doc/reports/pins_*.rst``) and the layout picture (``doc/layout.png``,
``make layout-picture-final`` on the run's routed design).

Layout and clocks
-----------------

The ECO stage found 1 endpoint in func and 18 in shift under the 10 ps hold
margin at FF before repair (worst +0.5 ps, shift). Its first pass added 3
cells, resized or moved 7 and rerouted 20 nets, and left 2 shift endpoints at
9.6 ps once the new wires were extracted. The second pass resized one cell
and rerouted 2 nets, and every scene then met its margins with no router
violation:

::

    eco: func_slow   setup     11.8 ps (0 under margin), hold     30.3 ps (0 under margin)
    eco: func_fast   setup    194.6 ps (0 under margin), hold     10.6 ps (0 under margin)
    eco: shift_fast  setup   6006.6 ps (0 under margin), hold     10.6 ps (0 under margin)
    eco: repaired, 3 cells added and 8 resized or moved

The clock report passed at both corners:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - clk_core insertion
     - 334.9 ps
     - 226.3 ps
     - 350 ps
   * - clk_half insertion
     - 328.9 ps
     - 224.3 ps
     - 420 ps
   * - clk_qtr insertion
     - 308.7 ps
     - 209.8 ps
     - 420 ps
   * - skew within a domain, worst
     - 20.0 ps (clk_core)
     - 19.0 ps (clk_core)
     - 80 ps
   * - skew across ratios, worst
     - 29.2 ps (clk_core to clk_qtr)
     - 20.2 ps
     - 80 ps

The cross-ratio slack table (``doc/reports/slack_table.rst``) meets in every
group at both corners. The layout check passed every item: 52.7% of the
58,509 um2 core, 5.4% SLVT, no cell within 1 um of a macro, the bank pairs
facing their channels, every pin on its side, 8 chains of 27,960 flops and
signals on M1 to M7.

Views and simulations
---------------------

``make handoff`` built every view and passed every read-back. Each hand-off
SDC's slacks were within 2 ps of the sign-off's at about 117,400 endpoints
(largest difference 1.88 ps, shift at SS). The divider-align simulation passed
in all nine cases on the RTL in both simulators and on the routed netlist, and
the pin-order tables, written again from the routed DEF, are unchanged.

CI
--

``.ci/run`` passed in a fresh clone of ``4f9d72f`` with no home folder in 19
minutes, beside this run. That commit differs from ``e45c47b`` in documents
only.

Not run
-------

``signoff run --release``, because the output goal is open.
