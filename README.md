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

The picture is the routed design of release 1.6 (`make layout-picture-final`):
the bank field in the middle, the count SRAMs on the west side, capture along
the south edge, the token engine and register port along the north edge, the
drain in the east strip, and the M7 supply straps. Signal wires and fill are
not drawn.

## Release 1.6

Release 1.6 is the product of this commit, and the derivative `sob16` is
built from the same sources (below). It repairs capture's ready, which in
release 1.5 stayed high while a beat that the engine had taken waited for its
slot or for room, so that edge `L` of the interface fell at the edge that took
the draw's last beat and the token's bound ran out while the beat still
waited:

* a lone `last` beat that waits at the skid head for the slot of the draw 32
  earlier now lowers ready at the second edge after it;
* ready stays low while the head waits, and for the cycle in which the head
  of a full skid leaves, so that a second beat that waits behind it keeps
  ready low;
* the allocator promises rows to the beats that capture takes while storage
  has room, and ready stays low while any beat taken without a promise, or a
  padded word of one, is on its way, so that no word waits for a row while
  ready is high.

`doc/microarchitecture.rst` (Write pipeline, Reserve rule) gives the rules,
and `doc/verification.rst` (Release 1.6 cases) the bench's check of edge `L`
from the ready at the ports and the cases of the repair, each failing on the
release 1.5 sources and passing with the repair. The known miss of release
1.5, `reserve_used_by_closes`, is one of them.
The layout flow now gives every input port a kept buffer of its own
(`flow/place_repair.tcl`), since repair took the buffers out of the capture
valid ports, whose path through the ready is now critical.

The sources are release 1.2's RTL, bench and cases in `rtl/`, `tb/` and
`tests/cases/`, which stay as they are, with patches applied to a copy in
`build/src` (`make src`): `eco/overflow_rtl.patch` and
`eco/overflow_tests.patch` (the `OVERFLOW` register of release 1.3),
`repair/rtl.patch` and `repair/tests.patch` (release 1.5), then
`repair/ready_rtl.patch` and `repair/ready_tests.patch` (release 1.6).
`design.json` names the copy. The product is laid out anew from it, and
`make signoff` signs it off with `signoff/sob.toml`.

