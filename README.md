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
64x28 count macros, on a 310 x 196 um outline.

![Routed layout](doc/layout.png)

The picture is the routed design of the release run release-1.1
(`make layout-picture-final`): the bank field in the middle, the count SRAMs
on the west side, capture along the south edge, the token engine and register
port along the north edge, the drain in the east strip, and the M7 supply
straps. Signal wires and fill are not drawn.

## Release 1.1

Release 1.1 is commit `e45c47b`, built and checked by the release run
release-1.1 (`runs/release-1.1.rst`): `make signoff` from a fresh clone with
an empty `build/`.

**The design is not signed off.** The sign-off command gave SIGNOFF OPEN: 27
checks passed in both modes at SS, TT and FF on the routed GDS, and the one
item left is the output goal, 255.4 against 256 bits per core cycle, which is
listed in `signoff/pending` with its cause. Of the workload window's 5 lost
line slots, 4 are lost by an ideal drain too (255.5), because the drain has
caught up with a long draw of one engine that still arrives at half the
output rate, and 1 follows a draw of 128 bytes, under the 256 bytes of the
Throughput conditions (`runs/rate-1.rst`, specification, Draw changes). Every
own script passed, and `make findings` lists no known miss.

The RTL changed after the freeze at `4dd6b33` in `23d62c2` (draw change, held
token, first token after reset), `0084fd9` (row-link lookup, so that the next
draw's streams are eligible at a draw change) and `497afbb` with `a97283c`
(a 9-word capture queue, so that a bank conflict no longer lowers ready).
`runs/freeze.rst` lists each change with the test that called for it. The
outline is frozen at 310 x 196 um.

## Targets and results

Every figure is from release-1.1 at commit `e45c47b` unless the run column
says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| clk_core period | 943 ps | met in both modes at SS, TT and FF: worst setup +13.6 ps (func SS), worst hold +10.0 ps (FF), routed and extracted | release-1.1 |
| clk_half, clk_qtr | 1,886 ps, 3,772 ps | met at every corner; cross-ratio table in `doc/reports/slack_table.rst` | release-1.1 |
| input throughput | 256 bits per core cycle | 256.0 | release-1.1 (bench `+test=workload`) |
| output throughput | 256 bits per core cycle | **255.4, open**; 255.5 for an ideal drain on the same traffic (`runs/rate-1.rst`) | release-1.1 (bench `+test=workload`) |
| token forwarding | within 4 clk_qtr cycles | 2; held tokens 13 to 15 core cycles after the close, against 28 | release-1.1, bench-3 |
| token delay hidden by storage | about 64 core cycles per bank | 735 core cycles to full storage at 12 banks (720 derived) | release-1.1 (bench `+test=late`) |
| cells | planned 117,000 | 124,114 synthesized at 12 banks; 142,364 placed with taps, scan, tree and repair | release-1.1 |
| SLVT share | at most 32% | 5.4% routed | release-1.1 |
| utilization | 53% | 52.7% on 310 x 196 um | release-1.1 |
| insertion delay | 350 ps core, 420 ps divided | 334.9 ps core, 328.9 and 308.7 ps divided, SS | release-1.1 |
| skew | 80 ps | at most 20.0 ps within a domain and 29.2 ps across ratios, SS | release-1.1 |
| static IR drop | 3% per rail | 2.38% worst rail | release-1.1 |
| power | no limit | 103.4 mW on the workload at SS, 2.86 mW leakage | release-1.1 |
| DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | release-1.1 |
| coverage | 90% of lines and branches | 99.55% lines, 98.83% branches | release-1.1 |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30); 95% in control (19 of 20) | release-1.1 |
| divider alignment | clk_half and clk_qtr on every second and fourth clk_core edge | passes in all four phases, on the RTL and the routed netlist | release-1.1 (`doc/reports/divider_align.rst`) |

## Hand-off views

`make handoff` writes into `build/handoff/`, from the routed database and the
sign-off's parasitics: `sob.gds`, `sob.lef` (pins, obstructions up to M7,
supply pins on the M7 straps), `sob_ss.lib` and `sob_ff.lib` (func mode),
`sob.v`, `sob_ss.spef` and `sob_ff.spef`, and stand-alone SDC for func and
shift at SS and FF. Each view is read back, and each SDC's slacks are compared
with the sign-off's. None is committed. `doc/integration.rst` gives the
integration notes and the pin-order tables.

## Using it

The test command, which CI runs, is

    make ci

It needs the tools on this machine's PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each runs. `make ci` runs
`signoff run signoff/sob.toml --only lock,design,bench,coverage,mutants` (the
testbench's twelve runs on the RTL, line and branch coverage, and the
mutants), the four-state reset simulation, synthesis, the layout flow through
detailed placement, the layout target check, the early sign-off run on the
placed design, and the equivalence proof of the placed netlist against the
RTL. It passed in a fresh clone with no home folder in 19 minutes at commit
`4f9d72f`, beside the release run.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off (`signoff run signoff/sob.toml`, both modes at SS, TT and FF,
every check, on four cores and about 35 GB, in about two hours), then
the project's own scripts: the four-state reset simulation, the scan shift
simulation of the routed netlist, the insertion and skew report, the
cross-ratio slack table, the layout target check with the SLVT share, the
report excerpt, the divider-align simulation, the pin-order tables, the
hand-off views (`make handoff`) and the known misses (`make findings`). It
writes the run's figures to `runs/signoff.csv`. The layout flow ends with a
timing ECO on the routed database (`flow/eco.tcl`), which repairs any setup or
hold miss at SS and FF in both modes and reroutes the touched nets.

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
| `make findings` | the known misses in `tests/findings/`; fails while any case there fails, and passes when none is listed |
| `make synth-units` | cells by unit, `doc/reports/cells_by_unit.rst` |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run and the project's own scripts |

`build/` holds every result and is never committed; make it a link to a
folder on a large disk if you like. Stages rerun when the content of their
inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification: `specification.rst` (plan, sizes, clocks, outline), `interface.rst` (ports, registers, order rules), `microarchitecture.rst`, `token_protocol.rst`, `floorplan.rst`, `verification.rst`, `design_review.rst`; `reports/` holds the slack table and the sign-off excerpt, each generated |
| `rtl/` | the RTL, one module per file; `files.f` lists them in order |
| `macros/` | simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | the testbench, its reference model, the draw-change probe and the directed cases; `tests/findings/` holds cases that still fail (none at present), played by `make findings` |
| `model/` | Murphi models of the token ring and the token engine's pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout flow's settings and hook scripts |
| `scripts/` | the project's own checks (layout targets, clocks, slack table, four-state reset, scan shift, cell count, report excerpt) and the draw-change probe (`flip_probe.sh`) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names a tool, with the tool versions |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
