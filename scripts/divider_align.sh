#!/bin/bash
# Divider alignment simulation
set -euo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
out=${DIVIDER_DIR:-build/divider_align}
report=doc/reports/divider_align.rst
design_json=${DESIGN_JSON:-design.json}
expected_offset=0
netlist=

fail() {
    echo "divider_align: FAIL: $*"
    exit 1
}

usage() {
    echo "usage: scripts/divider_align.sh [--expected-offset N] [--report FILE | --no-report] [NETLIST]"
    echo "       scripts/divider_align.sh --fails"
    exit 2
}

# Show the check failing when the bench expects the clocks one edge late
if [ "${1:-}" = --fails ]; then
    [ $# -eq 1 ] || usage
    mkdir -p "$out/fails"
    echo "divider_align: running the RTL with the expected phase one edge off, which must fail"
    if DIVIDER_DIR=$out/fails "$self" --expected-offset 1 --no-report | tee "$out/fails/check.log"; then
        fail "the run with the expected phase one edge off passed"
    fi
    grep -qE '^divider_align: rtl: FAIL' "$out/fails/check.log" \
        || fail "the run with the expected phase one edge off failed without the line 'divider_align: rtl: FAIL'"
    echo "divider_align: PASS: the run with the expected phase one edge off failed, as it must"
    exit 0
fi

while [ $# -gt 0 ]; do
    case $1 in
        --expected-offset) [ $# -ge 2 ] || usage; expected_offset=$2; shift 2 ;;
        --report) [ $# -ge 2 ] || usage; report=$2; shift 2 ;;
        --no-report) report=; shift ;;
        -*) usage ;;
        *) [ -z "$netlist" ] || usage; netlist=$1; shift ;;
    esac
done
[[ $expected_offset =~ ^-?[0-9]+$ ]] || usage