**The product is not signed off.** `make signoff` from a fresh clone of
`970a262` (`runs/release-1.6.rst`; later commits add records and change
only the derivative's layout settings) gave SIGNOFF
OPEN, with 28 checks passed in func and shift at SS, TT and FF and only the
two listed goals below open. Worst setup is +6.0 ps (func SS), worst hold
+8.7 ps (func FF) and +8.0 ps (shift FF), power 76.4 mW against the 93.0
goal, IR drop 0.56%, DRC and router clean, and the mutant check caught 26 of
30 and 16 of 20 in control logic. Both sign-off faults were caught. Every own
script of `make own` passed on the layout: the four-state reset run, the scan
shift of 8 chains and 28,000 flops, the clock report, the cross-ratio slack
table, the clock gates' checks, the layout target check, divider alignment on
the RTL and the routed netlist, the pin order (unchanged), and the hand-off
views, each read back, with every endpoint slack within 0.01 ps of the
sign-off's. `make findings` passed, since no known miss was listed then.
At this commit `tests/findings` lists `ready_low_at_row_takes` (below), so
`make signoff` ends with status 1 on it. The case
`rows_taken_in_consecutive_cycles`, added after the release run, catches
one more control mutant (17 of 20 in both designs, `runs/bench-8.rst`).

The output goal, 255.4 against 256 bits per core cycle, stays open and is
listed in `signoff/pending` with its cause. Of the workload window's 5 lost
line slots, 4 are lost by an ideal drain too (255.5), because the drain has
caught up with a long draw of one engine that still arrives at half the
output rate, and 1 follows a draw of 128 bytes, under the 256 bytes of the
Throughput conditions (`runs/rate-1.rst`, specification, Draw changes). The
token delay that storage hides, 690 core cycles against the requirement's
768 (64 a bank), is missed and listed too: 8 reserve rows and 8 open rows of
each bank's 256 stay out of a late draw's reach, and capture's ready falls
once the free rows no longer exceed the promised ones by 21 (735 in release
1.5).

Known misses (`doc/verification.rst`, Known misses): with seeds other than
the bench's, some runs fail on the bench's own checks, on the release 1.5
sources too, and the bench is not changed for them. `CREDIT` is read while
the fabric still returns credits. `+test=reset_core` seeds 4, 6, 7 and 10
expect a beat at the core reset's end while the slot rule holds both ports.
The reference model of `+test=reset_half` seeds 3, 4, 5, 7 and 8 anchors each
half reset's window of lost lines at the first reset's draws. Random seeds 1
to 400 send no late token at 12 or 16 banks (`runs/repair-2.rst`). One
directed case is a known miss of the RTL, on the release 1.5 sources too:
`ready_low_at_row_takes` (`tests/findings`, and `sob16/findings` for the
derivative), where four row takes on one engine in consecutive cycles meet
the allocator's search every second cycle, and with credits held capture's
ready falls for no condition that the interface lists. No data is lost.

Earlier releases are rebuilt from their own commits: check one out in a fresh
clone and run `make signoff`. Release 1.5 of the product is `0035bab`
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

Every figure is from the release-1.6 run (`runs/release-1.6.rst`, fresh clone
of `970a262`) unless the run column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period | 943 ps | met in both modes at SS, TT and FF: worst setup +6.0 ps (func SS), worst hold +8.7 ps (func FF) and +8.0 ps (shift FF), routed and extracted | release-1.6 |
| clk_half, clk_qtr | 1,886 ps, 3,772 ps | met at every corner; cross-ratio table in `doc/reports/slack_table.rst` (least: clk_qtr to clk_core setup +45.1 ps at SS, clk_core to clk_half hold +12.8 ps at FF) | release-1.6 |
| clock gating checks | met | least setup +168.1 ps, least hold +108.3 ps, `make gate-checks` | release-1.6 |
| input throughput | 256 bits per core cycle | 256.0 | release-1.6 (bench `+test=workload`) |
| output throughput | 256 bits per core cycle | **255.4, open**; 255.5 for an ideal drain on the same traffic (`runs/rate-1.rst`) | release-1.6 (bench `+test=workload`) |
| token forwarding | within 4 clk_qtr cycles of arrival, or 28 core cycles after edge `L` | 2 in the workload; every case and run of the bench within the bound, with edge `L` taken from `capN_ready`; random seeds 1 to 400 at 12 and 16 banks too | release-1.6, repair-2 |
| token delay hidden by storage | 64 core cycles per bank: 768 at 12 banks | **690, missed**: 8 reserve and 8 open rows of each bank's 256 stay out of a late draw's reach, and ready falls once the free rows no longer exceed the promised ones by 21 (`doc/specification.rst`, Sizes; `doc/microarchitecture.rst`, Reserve rule); listed in `signoff/pending` | release-1.6 (bench `+test=late`) |
| power | at most 93.0 mW on the workload at SS | 76.4 mW, 3.17 mW leakage (103.4 in release 1.1) | release-1.6 |
| cells | planned 117,000 | 123,257 synthesized; 139,971 placed with taps, scan, tree, port buffers and repair | release-1.6 |
| SLVT share | at most 32% | 6.5% routed | release-1.6 |
| utilization | 53% | 52.3% on 310 x 196 um | release-1.6 |
| insertion delay | 350 ps core, 420 ps divided, registers and SRAMs | 342.6 ps core (SRAMs 313.1), 340.3 and 340.1 ps divided, SS | release-1.6 (clock report) |
| skew | 80 ps | at most 43.1 ps within a domain with the SRAMs and 23.8 ps across ratios, SS | release-1.6 (clock report) |
| clock slew | 60 ps at TT | 38.8 ps | release-1.6 |
| static IR drop | 3% per rail | 0.56% worst rail | release-1.6 |
| DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | release-1.6 |
| coverage | 90% of lines and branches | 99.57% lines, 98.99% branches | release-1.6 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30); 80% in control (16 of 20) | release-1.6 |
| scan | every flop on a chain | 8 chains of 28,000 flops, each shifted in simulation | release-1.6 |
| divider alignment | clk_half and clk_qtr on every second and fourth clk_core edge | passes in all four phases, on the RTL and the routed netlist | release-1.6 (`doc/reports/divider_align.rst`) |

## Derivative sob16

