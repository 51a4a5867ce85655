release-1.2: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit ``7c5c030`` with an empty
``build/``, on four sign-off jobs, from 02:59 to 04:42 (103 minutes, with a CI
run beside it for 19 of them). It rebuilt synthesis, the layout with the
timing ECO, the GDS, every sign-off check in both modes at SS, TT and FF, and
the project's own scripts. Against release 1.1 (``e45c47b``) the commit holds
the clock gates (``955c1aa``, ``runs/gating-1.rst``), the early-sum fix of
review row D23 (``5182291``), the flow's SRAM gate placement, one core pad
buffer, the stitch of the scan chains by clock leaf and the repair of missed
hold ends only (``6d0adf8``, ``runs/hold-3.rst``), the clock report's SRAM
judgement, the power goal, and the cases ``word_queue_full_at_shared_banks``
and ``early_sum_partial_after_mismatch``. Its routed DEF equals layout 6 of
``runs/gating-1.rst`` byte for byte.

Verdict
-------

::

    PASS  power        4 of 4 items passed, 2506 s
    PASS  mutants      2 of 2 items passed, 5102 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
    SIGNOFF OPEN sob (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power goal passed at 75.4 mW against 93.0. The one item left is the
output goal, unchanged and on the pending list with its cause. Every own
script passed (the four-state reset simulation, the scan shift simulation of
8 chains and 27,961 flops, the clock report, the slack table, the layout
check, the report excerpt, the divider-align simulation, the pin order and
the hand-off views) except ``make findings``. It fails on its one known miss,
``order_fault_after_next_lookup`` (review D23), which the held testbench
cannot play because it has no statement for a wrong-slot announcement, so
``make signoff`` exited with 2. ``signoff run --release`` was not run, since an
item is open.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (``e45c47b``)
     - release 1.2 (``7c5c030``)
   * - power on the workload, SS
     - 103.4 mW (2.86 mW leakage)
     - 75.4 mW (2.93 mW leakage), goal 93.0 met
   * - power by group: clock network, registers, logic, macros, macro figures
     - 9.36, 21.44, 15.34, 42.25, 15.00 mW
     - 7.10, 15.97, 14.48, 22.82, 15.00 mW
   * - power by domain: core, half, qtr (without the macro figures)
     - 81.26, 4.29, 2.52 mW
     - 54.56, 4.18, 1.26 mW
   * - clock gates
     - 11 (hub 2, drain 9)
     - 78 (hub 2, drain 9, SRAMs 14, bank slices 36, allocator 9, early sums 8)
   * - worst setup, func SS
     - +13.6 ps
     - +12.0 ps
   * - worst hold, FF
     - +10.0 ps (func and shift)
     - +6.6 ps (func), +10.0 ps (shift)
   * - gating checks, least slack
     - not read
     - setup +194.9 ps at SS (bank write queue), hold +107.8 ps at FF (free
       map)
   * - clk_core insertion, SS
     - 334.9 ps
     - 348.1 ps; SRAM clock pins 299.2 to 321.5 ps
   * - clk_half and clk_qtr insertion, SS
     - 328.9 and 308.7 ps
     - 359.0 and 331.9 ps
   * - skew within a domain, SS
     - 20.0 ps (clk_core)
     - 36.1 ps (clk_core), 48.9 ps with the SRAM clock pins
   * - skew across ratios, SS
     - 29.2 ps
     - 43.4 ps (clk_core to clk_half)
   * - hold buffers
     - 3,173 (1,622 after the tree, 1,548 at global route, 3 in the ECO)
     - 2,186 (2,058, 122 and 6)
   * - cells synthesized, placed
     - 124,114 and 142,364
     - 123,647 and 140,186
   * - utilization, SLVT share
     - 52.7%, 5.4%
     - 52.1%, 5.4%
   * - global-route overflow
     - 218 tracks on 210 gcell edges, none short of real tracks
     - 168 tracks over the adjusted capacity on 163 gcell edges, all with
       free tracks (GRT-9010)
   * - IR drop, worst rail
     - 2.38%
     - 0.68%
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - coverage, lines and branches
     - 99.55% and 98.83%
     - 99.56% and 98.83%
   * - mutants over all modules, in control logic
     - 26 of 30, 19 of 20
     - 26 of 30 (survivors 1, 6, 14, 21), 19 of 20 (survivor 97)
   * - input and output rate
     - 256.0 and 255.4
     - 256.0 and 255.4

``make gate-savings`` against release 1.1 gives what each gated group saved
(``runs/gating-1.rst`` has the same table for the same layout): the bank
SRAMs 14.47 mW, the count SRAMs 4.96, the write queues 1.06, the bypass 0.52,
the read words 0.48, the free map 0.15, the row links 2.17, the early sums
0.97 and the clock network 2.26 mW.

From this run come the report excerpt (``doc/reports/signoff.rst``), the
run's figures (``runs/signoff.csv``), the cross-ratio slack table
(``doc/reports/slack_table.rst``), the divider-align table
(``doc/reports/divider_align.rst``) and the pin-order tables
(``doc/reports/pins_*.rst``), both of which came out unchanged, and the layout
picture (``doc/layout.png``, ``make layout-picture-final`` on the run's routed
design).

Layout and clocks
-----------------

The ECO stage found 94 func and 42 shift endpoints under the 10 ps hold margin
at FF before repair, added 6 hold buffers and resized or moved 68 cells, and
then every scene met its margins:

::

    eco: func_slow   setup     14.3 ps (0 under margin), hold     28.6 ps (0 under margin)
    eco: func_fast   setup    197.6 ps (0 under margin), hold     10.1 ps (0 under margin)
    eco: shift_fast  setup   6117.2 ps (0 under margin), hold     10.5 ps (0 under margin)

The sign-off extraction reads the worst func hold at FF 3.5 ps lower than the
ECO's own, +6.6 ps. That passes, but leaves less than the 10 ps that the flow
aims for. A chip that times the block flat may read hold inside it a few ps
worse, so the integration notes give the figure.

The clock report passed at both corners (SS, extracted parasitics):

::

    clk_core insertion                    348.1 ps  target   350  PASS
    clk_core SRAM insertion               321.5 ps  target   350  PASS
    clk_core skew with SRAMs               48.9 ps  target    80  PASS
    clk_half insertion                    359.0 ps  target   420  PASS
    clk_qtr insertion                     331.9 ps  target   420  PASS
    skew clk_core to clk_half              43.4 ps  target    80  PASS

clk_core has 1.9 ps left under its target. The tree builder chose 6 or 7
cells from the core mux and 6 or 7 from the clk_half mux on this netlist, so
a later change of the RTL must be checked against the target again
(``runs/gating-1.rst``). The layout check passed every item: 52.1% of the
58,509 um2 core, 5.4% SLVT, 8 chains of 27,961 flops.

Rebuilding release 1.1
----------------------

Release 1.1 is rebuilt from its own commit: check out ``e45c47b`` in a fresh
clone with an empty ``build/`` and run ``make signoff``. Its RTL has no
register clock gates and its flow places the SRAM leaf buffers, so none of
release 1.2's results can be mixed with it.

Not checked
-----------

The D23 case runs only on a copy of the testbench with the wrong-slot
statement. The chip-level flat timing of the block was not run.