# Find the design, the bench and the models
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_json"'"))["files"]))')
models=("$cell_models"/asap7sc7p5t_*_RVT_*.v "$PWD"/macros/*.sv)
for file in $rtl_files "${models[@]}" tb/divider_align_tb.sv; do
    [ -f "$file" ] || fail "missing source $file"
done
mkdir -p "$out"

# Check that the tools include gives the simulator's commands
for function in sim_fourstate sim_netlist; do
    make -s --no-print-directory -f "$tools_mk" \
        --eval "check: ; @\$(if \$(value $function),true,false)" check 2>/dev/null \
        || fail "$tools_mk does not define $function"
done

# Run the bench on one design and judge it by its exit status, its case lines and its last line
runs=()
run_bench() {
    local name=$1 function=$2 list=$3
    local log=$out/$name.log
    echo "divider_align: $name: simulating, log in $log"
    local start=$SECONDS status=0
    make -s --no-print-directory -f "$tools_mk" \
        --eval "run: ; \$(call $function,$list,divider_align_tb,+expected_offset=$expected_offset)" run \
        > "$log" 2>&1 || status=$?
    grep -E '^divider_align: case' "$log" | sed "s/^divider_align:/divider_align: $name:/" || true
    local cases passed last
    cases=$(grep -cE '^divider_align: case ' "$log" || true)
    passed=$(grep -cE '^divider_align: case .*, PASS$' "$log" || true)
    last=$(grep -E '^divider_align: (PASS|FAIL)' "$log" | tail -1 || true)
    echo "divider_align: $name: simulation took $((SECONDS - start)) s"
    if [ "$status" -ne 0 ] || [ "$cases" -eq 0 ] || [ "$passed" -ne "$cases" ] || [ "$last" != "divider_align: PASS: $cases cases" ]; then
        echo "divider_align: $name: FAIL (exit $status, $passed of $cases cases passed, last line '${last:-none}')"
        return 1
    fi
    echo "divider_align: $name: PASS, $cases cases"
    runs+=("$name")
}

# Simulate the RTL
printf '%s\n' "${models[@]}" $(realpath $rtl_files) "$PWD/tb/divider_align_tb.sv" > "$out/rtl.f"
status=0
run_bench rtl sim_fourstate "$out/rtl.f" || status=1

# Build and run the RTL in Verilator too, from a zero start state
if [ "${DIVIDER_VERILATOR:-1}" = 1 ]; then
    log=$out/verilator.log
    echo "divider_align: verilator: building, log in $log"
    rm -rf "$out/verilator"
    start=$SECONDS
    if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module divider_align_tb \
            -Mdir "$out/verilator" -f "$out/rtl.f" > "$out/verilator_build.log" 2>&1; then
        verilator_status=0
        "$out/verilator/Vdivider_align_tb" +verilator+rand+reset+0 \
            +expected_offset=$expected_offset > "$log" 2>&1 || verilator_status=$?
        grep -E '^divider_align: case' "$log" | sed "s/^divider_align:/divider_align: verilator:/" || true
        cases=$(grep -cE '^divider_align: case ' "$log" || true)
        passed=$(grep -cE '^divider_align: case .*, PASS$' "$log" || true)
        last=$(grep -E '^divider_align: (PASS|FAIL)' "$log" | tail -1 || true)
        echo "divider_align: verilator: build and run took $((SECONDS - start)) s"
        if [ "$verilator_status" -ne 0 ] || [ "$cases" -eq 0 ] || [ "$passed" -ne "$cases" ] \
                || [ "$last" != "divider_align: PASS: $cases cases" ]; then
            echo "divider_align: verilator: FAIL (exit $verilator_status, $passed of $cases cases passed, last line '${last:-none}')"
            status=1
        else
            echo "divider_align: verilator: PASS, $cases cases"
            runs+=(verilator)
        fi
    else
        tail -5 "$out/verilator_build.log"
        echo "divider_align: verilator: FAIL, the build failed"
        status=1
    fi
fi

# Simulate the routed netlist, with the LVT and SLVT cells on the RVT models
if [ -n "$netlist" ]; then
    [ -s "$netlist" ] || fail "no netlist $netlist"
    for instance in u_clock_hub/u_mux_half/u_cell u_clock_hub/u_mux_qtr/u_cell; do
        grep -qF "\\$instance " "$netlist" || fail "the netlist $netlist has no instance $instance"
    done
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/sob_sim.v"
    echo "divider_align: netlist $netlist, copied to $out/sob_sim.v"
    { echo "+define+NETLIST"; printf '%s\n' "${models[@]}" "$(realpath "$out/sob_sim.v")" "$PWD/tb/divider_align_tb.sv"; } \
        > "$out/netlist.f"
    run_bench netlist sim_netlist "$out/netlist.f" || status=1
fi

if [ "$status" -ne 0 ]; then
    fail "one or more runs failed"
fi

# Write the result table from the case lines of every run
if [ -n "$report" ]; then
    python3 - "$report" "$out" "${netlist:-}" "${runs[@]}" <<'EOF'
import re
import sys

report, out, netlist = sys.argv[1:4]
runs = sys.argv[4:]
pattern = re.compile(r'^divider_align: case (\S+), (in reset|running), offset (\S+): clk_qtr last rose at edge (\d+), pulse at edge (\d+), '
                     r'reference edge (\d+), edges after it (\S+), align_phase (\S) \(expected (\S)\), (PASS|FAIL)$')
designs = {'rtl': 'RTL', 'verilator': 'RTL, two-state', 'netlist': 'routed netlist'}
rows = []
for run in runs:
    for line in open(f'{out}/{run}.log'):
        found = pattern.match(line.strip())
        if found:
            rows.append((designs[run],) + found.groups())
if not rows:
    sys.exit("divider_align: FAIL: no case lines to tabulate")

shown = 16
lines = [
    '..',
    '   Generated by scripts/divider_align.sh from the simulation logs; do not edit.',
    f'   Designs: the RTL{" and " + netlist if netlist else ""}.',
    '',
    'Divider alignment results',
    '=========================',
    '',
    'Each row is one ``div_align`` pulse, one clk_core cycle long. The offset is',
    'the number of clk_core edges by which the pulse moves the divider from the',
    'phase it ran in, measured from the last clk_qtr rise before the pulse (0 is',
    'the same phase). The bench checks the 64 clk_core edges after the pulse, and',
    f'the table shows the first {shown}: ``B`` where clk_half and clk_qtr both rose,',
    '``H`` where clk_half alone rose, ``Q`` where clk_qtr alone rose, ``.`` where',
    'neither rose and ``x`` where a clock was unknown. A row passes when clk_half',
    'rises on exactly every odd edge after the reference edge and clk_qtr on the',
    'first edge of every four, and ``STATUS.align_phase`` reads as expected.',
    '',
    '.. csv-table::',
    '   :header: "design", "case", "domains", "offset", "last clk_qtr rise", "pulse edge", '
    '"reference edge", "edges after the pulse", "align_phase", "result"',
    '',
]
for design, name, state, offset, previous, pulse, reference, edges, phase, expected, verdict in rows:
    previous = 'none' if offset == 'none' else previous
    cells = [design, name, state, offset, previous, pulse, reference, f'``{edges[:shown]}``',
             f'{phase} (expected {expected})', verdict]
    lines.append('   ' + ', '.join(f'"{cell}"' for cell in cells))
open(report, 'w').write('\n'.join(lines) + '\n')
print(f"divider_align: {len(rows)} rows written to {report}")
EOF
fi
echo "divider_align: PASS: clk_half and clk_qtr rose on every second and fourth clk_core edge in ${runs[*]}"
