#!/bin/bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
out=${FOURSTATE_DIR:-build/tb/fourstate}
mkdir -p "$out"

# Take the design and bench sources from the design description (DESIGN_JSON, design.json unless set) unless given
design_json=${DESIGN_JSON:-design.json}
rtl_files=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_json"'"))["files"]))')}
bench_files=${BENCH_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_json"'"))["bench"]["files"]))')}
bench_top=$(python3 -c 'import json; print(json.load(open("'"$design_json"'"))["bench"]["top"])')
for file in $rtl_files $bench_files; do
    test -f "$file" || { echo "fourstate: FAIL: missing source $file"; exit 1; }
done
# Add the macro models and the kit's models of the cells that the RTL names
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$(ls macros/*.sv) $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $models; do
    test -f "$file" || { echo "fourstate: FAIL: missing model $file"; exit 1; }
done
printf '%s\n' $models $rtl_files $bench_files > "$out/files.f"
echo "fourstate: $(wc -l < "$out/files.f") sources, top $bench_top"

# Check that the tools include gives the simulator's command
if ! make -s --no-print-directory -f "$tools_mk" \
        --eval 'fourstate-check: ; @$(if $(value sim_fourstate),true,false)' fourstate-check 2>/dev/null; then
    echo "fourstate: FAIL: $tools_mk does not define sim_fourstate"
    exit 1
fi

# Run the testbench's fourstate case
echo "fourstate: running, log in $out/run.log"
status=0
make -s --no-print-directory -f "$tools_mk" \
    --eval "fourstate-run: ; \$(call sim_fourstate,$out/files.f,$bench_top,+test=fourstate +period_ns=0.943)" \
    fourstate-run > "$out/run.log" 2>&1 || status=$?

# Judge the run: exit status, failures and the last bench line
failures=$(grep -c "BENCH FAIL" "$out/run.log" || true)
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 || true)
grep -E "^BENCH FAIL|unknown" "$out/run.log" | head -5 || true
if [ "$status" -ne 0 ] || [ "$failures" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "fourstate: FAIL (exit $status, $failures failure lines, last bench line '${last:-none}')"
    exit 1
fi
echo "fourstate: PASS, no control output unknown after reset"
