release-1.3: the OVERFLOW ECO, make signoff on the working checkout
===================================================================

``make signoff`` ran on the working checkout of ``d803214`` (later commits
up to ``9c29947`` changed records only), with ``build/`` holding the base
layout of release 1.2 from an earlier build and the ECO built from the
committed scripts in ``runs/overflow-eco-1.rst``. It was started by a dry
run of make, which still runs recipe lines that call make, so the
prerequisites were not rebuilt and the base GDS, which had never been
built in that folder, was missing. This is not the fresh-clone release run
that release 1.3 needs, and that run is still to be made.

Verdicts
--------

* ECO configuration (``build/signoff-eco``): SIGNOFF OPEN. Every check
  passed, and goals is open on ``bench_out_bits_per_cycle`` 255.4, which
  ``signoff/pending`` lists.
* Base configuration (``build/signoff``): SIGNOFF FAIL. ``drc`` and ``lvs``
  could not run (``there is no file .../base/6_final.gds``), and the fault
  ``order_fault_chain_step`` reported that its command failed on the clean
  copy with no bench verdict. Every other check passed, and goals is open
  on the output goal. Run alone afterwards (``build/signoff-faults2``) the
  fault passed. The base DEF is byte-identical to release 1.2's, whose run
  passed drc and lvs, and ``make gds`` has since built the base GDS, but
  drc and lvs were not run again.
* The project's own checks ran in that make call only in dry-run form. They
  were run by hand on the same ECO layout: ``make eco-scan-shift`` (8 chains,
  27,965 flops), ``make eco-layout-check``, ``make eco-hold-correlation``
  (largest difference 2.7 ps against 4), ``make clock-report slack-table
  gate-checks`` on the ECO database, and ``make eco-fourstate``. The hand-off
  views from the ECO's database, the pin order and the divider alignment on
  the ECO netlist were not run.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 (ECO configuration)
   * - cells placed (signoff)
     - 140,186
     - 140,240
   * - cell area (um2)
     - 21,650 (about)
     - 21,658
   * - power, workload at SS (mW)
     - 75.37
     - 75.37
   * - setup, func SS (ps)
     - +12.0
     - +12.2
   * - hold, func FF / shift FF (ps)
     - +6.6 / +10.0
     - +6.6 / +10.0
   * - clk_core, clk_half, clk_qtr insertion at SS (ps)
     - 348.1, 359.0, 331.9
     - 348.2, 359.0, 332.0
   * - clk_core skew with SRAMs at SS (ps)
     - 48.9
     - 48.9
   * - IR drop, worst rail
     - 0.68%
     - 0.68%
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - coverage, lines and branches
     - 99.56%, 98.83%
     - 99.56%, 98.97%
   * - mutants, control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Frozen figures against the ECO's targets: 65 cells added (at most 100), 11
removed (at most 132), 0 moved and 0 resized (0), 273 nets rerouted (at most
400).
