release-1.5-sob16: the derivative with the RTL repairs, make signoff-sob16
===========================================================================

The derivative ``sob16`` was built from a fresh clone of ``b6c5da2`` with an
empty ``build/`` (a link to a folder of its own under /var/cache) and an empty
home folder, in a bare environment (``env -i`` with PATH, HOME, FLOW_HOME,
PYTHON_EXE, TMPDIR), alone on the machine apart from short simulator runs.

* 23:40 to 23:48: ``make VARIANT=sob16 gds`` (synthesis, scan, placement,
  clock trees, routing, the timing ECO stage and GDS). The routed DEF is
  ``7239b0f9...``, byte-equal to the layout of ``runs/repair-1.rst``. Global
  routing ended with 366 tracks of overflow, detailed routing with 0
  violations.
* 23:48: the clone was fast-forwarded to ``9c9d329``, which removes the
  derivative's mutant row from ``signoff/pending`` and changes the
  verification plan only, and ``make signoff-sob16`` was started. Make
  rebuilt none of the layout's stages (their inputs' content was unchanged).
* 23:48 to 01:29: the sign-off run, four jobs: **SIGNOFF OPEN**, 28 checks
  passed, and only the two listed goals open.
* 01:29 to 01:36: ``make own`` on the layout. Every script passed up to the
  hand-off constraints, whose func SS check failed (below), and ``make``
  exited with 2.
* 02:00 to 02:13: after ``6835211`` (the hand-off writer takes the sign-off's
  reference registers), the clone was fast-forwarded to it and ``make -k
  VARIANT=sob16 sob16-own`` ran every own script again on the same layout and
  sign-off run. The func SS constraints still failed.
