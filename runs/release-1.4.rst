release-1.4: the 16-bank derivative, make signoff-sob16 from a fresh clone
==========================================================================

``make signoff-sob16`` ran in a fresh clone of commit ``5ad1dab`` with an
empty ``build/`` and an empty home folder, in a bare environment, on four
sign-off jobs, alone on the machine, from 06:15 to 08:08 (153 minutes).
Synthesis, scan, placement, clock trees, routing, the timing ECO stage and
GDS took 7 minutes (to 06:22), the sign-off run 96 minutes (to 07:58) and the
project's own scripts 10 minutes. ``make`` exited with 0.

Release 1.4 is this run. It gave SIGNOFF OPEN: 28 checks passed in func and
shift at SS, TT and FF, and only the output goal is open, which
``signoff/pending`` lists under ``sob16:goals:bench_out_bits_per_cycle``
with the product's cause. ``signoff run --release`` was not run, since an
item is open.

Against the first release run (``runs/sob16-signoff-3.rst``, commit
``2956700``), this commit adds ``patience = 3`` to ``signoff/sob16.toml``
and the case ``draw_closes_behind_waiting_entry_16`` to
``sob16/cases.patch``. The routed DEF is the same byte for byte
(``da7ce9a0...``), and so is every figure of the report and of the own
scripts but the checks that these two changes touch.

Verdicts
--------

::

    PASS  lock, size, structure, placement, grid, design, equiv, crossings
    PASS  coverage     3 of 3 items passed, 1191 s
    PASS  lvs          7 of 7 items passed, 1368 s
    PASS  rtl          6 of 6 items passed, 1426 s
    PASS  bench        16 of 16 items passed, 1429 s
    PASS  parasitics, electrical, slack (36 of 36), corners, macros
    PASS  power        4 of 4 items passed, 1887 s
    PASS  ir           2 of 2 items passed, 2860 s
    PASS  gatesim      24 of 24 items passed, 4226 s
    PASS  clocks       16 of 16 items passed, 4634 s
    PASS  exceptions   3 of 3 items passed, 4634 s
    PASS  constrained  19 of 19 items passed, 4635 s
    PASS  sdc          21 of 21 items passed, 4636 s
    PASS  routing      6 of 6 items passed, 4801 s
    PASS  drc          3 of 3 items passed, 5390 s
    PASS  mutants      2 of 2 items passed, 5604 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
    PASS  faults       2 of 2 items passed, 122 s
    SIGNOFF OPEN sob16 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The timing audits at SS took 46 minutes in func and 48 in shift, inside the
tripled time-out. The clock slew is 37.9 ps at TT in func, at the divider's
flop in the hub, against 61.2 ps in ``runs/sob16-signoff-2.rst`` before the
48 um last trunk stage. The mutant check caught 26 of 30 (86.7%), survivor 0
by ``test=cases`` with the new case, and 19 of 20 in control logic (95%).
Survivors 6, 14, 20 and 30 stay, for the reasons in ``doc/verification.rst``
(Derivative sob16). Both faults were caught, ``overflow_set_at_limit`` by
``test=registers``. The excerpt is ``doc/reports/sob16/signoff.rst``.

Targets and figures
-------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.4
   * - outline, die area
     - 71,232 um2 (frozen goal, ``signoff/sob16.toml``)
     - 336.0 x 212.0 um, 71,232 um2
   * - utilization
     - 53% planned
     - 50.7% of the 68,864 um2 core
   * - cells
     - planned 136,000, at most 204,000
     - 130,847 synthesized, 150,852 placed, 29,260 registers
   * - SLVT share
     - at most 32%
     - 10.0% placed (15,137 of 150,852)
   * - setup, func SS / TT / FF
     - at least 0
     - +18.4 / +129.5 / +185.2 ps
   * - hold, func SS / TT / FF
     - at least 0
     - +27.5 / +15.7 / +7.4 ps
   * - setup, shift SS / TT / FF
     - at least 0
     - +5242.2 / +5727.6 / +5994.8 ps
   * - hold, shift SS / TT / FF
     - at least 0
     - +27.5 / +15.7 / +8.0 ps
   * - hold against the flow's extraction
     - 3.5 ps of margin
     - +10.2 ps in the flow's ECO stage, +7.4 ps at sign-off
   * - insertion at SS (clock report)
     - 350 ps core, 420 ps divided
     - 341.8 ps clk_core (SRAMs 311.8), 347.6 ps clk_half, 323.1 ps clk_qtr
   * - skew at SS (clock report)
     - 80 ps
     - 37.9 ps clk_core (46.6 with SRAMs), 15.5 ps clk_half, 12.7 ps
       clk_qtr, at most 37.0 ps across ratios
   * - clock slew
     - 60 ps at TT
     - 37.9 ps func, 36.6 ps shift
   * - port clock skew at SS
     - 47.2 ps core, 94.3 ps half, 188.6 ps qtr
     - 8.3, 4.5 and 3.5 ps
   * - power on the workload at SS
     - at most 90.3 mW
     - 85.46 mW, 4.05 mW leakage, 43.24 mW of it the macros' figures
   * - static IR drop
     - 3% per rail
     - 0.80% VDD, 0.77% VSS
   * - DRC, router, LVS
     - clean
     - 0, 0, pass
   * - coverage
     - 90% of lines and branches
     - 99.56%, 98.97%
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 86.7% (26 of 30), 95% (19 of 20)
   * - token delay hidden by storage
     - at least 960 core cycles
     - 982
   * - input, output throughput
     - 256 bits per core cycle
     - 256.0; **255.4, open** (255.5 for an ideal drain)
   * - token forwarding
     - at most 4 clk_qtr cycles
     - 2 on the workload; late in full storage, a known miss (below)

