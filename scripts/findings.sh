#!/bin/bash
# Known misses: directed cases that fail on the current design
set -euo pipefail
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
folder=${FINDINGS_DIR:-tests/findings}
out=${FINDINGS_OUT:-build/tb/findings}
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"

# Take the design and bench sources from the design description
test -f "$design" || { echo "findings: FAIL: no $design"; exit 1; }
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
test -f "$folder/index.txt" || { echo "findings: FAIL: no $folder/index.txt"; exit 1; }

# Pass at once when no known miss is listed, since the bench refuses an empty
# case list
cases=$(grep -cvE '^(#|[[:space:]]*$)' "$folder/index.txt" || true)
if [ "$cases" -eq 0 ]; then
    echo "findings: PASS, $folder/index.txt lists no known miss"
    exit 0
fi

# Add the macro models and the kit's models of the cells that the RTL names
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$(ls macros/*.sv) $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $models $rtl_files $bench_files; do
    test -f "$file" || { echo "findings: FAIL: missing source $file"; exit 1; }
done
printf '%s\n' $models $rtl_files $bench_files > "$out/files.f"
echo "findings: playing $cases cases of $folder, log in $out/run.log"

# Play the cases
status=0
make -s --no-print-directory -f "$tools_mk" \
    --eval "findings-run: ; \$(call sim_fourstate,$out/files.f,$bench_top,+test=cases +case_dir=$folder +period_ns=0.943)" \
    findings-run > "$out/run.log" 2>&1 || status=$?

# Report each miss; any failure, or a run that did not end, fails
grep -E "^bench: .*(lines in|case )|^BENCH FAIL" "$out/run.log" || true
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 || true)
if [ -z "$last" ]; then
    echo "findings: FAIL: the run ended without a bench verdict (exit $status)"
    exit 1
fi
if [ "$last" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
    echo "findings: FAIL: known misses remain ($last)"
    exit 1
fi
echo "findings: PASS, every case in $folder passes"
