#!/bin/bash
# Clock gate duty on the workload run
set -euo pipefail
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
out=build/probe/duty
mkdir -p "$out"

# Take the sources from design.json, with the probe bound into every clock gate
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$(ls macros/*.sv) $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $models $rtl_files $bench_files tb/sob_gate_duty.sv; do
    test -f "$file" || { echo "gate_duty: FAIL: missing source $file"; exit 1; }
done
printf '%s\n' $models $rtl_files $bench_files tb/sob_gate_duty.sv > "$out/files.f"
echo "gate_duty: running the workload, log in $out/run.log"

# Run the workload
status=0
make -s --no-print-directory -f "$tools_mk" \
    --eval "probe-run: ; \$(call sim_fourstate,$out/files.f,$bench_top,+test=workload +period_ns=0.943)" \
    probe-run > "$out/run.log" 2>&1 || status=$?
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 || true)
if [ -z "$last" ] || [ "$last" != "BENCH PASS" ]; then
    echo "gate_duty: FAIL: the workload ended with '${last:-no verdict}' (exit $status)"
    exit 1
fi

# Sum the gates by group, one line per gate in duty.txt
grep -E "^duty: " "$out/run.log" | sed 's/\.u_duty / /' > "$out/duty.txt"
gates=$(wc -l < "$out/duty.txt")
if [ "$gates" -eq 0 ]; then
    echo "gate_duty: FAIL: no gate reported its duty"
    exit 1
fi
python3 scripts/gate_duty_table.py "$out/duty.txt"
echo "gate_duty: $gates gates, done"
