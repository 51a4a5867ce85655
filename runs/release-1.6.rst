release-1.6: the product with capture's ready repaired, signed off
=================================================================

Command: ``make signoff`` in a fresh clone of ``970a262``, with the build
folder linked to an empty folder, an empty home folder and a bare
environment, from 07:04. The patched copy, synthesis, the layout flow and GDS
took about 9 minutes; the sign-off run (``signoff run signoff/sob.toml -j
4``) ended at 08:59, and the project's own checks at 09:29. The derivative's
sign-off was started beside it at 07:23 with two jobs and stopped at 07:54,
when the machine's free memory fell under 2.5 GB; this run went on. The
routed DEF has sha256 ``d1f60b97...``.

Verdict
-------

SIGNOFF OPEN: 28 checks passed in func and shift at SS, TT and FF; goals
open; frozen, antenna, rebuilt, levels and record not applicable. The two
open goals are listed in ``signoff/pending``: ``bench_out_bits_per_cycle``
255.4 against 256 and ``bench_storage_fill_cycles`` 690 against 768. Both
faults were caught: ``order_fault_chain_step`` by its case
(``STATUS.early_mismatch is clear, expected set``) and
``overflow_set_at_limit`` by ``test=registers``. The mutant check caught 26
of 30 (86.7%) and 16 of 20 in control logic (80%). The excerpt is
``doc/reports/signoff.rst``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.6
     - release 1.5
   * - worst setup, func SS
     - +6.0 ps (``cap1_draw[0]`` to engine 1's ``allowed``)
     - +17.4 ps
   * - worst hold, func FF / shift FF
     - +8.7 / +8.0 ps
     - +9.9 / +8.5 ps
   * - clock slew, TT
     - 38.8 ps
     - 36.6 ps
   * - power on the workload at SS (leakage)
     - 76.38 mW (3.17 mW)
     - 77.31 mW (3.03 mW)
   * - static IR drop, worst rail
     - 0.56%
     - 0.57%
   * - cells: synthesized, placed
     - 123,257, 139,971
     - 125,189, 141,469
   * - standard-cell area, utilization
     - 21,761.8 um2, 52.3%
     - 21,747.7 um2, 52.2%
   * - wire length
     - 1,242,391 um
     - 1,307,775 um
   * - global route overflow
     - 174 tracks
     - 1,592 tracks
   * - coverage
     - 99.57% lines, 98.99% branches
     - the same
   * - mutants
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - DRC, router
     - 0, 0
     - 0, 0
   * - storage fill, output rate
     - 690 core cycles, 255.4 bits a cycle
     - 735 core cycles, 255.4 bits a cycle

The project's own scripts
-------------------------

Each ran in this make call on the layout and passed: the four-state reset
run; the scan shift of 8 chains (28,000 flops, chain 7 at 6,167); the clock
report (clk_core 342.6 ps, SRAM pins 313.1 ps, clk_half 340.3 ps, clk_qtr
340.1 ps at SS, skew at most 43.1 ps with the SRAMs and 23.8 ps across
ratios); the cross-ratio slack table with no failing end (least setup
clk_qtr to clk_core +45.1 ps at SS, least hold clk_core to clk_half +12.8 ps
at FF); the clock gates' checks (least setup +168.1 ps, least hold +108.3
ps); the layout target check (52.3% utilization, 6.5% SLVT, 8 chains); the
divider alignment on the RTL, its compiled model and the routed netlist; the
pin order, the same as release 1.5's; and the hand-off views, each read back,
with 117,721 to 117,730 endpoint slacks a mode and corner within 0.01 ps of
the sign-off's. ``make findings`` passed, since ``tests/findings`` lists no
known miss, and the make call ended with status 0.

Attempts before this run
------------------------

* ``make signoff`` in a fresh clone of ``db6503d`` (05:41) failed the
  electrical check: ``cap1_valid`` met logic with no buffer, after the
  placement's setup repair had taken out the inverter pair on the port
  (``runs/repair-2.rst``). Every other check it reached passed. The run was
  stopped, and the port rule changed.
* ``make signoff`` in a fresh clone of ``0e8cc02`` (06:41), which kept the
  cells that a port drives, was stopped in synthesis, once the derivative's
  flow with that rule had missed setup at the clk_qtr clock gate by 1.6 ps.
