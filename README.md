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

The picture is the routed design of run signoff-3 (`make layout-picture-final`):
the bank field in the middle, the count SRAMs on the west side, capture along
the south edge, the token engine and register port along the north edge, the
drain in the east strip, and the M7 supply straps. Signal wires and fill are
not drawn.

**The design is not signed off.** The release run of `make signoff` (run
signoff-3) passed 27 of the sign-off command's checks in both modes at SS, TT
and FF, on the routed GDS, and left one open: the output-rate goal, at 255.5
against 256 bits per core cycle. The open items stand in `signoff/pending` with their
figures: the output rate at draw changes, two token-timing misses that runs
outside the bench found, and the cell count.

The RTL is frozen at commit `4dd6b33` (`runs/freeze.rst`), and the outline
with it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period | 943 ps | met in both modes at SS, TT and FF: worst setup +17.3 ps, worst hold +6.8 ps (routed, extracted) | signoff-3 |
| clk_half, clk_qtr | 1,886 ps, 3,772 ps | met at every corner; cross-ratio table in `doc/reports/slack_table.rst` | signoff-3 |
| placed timing | within about 5% of each period at SS | clk_core -39.1 ps with ideal clocks (2 endpoints), clk_half and clk_qtr met | place-d |
| input throughput | 256 bits per core cycle | 256 | signoff-3 (bench `+test=workload`) |
| output throughput | 256 bits per core cycle | **255.5, open**: up to 5 lines lost at a draw change whose next draw already waits whole in storage (`runs/bench-2.rst`) | signoff-3 (bench `+test=workload`) |
| token forwarding | within 4 clk_qtr cycles | 3; a held token sent up to 29 core cycles after its close in some odd-length traffic, against the interface's 28 (open, `tests/findings/`) | signoff-3 |
| token delay hidden by storage | about 64 core cycles per bank | 735 core cycles to full storage at 12 banks (720 derived) | signoff-3 (bench `+test=late`) |
| cells | about 50,000 (ceiling 100,000) | 116,955 synthesized at 12 banks, the least `N_BANKS` (open); 138,878 placed with taps, scan, tree and repair | signoff-3 |
| SLVT share | at most 32% | 7.1% synthesized, 5.8% routed | signoff-3 |
| utilization | 53% routed | 51.6% on 310 x 196 um | signoff-3 |
| insertion delay | 350 ps core, 420 ps divided | 335.8 ps core, 377.4 and 287.7 ps divided, SS | signoff-3 |
| skew | 80 ps | at most 23.8 ps within a domain; clk_core and clk_half 52.9 and 50.3 ps at SS | signoff-3 |
| static IR drop | 3% per rail | 2.37% worst rail | signoff-3 |
| power | no limit | 101.9 mW on the workload at SS, 2.89 mW leakage | signoff-3 |
| DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | signoff-3 |
| coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | signoff-3 |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 95% | signoff-3 |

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
RTL. It took 16 minutes in a fresh clone with no home folder.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the
whole sign-off (`signoff run signoff/sob.toml`, both modes at SS, TT and FF,
every check, on four cores and about 35 GB, in a little over an hour), then
the project's own scripts: the four-state reset simulation, the scan shift
simulation of the routed netlist, the insertion and skew report, the
cross-ratio slack table, the layout target check with the SLVT share, and the
report excerpt. It writes the run's figures to `runs/signoff.csv`.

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
| `tb/`, `tests/cases/` | the testbench, its reference model and the directed cases; `tests/findings/` holds a case that fails, outside the bench's index |
| `model/` | Murphi models of the token ring and the token engine's pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout flow's settings and hook scripts |
| `scripts/` | the project's own checks (layout targets, clocks, slack table, four-state reset, scan shift, cell count, report excerpt) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names a tool, with the tool versions |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
