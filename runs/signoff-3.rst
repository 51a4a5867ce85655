signoff-3: release run of make signoff
======================================

``make signoff`` in a fresh clone of commit ``4b724f7`` with an empty
``build/``, after the core tree was padded at its root. It took 72 minutes:
synthesis, the layout flow to GDS, the whole sign-off run on four cores, and
the project's scripts on the routed design.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - verdict
     - ``SIGNOFF OPEN``: 27 checks pass; ``goals`` open
       (``bench_out_bits_per_cycle`` 255.5 against 256); frozen, antenna,
       rebuilt, levels, faults and record not applicable (17 figures written
       to ``runs/signoff.csv``)
   * - setup, worst
     - +17.3 ps (func, SS), ``div_align`` to the clk_qtr gate's enable; +185.3
       ps at FF; shift +5,468 ps
   * - hold, worst
     - +6.8 ps (shift, FF), +7.2 ps (func, FF), +25.5 ps (func, SS)
   * - clocks
     - pass; port skew 48.7 ps on the two listed divider flops, clock slew
       36.9 ps
   * - IR drop, power
     - 2.37% VDD, 2.02% VSS; 101.9 mW on the workload at SS, 2.89 mW leakage
   * - layout
     - 138,878 placed cells, 21,362 um2 of cells, 51.6% utilization, 1,161 mm
       of wire, 0 router and 0 DRC violations; 4,590 hold buffers
   * - function
     - coverage 99.5% of lines and 98.6% of branches; 26 of 30 mutants, 19 of
       20 in control logic; the bench passes on the synthesized and final
       netlists
   * - own scripts
     - four-state reset pass; scan shift pass (8 chains, 27,231 flops); clock
       report pass at SS and FF; slack table, every group met; layout check
       pass (51.6%, SLVT 5.8%)

Clock report on the routed design, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - insertion clk_core, clk_half, clk_qtr
     - 335.8, 377.4, 287.7 ps
     - 229.8, 251.9, 195.1 ps
     - 350, 420, 420
   * - skew within a domain, worst
     - 23.8 ps
     - 23.8 ps
     - 80
   * - clk_core to clk_half, clk_half to clk_core
     - 52.9, 50.3 ps
     - 30.6, 32.8 ps
     - 80
   * - clk_core to clk_qtr, clk_qtr to clk_core
     - 46.3, 47.6 ps
     - 33.8, 34.7 ps
     - 80

Against signoff-2, the pad moved the core tree 27.9 ps later. The clk_half to
clk_core skew fell from 80.8 to 50.3 ps, and the clk_qtr skews rose from
about 20 to 47 ps, inside the target. Worst setup fell from +38.7 to +17.3 ps,
because ``div_align``'s budget counts from the core tree's mean arrival while
the hub's gates stay on the trunk. Hold buffers fell from 5,280 to 4,590.

The picture ``doc/layout.png``, the report excerpt ``doc/reports/signoff.rst``
and the slack table ``doc/reports/slack_table.rst`` come from this run.
