release-1.6-sob16: the derivative with capture's ready repaired, signed off
==========================================================================

Command: ``make VARIANT=sob16 gds`` in a fresh clone of ``c6b0c73``, with
the build folder linked to an empty folder, an empty home folder and a bare
environment, from 10:47 to 10:57, then ``make signoff-sob16`` in the same
clone from 10:58. The sign-off run (``signoff run signoff/sob16.toml -j 4``)
ended at 12:52 and the project's own scripts at 13:29, with status 0. CI ran
beside it until 11:09. The routed DEF has sha256 ``f138388a...``.

Cause and fix
-------------

The first layout of the release 1.6 sources, from a fresh clone of
``970a262``, missed the clock report's cross-ratio skew target at SS:
clk_core to clk_half 112.1 ps and clk_half to clk_core 113.9 ps against 80
(75.1 and 77.7 ps at FF). The tree builder reported that it built a tree to
end up to 46 ps later than it could, because paths into a later tree would
miss hold. It made the clk_half tree 10 levels deep (263 buffers), against
5 to 6 in the product's tree of the same clock, and clk_half arrived at
411.6 ps against 334.4 ps for clk_core. Every other own check that needs
only the layout passed, and its flow ECO met setup by 18.2 ps.

The derivative's tree builder now runs with the option that stops a tree
from waiting for a later one to spare hold cells (``flow/sob16.mk``, through
the tools' make include). The trees then end within 32 ps of each other,
and the hold repair after the tree took the paths into clk_half instead
(1,797 hold buffers at the tree stage and 299 after global routing). The
product's trees are built as before.

Verdict
-------

SIGNOFF OPEN: 28 checks passed in func and shift at SS, TT and FF; goals
open; frozen, antenna, rebuilt, levels and record not applicable. The two
open goals are listed in ``signoff/pending``: ``bench_out_bits_per_cycle``
255.4 against 256 and ``bench_storage_fill_cycles`` 921 against 1,024. Both
faults were caught: ``order_fault_chain_step`` by its case
(``STATUS.early_mismatch is clear, expected set``) and
``overflow_set_at_limit`` by ``test=registers``. The mutant check caught 26
of 30 (86.7%) and 16 of 20 in control logic (80%). The excerpt is
``doc/reports/sob16/signoff.rst``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - limit or goal
     - release 1.6
     - release 1.5
   * - cells: synthesized, placed, registers
     - planned 136,000
     - 131,212, 151,021, 29,295
     - 131,311, 151,332, 29,276
   * - utilization, SLVT share
     - 45 to 53%, at most 32%
     - 50.6%, 8.8%
     - 50.8%, 8.2%
   * - setup, func SS / TT / FF
     - at least 0
     - +8.3 / +121.2 / +180.1 ps
     - +12.3 / +142.6 / +202.4 ps
   * - hold, func SS / TT / FF
     - at least 0
     - +27.1 / +16.7 / +5.2 ps
     - +23.9 / +16.7 / +8.2 ps
   * - hold, shift SS / TT / FF
     - at least 0
     - +27.1 / +16.7 / +9.8 ps
     - +25.4 / +16.7 / +9.1 ps
   * - worst paths
     -
     - setup ``div_align`` to the clk_qtr clock gate's enable (func SS);
       hold ``u_drain_sequencer/line_low[231]`` to
       ``u_drain/gather_data[231]``, clk_core to clk_half (func FF)
     - setup ``cap1_draw[2]`` to engine 1's ``allowed``
   * - insertion at SS (clock report)
     - 350 ps core, 420 ps divided
     - 332.8 ps clk_core (SRAMs 309.2), 336.3 ps clk_half, 320.5 ps clk_qtr
     - 332.1 (307.2), 347.9, 332.0 ps
   * - skew at SS (clock report)
     - 80 ps
     - 41.4 ps clk_core (45.7 with SRAMs), 17.2 ps clk_half, 9.2 ps clk_qtr,
       at most 32.4 ps across ratios
     - 45.0 (60.3), 9.7, 7.8, 54.0 ps
   * - clock slew, TT
     - 60 ps
     - 35.6 ps, func and shift
     - 36.8 ps
   * - power on the workload at SS
     - at most 90.3 mW
     - 85.11 mW, 3.98 mW leakage, 43.32 mW of it the macros' figures
     - 84.68 mW
   * - static IR drop
     - 3% per rail
     - 0.83% VDD, 0.68% VSS
     - 0.76%, 0.51%
   * - wire length, global route overflow
     -
     - 1,510,413 um, 1,978 tracks
     - 1.44341e6 um (``runs/signoff.csv`` before this run)
   * - DRC, router, LVS
     - clean
     - 0, 0, pass
     - 0, 0, pass
   * - coverage
     - 90% of lines and branches
     - 99.57%, 98.99%
     - the same
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 86.7% (26 of 30), 80% (16 of 20)
     - 86.7%, 90%
   * - token delay hidden by storage
     - at least 1,024 core cycles
     - **921, open** (listed)
     - 982
   * - input, output throughput
     - 256 bits per core cycle
     - 256.0; **255.4, open** (listed; 255.5 for an ideal drain)
     - the same

The flow's timing ECO before GDS added 11 cells and resized or moved 44, in
two passes, and left 0 routing violations. It ended at +10.3 ps setup (func
SS) and +10.1 ps hold (func FF and shift FF) in the flow's extraction. The
sign-off's extraction gives the func FF hold end 4.9 ps less.

The mutant survivors are 4, 6, 14 and 20 over all modules, and 99 (the
sequencer's ``dest_nxt``), 102 (``pop`` in the close term of
``unpromised``), 103 (``mismatch_off``) and 109 (engine 1's row valid in
``beat_go``) in control logic, the changes that ``doc/verification.rst``
(Coverage and mutants) gives for the release 1.6 sources.

The project's own scripts
-------------------------

Each ran in this make call on the layout and passed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - four-state reset
     - pass, no control output unknown after reset
   * - scan shift
     - pass, 8 chains of 29,278 flops (chains 0 to 4 at 2,865, chain 5 at
       2,864, chain 6 at 5,922, chain 7 at 6,167), 0 bits wrong
   * - clock report, SS and FF
     - pass, every figure meets its target (above); at FF at most 20.7 ps
       across ratios
   * - cross-ratio slack table
     - pass, no failing end; least setup clk_qtr to clk_core +62.5 ps at
       SS, least hold clk_core to clk_half +10.7 ps at FF
   * - clock gates
     - pass, least setup +148.4 ps (bank queue gates, SS), least hold
       +112.0 ps (bank word gates, FF)
   * - layout target check
     - pass, utilization 50.6%, SLVT 8.8%, keep-out, 8 bank pairs, 1,489
       pins on their sides, 8 scan chains, top layer M7
   * - divider alignment
     - pass, 9 cases each on the RTL, Verilator and the routed netlist
   * - pin order
     - pass, the tables in ``doc/reports/sob16`` unchanged
   * - hand-off views
     - pass, every read-back; the stand-alone constraints within 0.01 ps of
       the sign-off's slack at 124,049 (func) and 124,058 (shift) endpoints

Attempts before this run
------------------------

* ``make VARIANT=sob16 gds`` in a fresh clone of ``970a262`` (07:13) gave
  the layout with the skew miss above (DEF ``117d1272...``). Its sign-off
  run was started three times. Two starts beside the product's release run
  were stopped by a watch on free memory (under 2.5 GB), and the third,
  alone, had passed every check it reached when the session ended, which
  stopped it. That layout is not signed off.
