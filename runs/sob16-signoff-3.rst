sob16-signoff-3: the first release run of the derivative
========================================================

``make signoff-sob16`` ran in a fresh clone of commit ``2956700`` with an
empty ``build/`` and an empty home folder, in a bare environment, on four
sign-off jobs, from 03:34 to 05:49. Synthesis, scan, placement, clock trees,
routing, the timing ECO stage and GDS took 7 minutes (to 03:41), the sign-off
run 114 minutes (to 05:35) and the project's own scripts 14 minutes.
``make`` exited with 2.

The run gave SIGNOFF FAIL, so it did not make release 1.4: the mutant score
missed its limit, and four checks hit the tool's time-out and gave no figure.
Every other check passed in func and shift at SS, TT and FF, and only the
output goal is open, for the product's cause. The fixes below went into the
release run of ``runs/release-1.4.rst``; the layout's inputs are unchanged
by them.

An earlier start in another fresh clone of the same commit ran beside the
product's ``make signoff`` and was ended by the kernel's out-of-memory killer
six minutes into its sign-off run. The machine has 47 GB, and the
derivative's sign-off process alone holds 17 GB. This run therefore ran without the
product's, but beside CI (04:16 to 04:37) and, from 04:41 to 04:58, beside a
product sign-off start that was stopped for memory.

Verdicts
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  grid         7 of 7 items passed, 138 s
    PASS  design       14 of 14 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 333 s
    PASS  crossings    3 of 3 items passed, 434 s
    PASS  lvs          7 of 7 items passed, 670 s
    PASS  coverage     3 of 3 items passed, 678 s
    PASS  bench        16 of 16 items passed, 1113 s
    PASS  power        4 of 4 items passed, 1820 s
    PASS  parasitics   3 of 3 items passed, 1984 s
    PASS  electrical   13 of 13 items passed, 1984 s
    PASS  slack        36 of 36 items passed, 1990 s
    PASS  corners      11 of 11 items passed, 1990 s
    PASS  macros       11 of 11 items passed, 2022 s
    PASS  rtl          6 of 6 items passed, 2023 s
    PASS  ir           2 of 2 items passed, 2488 s
    PASS  gatesim      24 of 24 items passed, 4844 s
    PASS  routing      6 of 6 items passed, 5554 s
    ERROR sdc          0 of 1 items passed, 5662 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 5662 s
    ERROR constrained  0 of 1 items passed, 5662 s
    ERROR clocks       0 of 1 items passed, 5662 s
    PASS  drc          3 of 3 items passed, 6488 s
    FAIL  mutants      1 of 2 items passed, 6672 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
    PASS  faults       2 of 2 items passed, 191 s
    SIGNOFF FAIL sob16 (not signed off): 23 passed; failed: mutants, clocks, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Both faults were caught: ``order_fault_chain_step`` by its case, and
``overflow_set_at_limit`` by ``test=registers`` (``OVERFLOW`` read wrong).

Timing audit time-out
---------------------

``sdc``, ``exceptions``, ``constrained`` and ``clocks`` share one timing
audit per mode at SS. The func audit ran from 04:14 to 05:13, 59.6 minutes,
and the shift audit had not finished when the 60-minute time-out ended it,
so the four checks failed without a figure. The runs beside it took CPU and
memory for part of that hour, and the derivative has 150,852 placed cells
against the product's 140,240. ``signoff/sob16.toml`` now sets ``patience =
3`` (``7602d54``).

Mutants
-------

The sample's survivors are those of ``runs/sob16-signoff-2.rst``: 0, 6, 14,
20 and 30. The case of ``runs/sob16-mutant-1.rst``
(``pad_flag_behind_held_beat_16``) does not catch survivor 0, although it
failed on the hand mutant of that record. The hand mutant inverted the pad
flag where ``bw`` is loaded. The sign-off mutant inverts the flop's output
for every reader, including the flop's own hold path (``mutated.v`` of the
run, ``_08072_ = _03797_ ^ on[0]`` feeding both ``b2`` and the next value of
``bw``), so the stored flag toggles in every cycle that ``bw`` holds, and
``b2`` takes the true or the inverted flag by the parity of the wait. The
case played on the mutant model of the run
(``+test=cases +signoff_mutant=0``) passes with engine 1 started 0 to 3
cycles later, and 400 random variants of it caught nothing.

In those variants engine 0's draw 0 opens only at cycle 3000, so the oldest
open draw stays draw 0 while engine 1's draw 1 closes. A wrong pad flag that
names draw 1 therefore never meets the close pointer, and the flag that
toggles while the entry holds lets draw 1 close on a cycle where it reads 0.
The new case ``draw_closes_behind_waiting_entry_16`` (``576dfd4``) closes
engine 0's draw first, so that draw 1 is the oldest open draw while draw 2's
first beat waits in the entry. Engine 0 starts after 2,801 cycles, which
makes that wait odd, and the beat then needs a row for a chain that holds 61
rows. On the run's mutant model the case fails with survivor 0 (token of
draw 1 sent 39 clk_qtr cycles after it arrived) and passes on the unchanged
design, with simulator seeds 1 and 2 and without random reset values, alone
and after the whole index. With engine 0 started after 2,690 to 2,712
cycles, the mutant fails at every odd start and passes at every even one,
and the unchanged design passes at all. A copy of the capture engine that
models the toggling flag gave the same pattern in the RTL bench. With the
case, ``make sob16-bench VARIANT=sob16`` passes 16 of 16 items.

