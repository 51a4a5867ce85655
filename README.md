# sob: stream-out ordering buffer

`sob` holds one graphics die's stream-out data until the ordering token gives
it a place in memory. Two geometry engines send 128-bit beats to a capture
unit, which sorts them into four stream-out buffers and counts each draw's
dwords. The data waits in SRAM banks until the token engine knows where this
die's part of each draw goes, from the token that travels round the four dies
of the GPU or from an early sum of the sizes that the other dies announce. The
drain then writes it to the memory fabric in 64-byte lines. The block is
implemented flat in ASAP7 on a 943 ps core clock and the two clocks that it
gates from it (÷2 and ÷4), with `N_BANKS = 12` bank macros of 256x64 and two
64x28 count macros, on a 310 x 196 um outline. Its derivative `sob16`, with
16 bank macros on a 336 x 212 um outline, is built beside it (see Derivative
sob16 below).

![Routed layout](doc/layout.png)

The picture is the routed design of release 1.7 (`make layout-picture-final`):
the bank field in the middle, the count SRAMs on the west side, capture along
the south edge, the token engine and register port along the north edge, the
drain in the east strip, and the M7 supply straps. Signal wires and fill are
not drawn.

## Release 1.7

Release 1.7 is the product of this commit, and the derivative `sob16` is
built from the same sources (below). It mends three faults of release 1.6's
RTL, none of which lost or doubled data:

* Capture promised rows only while the free rows exceeded the promised ones
  by 21, so storage hid 690 core cycles of token delay at 12 banks (921 at
  16), against 735 (982) in release 1.5. The engines now report the rows
  that their words on their way still take, one a chain at most, and the
  allocator promises rows against those in the same cycle. Storage hides 738
  core cycles at 12 banks and 988 at 16.
* Capture's record of the token draw's counts skipped the next draw's close
  while a token waited with its own, so a token 8 core cycles after edge `L`
  could need a count read behind another close and rise a clk_qtr cycle
  late. The record now has two entries.
* The allocator searched for a row every second cycle, so where one engine
  started rows on its four buffers in consecutive cycles the fourth found no
  row and ready fell for no listed condition. It now searches every cycle.

`doc/microarchitecture.rst` (Reserve rule, Token engine) gives the rules, and
`doc/verification.rst` (Release 1.7 cases) the late-token run's new bounds and
the cases, each failing on the release 1.6 sources and passing with the
repair (`runs/bench-9.rst`). `ready_low_at_row_takes`, the known miss of
release 1.6, is one of them, and no known miss of the RTL is listed.

The sources are release 1.2's RTL, bench and cases in `rtl/`, `tb/` and
`tests/cases/`, which stay as they are, with patches applied to a copy in
`build/src` (`make src`): `eco/overflow_rtl.patch` and
`eco/overflow_tests.patch` (the `OVERFLOW` register of release 1.3),
`repair/rtl.patch` and `repair/tests.patch` (release 1.5),
`repair/ready_rtl.patch` and `repair/ready_tests.patch` (release 1.6), then
`repair/rows_rtl.patch` and `repair/rows_tests.patch` (release 1.7).
`design.json` names the copy. The product is laid out anew from it, and
`make signoff` signs it off with `signoff/sob.toml`.

**The product is not signed off.** `make signoff` from a fresh clone of
`902cb45` (`runs/release-1.7.rst`; later commits add documents and records)
gave SIGNOFF OPEN, with 28 checks passed in func and shift at SS, TT and FF,
both sign-off faults caught, and only the two listed goals below open. Worst setup is +18.4 ps (func SS), worst hold +9.5 ps (func FF)
and +9.7 ps (shift FF), power 77.6 mW against the 93.0 goal, IR drop 0.66%,
DRC and router clean, and the mutant check caught 26 of 30 and 17 of 20 in
control logic, with 99.47% of lines and 98.88% of branches covered. The project's own clock report misses one
target: clk_core insertion is 350.5 ps at SS against 350 ps (342.6 ps in
release 1.6), with every skew figure inside its target, so `make signoff`
fails on it, and the cross-ratio slack table and the clock gates'
checks, which follow the clock report in one make step, did not run. Every
other own script of `make own` passed on the layout: the four-state reset
run, the scan shift of 8 chains and 28,118 flops, the layout target check,
divider alignment on the RTL and the routed netlist, the pin order
(unchanged), and the hand-off views, each read back, with 118,193 to 118,202 endpoint slacks a mode and corner
within 0.01 ps of the sign-off's.
`make findings` passes, since no known miss is listed.

