#!/bin/bash
# Draw-change probe of the drain sequencer
set -euo pipefail
cd "$(dirname "$0")/.."

case_file=${1:-tests/cases/draw_change_behind_whole_draw.txt}
tools_mk=${TOOLS_MK:-tools/tools.mk}
out=build/probe/flip
test -f "$case_file" || { echo "flip_probe: FAIL: no case $case_file"; exit 1; }

# Play the one case from a folder of its own
mkdir -p "$out/case"
cp "$case_file" "$out/case/"
printf '# %s\n%s\n' "$case_file" "$(basename "$case_file")" > "$out/case/index.txt"

# Take the sources from design.json, with the probe as a second top
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$(ls macros/*.sv) $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $models $rtl_files $bench_files tb/sob_flip_probe.sv; do
    test -f "$file" || { echo "flip_probe: FAIL: missing source $file"; exit 1; }
done
printf '%s\n' $models $rtl_files $bench_files tb/sob_flip_probe.sv > "$out/files.f"
echo "flip_probe: playing $case_file, log in $out/run.log"

# Run, and print each flip with the bench's slot count
status=0
make -s --no-print-directory -f "$tools_mk" \
    --eval "probe-run: ; \$(call sim_fourstate,$out/files.f,$bench_top --top sob_flip_probe,+test=cases +case_dir=$out/case +period_ns=0.943)" \
    probe-run > "$out/run.log" 2>&1 || status=$?
grep -E "^probe: |^bench: .*lines in|^BENCH FAIL" "$out/run.log" || true
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 || true)
if [ -z "$last" ]; then
    echo "flip_probe: FAIL: the run ended without a bench verdict (exit $status)"
    exit 1
fi
echo "flip_probe: done, bench verdict $last"
