signoff-2: first release run of make signoff
=============================================

``make signoff`` in a fresh clone of commit ``5e7da7c`` with an empty
``build/``: synthesis, the layout flow to GDS, the whole sign-off run
(``signoff run signoff/sob.toml -j 4 --record``) and the project's scripts.
It took 80 minutes.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - checks
     - 27 pass; ``goals`` open (``bench_out_bits_per_cycle`` 255.5 against
       256); ``record`` failed only on its stale ``signoff/pending`` row, with
       17 figures written to ``runs/signoff.csv``; frozen, antenna, rebuilt,
       levels and faults not applicable
   * - timing
     - worst setup +38.7 ps (func, SS), worst hold +7.7 ps (func, FF), shift
       +5,467 ps setup and +8.8 ps hold
   * - IR drop
     - 2.37% VDD, 2.02% VSS
   * - clocks
     - pass; the divider's two flops listed under ``[[timing.offset]]``; port
       skew 58.0 ps on the listed flops, within limits elsewhere
   * - electrical
     - pass, with the scan-out buffers
   * - layout
     - 139,874 placed cells, 21,446 um2 of cells, 51.7% utilization, 1,169 mm
       of wire, 0 router and 0 DRC violations
   * - power
     - 101.5 mW on the workload at SS, 2.64 mW leakage
   * - function
     - coverage 99.5% of lines and 98.6% of branches; 26 of 30 mutants, 19 of
       20 in control logic; the bench on the synthesized and final netlists
   * - four-state reset, scan shift
     - pass; 8 chains of 27,231 flops shifted with their traced lengths
   * - clock report
     - ran on the tree stage, not the routed design, and failed there on
       clk_core to clk_half skew (87.9 ps); see below
   * - layout check
     - failed on the scan chains, which the check traced only to the scan-out
       gate, not through its new buffer

Two of the project's own steps were wrong, not the design. ``make signoff``
called the clock report with its default database, the tree stage. Run on the
routed design with extracted parasitics, it met every target but one:
clk_half to clk_core skew was 80.8 ps at SS against 80 (79.4 ps the other
way; 53.4 and 48.2 ps at FF), with insertion 307.9, 377.3 and 286.6 ps. The
layout check now follows buffers from the scan-out gate and passes on this
layout. The Makefile now runs the clock report and the slack table on the
routed design, and the core tree is padded at its root (signoff-3).