The output goal, 255.4 against 256 bits per core cycle, stays open and is
listed in `signoff/pending` with its cause. Of the workload window's 5 lost
line slots, 4 are lost by an ideal drain too (255.5), because the drain has
caught up with a long draw of one engine that still arrives at half the
output rate, and 1 follows a draw of 128 bytes, under the 256 bytes of the
Throughput conditions (`runs/rate-1.rst`, specification, Draw changes). The
token delay that storage hides, 738 core cycles against the requirement's
768 (64 a bank), is missed and listed too: 8 reserve rows and 8 open rows of
each bank's 256 stay out of a late draw's reach, and capture's ready falls
once the free rows no longer cover the reserve and the rows owed to words on
their way (735 in release 1.5).

Known misses (`doc/verification.rst`, Known misses): with seeds other than
the bench's, some runs fail on the bench's own checks, on the release 1.5
sources too, and the bench is not changed for them. `CREDIT` is read while
the fabric still returns credits. `+test=reset_core` seeds 4, 6, 7 and 10
expect a beat at the core reset's end while the slot rule holds both ports.
The reference model of `+test=reset_half` seeds 3, 4, 5, 7 and 8 anchors each
half reset's window of lost lines at the first reset's draws. Random seeds 1
to 400 send no late token at 12 or 16 banks (`runs/bench-9.rst`). Up to three
of the reserve rows can wait in the other engine's allocator registers, so the
oldest draw's engine can run out of rows and its draw then waits for the drain
after its token; ready stays low meanwhile, and no case shows a late token for
it.

Earlier releases are rebuilt from their own commits: check one out in a fresh
clone and run `make signoff`. Release 1.6 of the product is `970a262`
(`runs/release-1.6.rst`) and of the derivative `c6b0c73`
(`runs/release-1.6-sob16.rst`). Release 1.5 of the product is `0035bab`
(`runs/release-1.5.rst`) and of the derivative `9c9d329`
(`runs/release-1.5-sob16.rst`). Release 1.3 (`4ba6541`,
`runs/release-1.3.rst`) was made by an ECO on release 1.2's routed database
(`doc/eco.rst`). Its scripts and configuration (`eco/eco.mk`,
`eco/overflow.tcl`, `eco/cones.py`, `eco/hold_correlation.py`,
`eco/design.json`, `signoff/sob_eco.toml`) stay in the tree outside the build
and CI, and run at `3354fc9`, where `make signoff` builds release 1.2's base
and the ECO on it and signs off both (`runs/product-rerun-1.rst`). Release
1.2 is `7c5c030` (`runs/release-1.2.rst`) and release 1.1 `e45c47b`
(`runs/release-1.1.rst`). The derivative's release 1.4 is `5ad1dab`
(`runs/release-1.4.rst`).

## Targets and results

Every figure is from the release-1.7 run (`runs/release-1.7.rst`, fresh clone
of `902cb45`) unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period | 943 ps | met in both modes at SS, TT and FF: worst setup +18.4 ps (func SS), worst hold +9.5 ps (func FF) and +9.7 ps (shift FF), routed and extracted | release-1.7 |
| clk_half, clk_qtr | 1,886 ps, 3,772 ps | met at every corner (release-1.7 slack check); the cross-ratio table of `doc/reports/slack_table.rst` is release 1.6's | release-1.7, release-1.6 |
| clock gating checks | met | least setup +168.1 ps, least hold +108.3 ps, `make gate-checks` | release-1.6 |
| input throughput | 256 bits per core cycle | 256.0 | bench-9 (`+test=workload`) |
| output throughput | 256 bits per core cycle | **255.4, open**; 255.5 for an ideal drain on the same traffic (`runs/rate-1.rst`) | bench-9 (`+test=workload`) |
| token forwarding | within 4 clk_qtr cycles of arrival, or 28 core cycles after edge `L` | 2 in the workload; every case and run of the bench within the bound, with edge `L` taken from `capN_ready`; random seeds 1 to 400 at 12 and 16 banks too | bench-9 |
| token delay hidden by storage | 64 core cycles per bank: 768 at 12 banks | **738, missed**: 8 reserve and 8 open rows of each bank's 256 stay out of a late draw's reach (`doc/specification.rst`, Sizes; `doc/microarchitecture.rst`, Reserve rule); listed in `signoff/pending` | bench-9 (`+test=late`) |
| power | at most 93.0 mW on the workload at SS | 77.6 mW, 3.28 mW leakage (76.4 in release 1.6) | release-1.7 |
| cells | planned 117,000 | 127,333 synthesized; 144,001 placed with taps, scan, tree, port buffers and repair | release-1.7 |
| SLVT share | at most 32% | 7.3% routed | release-1.7 |
| utilization | 53% | 52.6% on 310 x 196 um | release-1.7 |
| insertion delay | 350 ps core, 420 ps divided, registers and SRAMs | **350.5 ps core, missed by 0.5 ps** (SRAMs 317.7), 329.1 and 335.5 ps divided, SS | release-1.7 layout (clock report) |
| skew | 80 ps | at most 43.6 ps within a domain with the SRAMs and 20.1 ps across ratios, SS | release-1.7 layout (clock report) |
| clock slew | 60 ps at TT | 39.8 ps | release-1.7 |
| static IR drop | 3% per rail | 0.66% worst rail | release-1.7 |
| DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | release-1.7 |
| coverage | 90% of lines and branches | 99.47% lines, 98.88% branches | release-1.7 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30); 85% in control (17 of 20) | release-1.7 |
| scan | every flop on a chain | 8 chains of 28,118 flops, each shifted in simulation | release-1.7 |
| divider alignment | clk_half and clk_qtr on every second and fourth clk_core edge | passes in all four phases, on the RTL and the routed netlist | release-1.7 |