Known misses found on the way
-----------------------------

While survivors were sought, random runs with seeds other than the bench's
were played on the run's model of the unchanged design. Ten of seeds 1 to
400 fail on the derivative, and nine of those ten on the product: late tokens
(10 to 143 clk_qtr cycles against four) in full storage, and ``CREDIT`` at
rest 1 to 4 below the credits returned and not spent. ``doc/verification.rst``
(Known misses) lists them, and ``tests/findings/token_late_pad_without_row``
builds the late token on the product. They are open in release 1.3 and in
the derivative.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - sob16-signoff-3
   * - outline, die area
     - 71,232 um2 (frozen, ``signoff/sob16.toml``)
     - 336.0 x 212.0 um, 71,232 um2
   * - utilization
     - 53% planned
     - 50.7% of the 68,864 um2 core (layout check and sign-off)
   * - cells
     - planned 136,000, at most 204,000
     - 130,847 synthesized, 130,491 logic cells, 150,852 placed, 29,260
       registers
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
     - not measured (audit time-out)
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
     - **83.3% (25 of 30), fail**; 95% (19 of 20)
   * - token delay hidden by storage
     - at least 960 core cycles
     - 982
   * - input, output throughput
     - 256 bits per core cycle
     - 256.0; **255.4, open** (255.5 for an ideal drain)
   * - token forwarding
     - at most 4 clk_qtr cycles
     - 2 on the workload; late in the known misses above

Release 1.3 against this run
----------------------------

The release 1.3 column is from ``doc/reports/release_compare.rst`` and
``runs/release-1.3.rst``, this run's from its report and clock report.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (ECO)
     - sob16-signoff-3
   * - verdict
     - OPEN
     - FAIL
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
     - 25 of 30, 19 of 20
   * - storage fill
     - 735 core cycles
     - 982 core cycles
   * - input, output throughput
     - 256.0, 255.4
     - 256.0, 255.4

The project's own scripts
-------------------------

Each ran in this make call on the derivative's layout and passed, except the
excerpt:

* Four-state reset simulation: no control output unknown after reset.
* Scan shift through the routed netlist: 8 chains of 29,243 flops (six of
  2,860 to 2,862, then 5,922 and 6,151), 0 bits wrong.
* Clock report at SS and FF, every figure within its target (above; at FF
  225.9 ps clk_core, 230.9 and 220.2 ps divided).
* Cross-ratio slack table at SS and FF, 0 failing ends in every group. Least
  setup 86.1 ps (clk_qtr to clk_core, SS), least hold 11.0 ps (clk_core to
  clk_half, FF).
* Clock gates' enable checks: least setup 187.4 ps at SS, hold 102.7 ps at FF.
* Layout check: 50.7% of the 68,864 um2 core, 10.0% SLVT, no cell within
  1 um of a macro, 8 bank pairs facing their channels, 1,489 pins on their
  sides, 8 chains of 29,243 flops, routing up to M7.
* Divider alignment on the RTL, in Verilator and on the routed netlist: 9
  cases each.
* Pin order: every signal pin on the edge of its group.
* Hand-off views in ``build/sob16/handoff``: LEF, both Liberty views and the
  GDS read back, and each mode and corner's constraints compared with
  sign-off over 123,918 endpoint slacks, largest difference 1.31 ps against
  2 ps.
* ``scripts/signoff_excerpt.py`` failed, since the report has no clock figure
  (``clock_latency_ns``). ``doc/reports/sob16/signoff.rst`` is still the
  excerpt of ``runs/sob16-signoff-2.rst``.

The product in the same clone
-----------------------------

``make final gds eco-final`` in the same clone rebuilt the product's base and
ECO routed DEFs byte-equal to release 1.3's (``ce236e3a...`` and
``9a051480...``), and so did the first phase of ``make signoff`` in a second
fresh clone of ``2956700``. CI (``.ci/run``) passed in a third fresh clone of
``2956700`` with no home folder and a bare environment, in 1,240 s, beside
this run's sign-off.

The product's ``make signoff`` did not finish in this session. Its first
start was stopped to leave the memory to this run, its second was ended by
the out-of-memory killer beside this run, and its third, alone at commit
``471a582``, passed lock, size, placement, structure, grid, design, equiv,
crossings, lvs and coverage before it was stopped at 06:15 to leave the
machine to the release run. The fault entry that the ECO configuration gained
(``overflow_set_at_limit``) was played alone
(``signoff run signoff/sob_eco.toml --only lock,faults``): ``test=registers``
catches it (``OVERFLOW reads 00000006 ... expected 4``).

Not checked
-----------

Chip-level flat timing of the derivative was not run.