* 02:41 to 03:15: after ``9b346e6`` and ``2741da9`` (the writer runs in
  OpenSTA, the sign-off's timer), the clone was fast-forwarded to
  ``2741da9`` and ``make -k VARIANT=sob16 sob16-own`` ran every own script
  again: all passed, and ``make`` exited with 0.

The mutant check of ``9c9d329`` had been run before on the main checkout
(``signoff run signoff/sob16.toml --only lock,design,bench,coverage,mutants``
at ``b6c5da2``, 7 minutes): 26 of 30, 18 of 20 in control logic, and a
failure only for the pending row under which nothing failed any more.

Verdicts
--------

::

    N/A   frozen, rebuilt, antenna, levels, record
    PASS  lock, size, placement, structure, design, grid, equiv, crossings
    PASS  lvs          7 of 7 items passed, 1093 s
    PASS  bench        16 of 16 items passed, 1125 s
    PASS  rtl          6 of 6 items passed, 1490 s
    PASS  coverage     3 of 3 items passed, 1564 s
    PASS  parasitics, electrical, slack (36 of 36), corners, macros
    PASS  power        4 of 4 items passed, 1989 s
    PASS  ir           2 of 2 items passed, 2504 s
    PASS  gatesim      24 of 24 items passed, 4663 s
    PASS  exceptions, constrained, clocks, sdc
    PASS  routing      6 of 6 items passed, 4893 s
    PASS  drc          3 of 3 items passed, 5643 s
    PASS  mutants      2 of 2 items passed, 5861 s
    OPEN  goals        4 of 6 items passed
            fail bench_out_bits_per_cycle: 255.4 (at least 256) [open: ...]
            fail bench_storage_fill_cycles: 982 (at least 1024) [open: ...]
    PASS  faults       2 of 2 items passed, 213 s
    SIGNOFF OPEN sob16 (not signed off): 28 passed; open: goals

The mutant check caught 26 of 30 (86.7%) and 18 of 20 in control logic
(90%). Survivor 0 of the earlier draw, the pad flag of engine 1's waiting
beat, is now caught by ``test=cases`` (``waiting_entry_in_closing_slot_16``).
The survivors are 4, 6, 14 and 20, and 98 and 101 in control logic, for the
reasons in the verification plan (Coverage and mutants). Both faults were
caught. The excerpt is ``doc/reports/sob16/signoff.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - release 1.5 (sob16)
     - release 1.4
   * - outline, utilization
     - 71,232 um2 (frozen goal)
     - 336.0 x 212.0 um, 50.8% of the 68,864 um2 core
     - the same, 50.7%
   * - cells
     - planned 136,000, at most 204,000
     - 131,311 synthesized, 151,332 placed, 29,276 registers
     - 130,847, 150,852, 29,260
   * - SLVT share
     - at most 32%
     - 8.2% placed (12,451 of 151,332)
     - 10.0%
   * - setup, func SS / TT / FF
     - at least 0
     - +12.3 / +142.6 / +202.4 ps
     - +18.4 / +129.5 / +185.2 ps
   * - hold, func SS / TT / FF
     - at least 0
     - +23.9 / +16.7 / +8.2 ps
     - +27.5 / +15.7 / +7.4 ps
   * - setup, shift SS / TT / FF
     - at least 0
     - +5346.3 / +5793.4 / +6040.3 ps
     - +5242.2 / +5727.6 / +5994.8 ps
   * - hold, shift SS / TT / FF
     - at least 0
     - +25.4 / +16.7 / +9.1 ps
     - +27.5 / +15.7 / +8.0 ps
   * - worst setup path, func SS
     -
     - ``cap1_draw[2]`` to ``u_capture/u_engine1/allowed``
     -
   * - insertion at SS (clock report)
     - 350 ps core, 420 ps divided
     - 332.1 ps clk_core (SRAMs 307.2), 347.9 ps clk_half, 332.0 ps clk_qtr
     - 341.8 (311.8), 347.6, 323.1 ps
   * - skew at SS (clock report)
     - 80 ps
     - 45.0 ps clk_core (60.3 with SRAMs), 9.7 ps clk_half, 7.8 ps clk_qtr,
       at most 54.0 ps across ratios
     - 37.9 (46.6), 15.5, 12.7, 37.0 ps
   * - clock slew
     - 60 ps at TT
     - 36.8 ps, func and shift
     - 37.9 ps func
   * - port clock skew at SS
     - 47.2 ps core, 94.3 ps half, 188.6 ps qtr
     - 10.4, 4.3 and 2.2 ps
     - 8.3, 4.5 and 3.5 ps
   * - power on the workload at SS
     - at most 90.3 mW
     - 84.68 mW, 3.93 mW leakage, 43.15 mW of it the macros' figures
     - 85.46 mW
   * - static IR drop
     - 3% per rail
     - 0.76% VDD, 0.51% VSS
     - 0.80%
   * - DRC, router, LVS
     - clean
     - 0, 0, pass
     - 0, 0, pass
   * - coverage
     - 90% of lines and branches
     - 99.57%, 98.99%
     - 99.56%, 98.97%
   * - mutants
     - 85% of 30, 70% of 20 in control
     - 86.7% (26 of 30), 90% (18 of 20)
     - 86.7%, 95%
   * - token delay hidden by storage
     - at least 1,024 core cycles
     - **982, open** (listed)
     - 982 (the goal was then 960)
   * - input, output throughput
     - 256 bits per core cycle
     - 256.0; **255.4, open** (listed; 255.5 for an ideal drain)
     - the same
   * - token forwarding on the workload
     - at most 4 clk_qtr cycles
     - 2
     - 2

Own scripts
-----------

Third pass (``make -k VARIANT=sob16 sob16-own`` at ``2741da9``): every
script passed, as listed below for the second pass, and the four stand-alone
constraint files are within 0.01 ps of the sign-off's slack at every one of
123,973 to 123,982 endpoints (func SS 0.01, func FF 0.01, shift SS 0.00,
shift FF 0.01 ps).

Second pass (``make -k VARIANT=sob16 sob16-own`` at ``6835211``):

* four-state reset run: PASS, no control output unknown after reset;
* scan shift: PASS, 8 chains of 29,259 flops (chains 0 to 4 2,862 each,
  chain 5 2,860, chain 6 5,922, chain 7 6,167), each shifted with its traced
  length and polarity, 0 bits wrong;
* clock report at SS and FF: every figure meets its target;
* cross-ratio slack table at SS and FF: no failing path (least at SS:
  clk_qtr to clk_core setup +69.5 ps); clock gates' checks: least setup
  180.8 ps and hold 165.7 ps at SS, least hold 76.7 ps at FF;
* layout check: placed, utilization 50.8%, SLVT 8.2%, keep-out, macro
  orientation (8 bank pairs), pin sides (1,489 pins), scan chains (8 of
  29,259 flops), routing layers (top M7): all PASS;
* divider alignment on the RTL, Verilator and the routed netlist: PASS, 9
  cases each;
* pin order: PASS;
* hand-off views: LEF, Liberty at SS and FF, GDS read back, PASS; the
  stand-alone constraints against the sign-off's slack at every endpoint:
  func FF largest difference 0.99 ps, shift SS 0.98 ps, shift FF 0.44 ps,
  PASS; **func SS FAIL**, 563 endpoints differ by more than 2.0 ps, largest
  2.40 ps.

The func SS misses are the 563 output ports of the clk_half domain
(``fab_data``, ``fab_addr``, ``fab_dw_en``, ``fab_valid``), all at the max
side and all pessimistic: the stand-alone constraints give 2.44 to 2.45 ps
less slack than the sign-off. A probe (``report_checks`` on ``fab_data[511]``
with the hand-off constraints, then with that port's delay set at the
reference register as the sign-off does) gives 693.6 and 696.2 ps, the
sign-off's figure: the sign-off's capture arrival at the reference register
is 2.4 ps later than the late arrival that the writer adds to the budget.
In the first pass the writer had picked its own reference registers
(``u_drain/u_line_buffer/g_entry[4].entry[176]`` for clk_half, where the
sign-off took ``entry[315]``), and the check failed at 883 endpoints with up
to 2.57 ps, the register port's inputs 2.05 ps optimistic among them; with
the sign-off's registers only the pessimistic output misses remained.

The rest was the timer. In a session of the layout tool, reading the
database or the netlist alike, ``report_arrival`` gave that register's late
arrival as 376.91 ps; OpenSTA gave 379.26 ps on the same netlist, SPEF,
libraries and constraints (the clock root's arrivals agreed within 0.05 ps),
and 379.26 less the root's 142.11 is the offset that reproduces the
sign-off's 696.2 ps. With the writer in OpenSTA (third pass) the miss is
gone.

The same writers on the product's release 1.5 layout and sign-off run (a
clone of ``0035bab`` fast-forwarded, ``make -k own``): at ``6835211`` every
own script passed, with the constraints' largest differences 1.00 ps (func
SS), 0.38 ps (func FF), 0.58 ps (shift SS) and 0.18 ps (shift FF), against
1.51 ps at func SS in ``runs/release-1.5.rst``; at ``2741da9`` every own
script passed, with 0.00, 0.01, 0.01 and 0.01 ps. ``make handoff-fails`` at
``6835211`` showed each read-back failing on its broken copy (the shifted
clk_core budgets by up to 25.65 ps at 1,189 endpoints).