## Derivative sob16

`sob16` is the 16-bank derivative for the die variant that needs 32 KiB of
storage: 16 bank SRAMs of 256x64 and the two 64x28 count SRAMs, 18 macros,
hiding 988 core cycles of token delay (the requirement is 1,024, a listed
miss). Its function is the product's, with `OVERFLOW` and the repairs of
releases 1.5, 1.6 and 1.7 (`INFO` reads 16 banks), and its ports, pin order, clocks, modes,
port budgets, layers and clock budgets are the product's
(`doc/specification.rst`, Derivative sob16). It is a flat block of
336 x 212 um, whose outline, pins, clock plan and grid `doc/floorplan.rst`
derives.

![Routed layout of sob16](doc/layout_sob16.png)

The picture is the derivative's routed design of release 1.7 (`make
layout-picture-final VARIANT=sob16`, the layout of `runs/release-1.7-sob16.rst`): two rows
of four bank pairs in the middle, the rest laid out as in the product.

Its sources are the product's, made by patches in a copy in
`build/sob16/src`: `eco/overflow_rtl.patch`, `eco/overflow_tests.patch`,
`repair/rtl.patch`, `repair/tests.patch`, `repair/ready_rtl.patch`,
`repair/ready_tests.patch`, `repair/rows_rtl.patch` and
`repair/rows_tests.patch`, then `sob16/n_banks.patch` (the default of
`N_BANKS` set to 16, one line), `sob16/bench.patch` (the testbench takes its
bank count from `INFO`) and `sob16/cases.patch` (16-bank copies and versions
of seventeen directed cases). Every target of
the Makefile builds the derivative with `VARIANT=sob16`, into `build/sob16`,
with its own design description (`sob16/design.json`), sign-off
configuration (`signoff/sob16.toml`, with the limits of
`signoff/sob16.limits.toml`) and layout settings (`flow/sob16.mk`, which
include the product's). `make signoff-sob16` builds it from a clean checkout
to GDS and runs its sign-off and the project's own scripts on its layout.

Its clock trees are built by the product's rules, except that no tree waits
for a later one to spare hold cells (`doc/floorplan.rst`, Derivative sob16,
Clock plan).

Every figure but the token delay is from the derivative's release-1.6 run
(`runs/release-1.6-sob16.rst`: `make signoff-sob16` in a fresh clone of
`c6b0c73`), on the sources before the release 1.7 repairs.

| target | specification | measured | run |
|---|---|---|---|
| outline | from its own synthesis and placement at 53% | 336 x 212 um (71,232 um2, the frozen goal), 50.6% of the core | release-1.6-sob16 |
| cells | planned 136,000 | 131,212 synthesized, 151,021 placed, 29,295 registers, 8.8% SLVT | release-1.6-sob16 |
| clk_core period, both modes, SS, TT and FF | 943 ps | worst setup +8.3 ps (func SS), worst hold +5.2 ps (func FF) and +9.8 ps (shift FF) | release-1.6-sob16 |
| insertion delay | 350 ps core, 420 ps divided | 332.8 ps core (SRAMs 309.2), 336.3 and 320.5 ps divided, SS | release-1.6-sob16 (clock report) |
| skew | 80 ps | 45.7 ps clk_core with SRAMs, at most 32.4 ps across ratios, SS | release-1.6-sob16 (clock report) |
| clock slew | 60 ps at TT | 35.6 ps, func and shift | release-1.6-sob16 |
| power | at most 90.3 mW on the workload at SS | 85.1 mW | release-1.6-sob16 |
| static IR drop | 3% per rail | 0.83% worst rail | release-1.6-sob16 |
| DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | release-1.6-sob16 |
| coverage | 90% of lines and branches | 99.57% lines, 98.99% branches | release-1.6-sob16 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30); 80% in control (16 of 20) | release-1.6-sob16 |
| token delay hidden by storage | 64 core cycles per bank: 1,024 at 16 banks | **988, missed**: rows held by the reserve rule (`doc/specification.rst`, Sizes); listed in `signoff/pending` | bench-9 (bench `+test=late`) |
| input, output throughput | 256 bits per core cycle | 256.0; **255.4 output, open** (255.5 for an ideal drain) | release-1.6-sob16 |

**The derivative is not signed off in release 1.7.** Its layout was built
from a fresh clone of `902cb45` with an empty home (`make VARIANT=sob16 gds`,
9 minutes, the same DEF as the development build), and `make signoff-sob16`
ran its sign-off for 1 hour 47 minutes. The run was then killed by the
kernel for want of memory, when the product's sign-off was started beside
it, before drc, gatesim, mutants, clocks, sdc, constrained, exceptions,
levels, goals, faults and record had ended. The 20 checks that had ended
passed, among them slack (worst setup +1.1 ps at func SS, worst hold
+6.1 ps at func FF and +8.4 ps at shift FF), lvs, routing, power, ir,
electrical, equiv, bench and coverage (`runs/release-1.7-sob16.rst`). Its
mutant check passed in `make VARIANT=sob16 bench` at `39f440e` (26 of 30, 17
of 20, `runs/bench-9.rst`). A whole run of `make signoff-sob16` is still
needed. The table above is from its release 1.6 (`runs/release-1.6-sob16.rst`,
`c6b0c73`) except for the token delay. Its release 1.5 is `9c9d329`
(`runs/release-1.5-sob16.rst`).

## Hand-off views

`make handoff` writes into `build/handoff/`, from the routed database and the
sign-off's parasitics: `sob.gds`, `sob.lef` (pins, obstructions up to M7,
supply pins on the M7 straps), `sob_ss.lib` and `sob_ff.lib` (func mode),
`sob.v`, `sob_ss.spef` and `sob_ff.spef`, and stand-alone SDC for func and
shift at SS and FF. The port budgets in the SDC count from the clock arrival
at the reference registers that the sign-off's timing of the same mode and
corner chose, turned into numbers in the sign-off's timer. Each view is read back, and each SDC's
slacks are compared with the sign-off's. `make signoff` (through `make own`) writes them from the
product's layout and sign-off run, and `make signoff-sob16` from the
derivative's into `build/sob16/handoff/`. None is committed. `doc/integration.rst` gives the
integration notes and the pin-order tables.

## Using it

The test command, which CI runs, is

    make ci

It needs the tools on this machine's PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each runs. `make ci` runs the product's checks and the derivative's side by side. For
the product it runs
`signoff run signoff/sob.toml --only lock,design,bench,coverage,mutants` (the
testbench's twelve runs on the patched RTL, line and branch coverage, and the
mutants), the four-state reset simulation,
synthesis, the layout flow through detailed placement, the layout target
check, the early sign-off run on the placed design, and the equivalence proof
of the placed netlist against the RTL. For the derivative it runs the lock,
design and bench checks of `signoff/sob16.toml`, synthesis, the flow through
detailed placement, the layout target check and the early sign-off run
(`make ci-sob16`). It passed in a fresh clone of `902cb45` with no home
folder and a bare environment in 31 minutes, beside two layout runs.

`make signoff` rebuilds the product from a clean checkout to GDS: the patched
copy, synthesis and the layout flow. It runs the whole sign-off
(`signoff/sob.toml`, both modes at SS, TT and FF, every check, on four cores
and about 35 GB), then the project's own scripts on the layout (`make own`):
the four-state reset simulation, the scan shift simulation of the routed
netlist, the insertion and skew report, the cross-ratio slack table, the
clock gates' checks, the layout target check with the SLVT share, the
divider-align simulation, the pin-order tables and the hand-off views; then
the report excerpt and the known misses (`make findings`). It writes the
run's figures to `runs/signoff.csv`. The flow ends with a timing ECO on the
routed database (`flow/eco.tcl`), which repairs any setup or hold miss at SS
and FF in both modes and reroutes the touched nets.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/sob.v`, with the cell count and SLVT share |
| `make place` | floorplan, power grid, pins, scan, placement (`build/flow/`) |
| `make eq` | equivalence of the synthesized netlist with the RTL |
| `make bench` | the testbench, coverage and mutants through the sign-off command |
| `make early` | sign-off's early checks on the placed DEF |
| `make model` | the Murphi models of the token protocol (needs the Debian package rumur; not in CI) |
| `make clock-report`, `make slack-table` | insertion and skew, and the cross-ratio slack table, of a layout (`CLOCK_ODB`) |
| `make layout-picture-final` | the routed design's picture, and `doc/layout.png` |
| `make handoff` | the hand-off views in `build/handoff/`, each read back (needs `make signoff` first) |
| `make divider-align` | the divider-align simulation on the RTL and the routed netlist, `doc/reports/divider_align.rst` |
| `make pin-order` | the pin-order tables for the neighbors from the routed DEF, `doc/reports/pins_*.rst` |
| `make src` | the patched copy of the sources in `build/src` |
| `make own` | the project's own scripts on a design's layout (needs its sign-off run for the hand-off views) |
| `make findings` | the known misses in `tests/findings/` (`sob16/findings/` with `VARIANT=sob16`); fails while any case there fails, and passes when none is listed, as now |
| `make synth-units` | cells by unit, `doc/reports/cells_by_unit.rst` |
| `make gate-duty` | the share of edges that pass each clock gate in the workload run |
| `make power-table`, `make gate-savings` | power of a sign-off power run by group, unit, domain and register, and against an earlier run by gated group |
| `make gate-checks` | worst enable setup and hold of each kind of clock gate on a layout (`CLOCK_ODB`) |
| `make hold-classes` | hold buffers by mode, corner and class |
| `make signoff` | the product from a clean checkout to GDS, its sign-off run and the project's own scripts |
| `make signoff-sob16` | the derivative from a clean checkout to GDS, its sign-off run and the project's own scripts on its layout |
| `make <target> VARIANT=sob16` | any target above for the derivative, in `build/sob16` (for example `place`, `cts`, `clock-report`, `layout-check-final`, `sob16-bench`) |

