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
64x28 count macros.

![Placed layout](doc/layout.png)

The picture is the placement of run place-c (16 banks, 330 x 207 um; see
`runs/place-1.rst`): the bank field in the middle, capture along the south
edge, the token engine and register port along the north edge, the drain in
the east strip, and the M7 supply straps.

**The design is not signed off.** It has been synthesized, placed, and taken
routed to GDS once (run route-1), where the sign-off slack check passes; no
whole sign-off run has been made yet, and the RTL is not frozen. Every
open item stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core period | 943 ps | sign-off slack check passes in both modes at SS and FF: worst +41.3 ps setup, +1.5 ps hold (12 banks, routed) | route-1 |
| clk_half, clk_qtr | 1,886 ps, 3,772 ps | clk_half met, clk_qtr -15.4 ps, placed at SS | place-c |
| input throughput | 256 bits per core cycle | 256.0 | bench `+test=workload` on the RTL |
| output throughput | 256 bits per core cycle | 255.5 (open: four lines lost in the window waiting for a destination at a draw change) | bench `+test=workload` on the RTL |
| token forwarding | within 4 clk_qtr cycles | 2 to 4 | bench `+test=workload` on the RTL |
| token delay hidden by storage | about 64 core cycles per bank | 737 core cycles to full storage at 12 banks (720 derived) | bench `+test=late` |
| cells | about 50,000 (ceiling 100,000) | 109,275 at 12 banks, 121,875 at 16 | synth-1 |
| SLVT share | at most 32% | 5.3% (synthesis, 12 banks) | synth-1 |
| utilization | 53% routed | 51.2% routed (12 banks, 310 x 196 um) | route-1 |
| insertion delay | 350 ps core, 420 ps divided | 318.3 ps core, 362.5 and 307.9 ps divided, SS | route-1 |
| skew | 80 ps | at most 14.7 ps within a domain; 62.4 ps (SS) and 41.7 ps (FF) between clk_core and clk_half | route-1 |
| static IR drop | 3% per rail | not measured yet | |
| setup and hold, both modes, SS and FF | no negative slack | met; cross-ratio table in `doc/reports/slack_table.rst` | route-1 |
| router violations | 0 | 0 | route-1 |
| DRC, LVS, IR drop | clean, 3% | not run yet (no whole sign-off run) | |

## Using it

The test command, which CI runs, is

    make ci

It needs the tools on this machine's PATH: the sign-off command `signoff`,
OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 platform, Verilator, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each runs. `make ci` runs
`signoff run signoff/sob.toml --only lock,design,bench` (the testbench's twelve
runs on the RTL), synthesis, the layout flow through detailed placement, the
layout target check, the early sign-off run on the placed design, and the
equivalence proof of the placed netlist against the RTL. Its parts have been
run one by one (the bench with mutants took 9 minutes, the early run 11,
synthesis 2, equivalence 1.5); `.ci/run` has not yet been run end to end in
one go.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/sob.v`, with the cell count and SLVT share |
| `make place` | floorplan, power grid, pins, scan, placement (`build/flow/`) |
| `make eq` | equivalence of the synthesized netlist with the RTL |
| `make bench` | the testbench through the sign-off command |
| `make early` | sign-off's early checks on the placed DEF |
| `make model` | the Murphi models of the token protocol (needs the Debian package rumur; not in CI) |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off run and the project's own scripts |

`build/` holds every result and is never committed; make it a link to a
folder on a large disk if you like. Stages rerun when the content of their
inputs changes.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification: `specification.rst` (plan, sizes, clocks), `interface.rst` (ports, registers, order rules), `microarchitecture.rst`, `token_protocol.rst`, `floorplan.rst`, `verification.rst`, `design_review.rst` |
| `rtl/` | the RTL, one module per file; `files.f` lists them in order |
| `macros/` | simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | the testbench, its reference model and the directed cases |
| `model/` | Murphi models of the token ring and the token engine's pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout flow's settings and hook scripts |
| `scripts/` | the project's own checks (layout targets, clocks, slack table, four-state reset, scan shift, cell count) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names a tool, with the tool versions |
| `runs/` | the run table and a record of each run that decided something |