`sob16` is the 16-bank derivative for the die variant that needs 32 KiB of
storage: 16 bank SRAMs of 256x64 and the two 64x28 count SRAMs, 18 macros,
hiding 921 core cycles of token delay (the requirement is 1,024, a listed
miss). Its function is the product's, with `OVERFLOW` and the repairs of
releases 1.5 and 1.6 (`INFO` reads 16 banks), and its ports, pin order, clocks, modes,
port budgets, layers and clock budgets are the product's
(`doc/specification.rst`, Derivative sob16). It is a flat block of
336 x 212 um, whose outline, pins, clock plan and grid `doc/floorplan.rst`
derives.

![Routed layout of sob16](doc/layout_sob16.png)

The picture is the derivative's routed design of release 1.6 (`make
layout-picture-final VARIANT=sob16`, `runs/release-1.6-sob16.rst`): two rows
of four bank pairs in the middle, the rest laid out as in the product.

Its sources are the product's, made by patches in a copy in
`build/sob16/src`: `eco/overflow_rtl.patch`, `eco/overflow_tests.patch`,
`repair/rtl.patch`, `repair/tests.patch`, `repair/ready_rtl.patch` and
`repair/ready_tests.patch`, then `sob16/n_banks.patch` (the default of
`N_BANKS` set to 16, one line), `sob16/bench.patch` (the testbench takes its
bank count from `INFO`) and `sob16/cases.patch` (16-bank copies and versions
of twelve directed cases). Every target of
the Makefile builds the derivative with `VARIANT=sob16`, into `build/sob16`,
with its own design description (`sob16/design.json`), sign-off
configuration (`signoff/sob16.toml`, with the limits of
`signoff/sob16.limits.toml`) and layout settings (`flow/sob16.mk`, which
include the product's). `make signoff-sob16` builds it from a clean checkout
to GDS and runs its sign-off and the project's own scripts on its layout.

Its clock trees are built by the product's rules, except that no tree waits
for a later one to spare hold cells (`doc/floorplan.rst`, Derivative sob16,
Clock plan).

Every figure is from the derivative's release-1.6 run
(`runs/release-1.6-sob16.rst`: `make signoff-sob16` in a fresh clone of
`c6b0c73`; later commits add records).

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
| token delay hidden by storage | 64 core cycles per bank: 1,024 at 16 banks | **921, missed**: rows held by the reserve rule and the promise margin (`doc/specification.rst`, Sizes); listed in `signoff/pending` | release-1.6-sob16 |
| input, output throughput | 256 bits per core cycle | 256.0; **255.4 output, open** (255.5 for an ideal drain) | release-1.6-sob16 |

**The derivative is not signed off.** Its release run gave SIGNOFF OPEN, 28
checks passed in both modes at SS, TT and FF, and only the two listed goals
open, output rate and storage fill, each in `signoff/pending` with its
cause. Both sign-off faults were caught. Every own script that the
same make call ran (`make sob16-own`) passed on its layout: four-state reset, scan shift of 8 chains
and 29,278 flops, clock report, slack table, clock gates, layout check,
divider alignment, pin order (unchanged), and the hand-off views read back,
the constraints within 0.01 ps of the sign-off's slack
(`runs/release-1.6-sob16.rst`). The known misses above hold for the
derivative too. After the release run, the case
`rows_taken_in_consecutive_cycles_16` was added, which catches one more
control mutant (17 of 20, `runs/bench-8.rst`), and `make signoff-sob16` now
ends with `make findings`, which fails on the listed miss. Its release 1.5 is `9c9d329` (`runs/release-1.5-sob16.rst`).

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
(`make ci-sob16`). It passed in a fresh clone of `9430f8f` with no home
folder and a bare environment in 23 minutes.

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
| `make findings` | the known misses in `tests/findings/` (`sob16/findings/` with `VARIANT=sob16`); fails while any case there fails, and passes when none is listed |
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
| `repair/` | releases 1.5 and 1.6: the patches of the RTL repairs and of their cases and bench checks |
| `signoff/` | the sign-off configurations of the product and of the derivative (and of the release 1.3 ECO, outside the build), the locked limits and the pending list |
| `sob16/` | the derivative's patches, design description, known misses (`sob16/findings/`) and make rules |
| `tools/` | everything that names a tool, with the tool versions |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