`build/` holds every result and is never committed; make it a link to a
folder on a large disk if you like. Stages rerun when the content of their
inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification: `specification.rst` (plan, sizes, clocks, outline), `interface.rst` (ports, registers, order rules), `microarchitecture.rst`, `token_protocol.rst`, `floorplan.rst`, `verification.rst`, `design_review.rst`, and the release 1.3 ECO's plan `eco.rst`; `reports/` holds the slack table, the sign-off excerpts and the before-and-after table of release 1.3's two configurations, each generated |
| `rtl/` | the RTL of release 1.2, one module per file (`files.f` lists them in order); the later releases' patches apply to a copy (`make src`) |
| `macros/` | simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | the testbench, its reference model, the draw-change probe and the directed cases; `tests/findings/` holds cases that still fail, played by `make findings`, and `tests/faults/` the faults that sign-off plants |
| `model/` | Murphi models of the token ring and the token engine's pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout flow's settings and hook scripts |
| `scripts/` | the project's own checks (layout targets, clocks, slack table, four-state reset, scan shift, cell count, report excerpt), the one-case player (`play_case.sh`) and the draw-change probe (`flip_probe.sh`) |
| `eco/` | release 1.3: the RTL and test patches of `OVERFLOW`, which the build applies, and the ECO's design description, gate-level derivation (`cones.py`), layout script (`overflow.tcl`), hold comparison and make rules, which run at `3354fc9` and are outside the build |
| `repair/` | releases 1.5, 1.6 and 1.7: the patches of the RTL repairs and of their cases and bench checks |
| `signoff/` | the sign-off configurations of the product and of the derivative (and of the release 1.3 ECO, outside the build), the locked limits and the pending list |
| `sob16/` | the derivative's patches, design description, known misses (`sob16/findings/`) and make rules |
| `tools/` | everything that names a tool, with the tool versions |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