Release 1.3 against release 1.4
-------------------------------

The release 1.3 column is from ``doc/reports/release_compare.rst`` and
``runs/release-1.3.rst``, since that run's report was not kept on this
machine and ``scripts/release_compare.py`` needs both reports. The release
1.4 column is from this run's report and clock report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (ECO)
     - release 1.4 (sob16)
   * - verdict
     - OPEN
     - OPEN
   * - macros
     - 12 banks and 2 count SRAMs
     - 16 banks and 2 count SRAMs
   * - outline, utilization
     - 310 x 196 um, 52.1%
     - 336 x 212 um, 50.7%
   * - cells placed, synthesized, registers
     - 140,240; 124,604; 27,982
     - 150,852; 130,847; 29,260
   * - standard-cell area
     - 21,657.8 um2
     - 23,235.5 um2
   * - power on the workload at SS, leakage
     - 75.37 mW, 2.93 mW
     - 85.46 mW, 4.05 mW
   * - setup, func SS / TT / FF
     - +12.2 / +136.1 / +194.4 ps
     - +18.4 / +129.5 / +185.2 ps
   * - hold, func SS / TT / FF
     - +28.2 / +17.7 / +6.6 ps
     - +27.5 / +15.7 / +7.4 ps
   * - setup, shift SS / TT / FF
     - +5535.5 / +5922.2 / +6133.7 ps
     - +5242.2 / +5727.6 / +5994.8 ps
   * - hold, shift SS / TT / FF
     - +28.2 / +17.7 / +10.0 ps
     - +27.5 / +15.7 / +8.0 ps
   * - insertion at SS, clk_core, SRAMs, clk_half, clk_qtr (clock report)
     - 348.2, 321.6, 359.0, 332.0 ps
     - 341.8, 311.8, 347.6, 323.1 ps
   * - clk_core skew with SRAMs; worst cross-ratio skew (SS, clock report)
     - 48.9 ps; 43.4 ps
     - 46.6 ps; 37.0 ps
   * - static IR drop, worst rail
     - 0.68%
     - 0.80%
   * - DRC, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - coverage, lines and branches
     - 99.56%, 98.97%
     - 99.56%, 98.97%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - clock slew at TT, func (sign-off)
     - under 60 ps (clocks passed)
     - 37.9 ps
   * - storage fill
     - 735 core cycles
     - 982 core cycles
   * - input, output throughput
     - 256.0, 255.4
     - 256.0, 255.4

The project's own scripts
-------------------------

Each ran in this make call on the derivative's layout and passed, with the
same figures as in ``runs/sob16-signoff-3.rst``:

* Four-state reset simulation: no control output unknown after reset.
* Scan shift through the routed netlist: 8 chains of 29,243 flops (six of
  2,860 to 2,862, then 5,922 and 6,151), 0 bits wrong.
* Clock report at SS and FF, every figure within its target (at FF 225.9 ps
  clk_core, 230.9 and 220.2 ps divided).
* Cross-ratio slack table at SS and FF, 0 failing ends in every group. Least
  setup +86.1 ps (clk_qtr to clk_core, SS), least hold +11.0 ps (clk_core to
  clk_half, FF).
* Clock gates' enable checks: least setup 187.4 ps at SS, least hold 102.7 ps
  at FF.
* Layout check: 50.7% of the core, 10.0% SLVT, no cell within 1 um of a
  macro, 8 bank pairs facing their channels, 1,489 pins on their sides, 8
  chains of 29,243 flops, routing up to M7.
* Divider alignment on the RTL, in Verilator and on the routed netlist: 9
  cases each.
* Pin order: every signal pin on the edge of its group; the tables in
  ``doc/reports/sob16`` did not change.
* Hand-off views in ``build/sob16/handoff``: LEF (336.0 x 212.0 um, 1,491
  pins), both Liberty views (1,489 signal pins) and the GDS read back, and
  each mode and corner's constraints compared with sign-off over 123,909 to
  123,918 endpoint slacks, largest difference 1.56 ps against 2 ps.

The product
-----------

The product's inputs changed after release 1.3 (``signoff/sob_eco.toml``
gained the fault ``overflow_set_at_limit``, and the flow scripts, make rules
and findings changed), so its ``make signoff`` must run again. It did not
finish in this session. Two sign-off runs of 17 GB and 12 GB in their main
processes alone, with their timing sessions, do not fit side by side in the
machine's 47 GB, and the product's takes about 200 minutes alone
(``runs/release-1.3.rst``), more than was left after this run. Its three
starts (``runs/sob16-signoff-3.rst``) ended early, the last after it had
passed lock, size, placement, structure, grid, design, equiv, crossings, lvs
and coverage. What stands for the product instead:

* Its base and ECO routed DEFs rebuilt byte-equal to release 1.3's
  (``ce236e3a...``, ``9a051480...``) with ``make final gds eco-final`` in a
  fresh clone of ``2956700``, and again in a second clone. The commits since
  change no input of the product's layout.
* The new fault was played on the ECO configuration
  (``signoff run signoff/sob_eco.toml --only lock,faults``) and caught by
  ``test=registers``.
* CI (``.ci/run``) passed in a fresh clone of ``5ad1dab`` with no home folder
  and a bare environment, alone, in 955 s, after passing at ``2956700`` in
  1,240 s beside a sign-off run.

Known misses
------------

Random runs with seeds other than the bench's fail on both designs: late
tokens in full storage and ``CREDIT`` at rest below the credits returned
(``doc/verification.rst``, Known misses; ``make findings`` fails on
``token_late_pad_without_row``). They are open in release 1.3 and in release
1.4, and the sign-off's bench, which runs seed 2, does not see them.

Not checked
-----------

Chip-level flat timing of the derivative was not run. The product's whole
sign-off was not rerun (above).
