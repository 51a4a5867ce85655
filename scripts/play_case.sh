#!/bin/bash
# Play one directed case
set -euo pipefail
cd "$(dirname "$0")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
name=${1:-}
name=${name%.txt}
if [ -z "$name" ]; then
    echo "play_case: FAIL: name a directed case (scripts/play_case.sh NAME [DESIGN_JSON])"
    exit 1
fi

# Take the design and bench sources from the design description: the second argument, else DESIGN_JSON, else
# design.json
design_json=${2:-${DESIGN_JSON:-design.json}}
test -f "$design_json" || { echo "play_case: FAIL: no design description $design_json"; exit 1; }

# The case folder is the first data folder of the design description's bench
folder=$(python3 -c 'import json; print(json.load(open("'"$design_json"'"))["bench"]["data"][0])')
test -f "$folder/$name.txt" || { echo "play_case: FAIL: no case $folder/$name.txt"; exit 1; }

# A folder of its own for each run: sign-off plays the clean and the faulty
# copy side by side, and a copy's build folder may be the same link
mkdir -p build/tb/play
out=$(mktemp -d "build/tb/play/$name.XXXXXX")
mkdir -p "$out/case"

# Give the case an index of its own, so that it is played first after the
# first full reset, as in a run of the known misses
cp "$folder/$name.txt" "$out/case/"
printf '%s.txt\n' "$name" > "$out/case/index.txt"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_json"'"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design_json"'"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("'"$design_json"'"))["bench"]["top"])')

# Add the macro models and the kit's models of the cells that the RTL names
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$(ls macros/*.sv) $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $models $rtl_files $bench_files; do
    test -f "$file" || { echo "play_case: FAIL: missing source $file"; exit 1; }
done
printf '%s\n' $models $rtl_files $bench_files > "$out/files.f"
echo "play_case: playing $name, log in $out/run.log"

# Play the case
status=0
make -s --no-print-directory -f "$tools_mk" \
    --eval "play-run: ; \$(call sim_fourstate,$out/files.f,$bench_top,+test=cases +case_dir=$out/case +period_ns=0.943)" \
    play-run > "$out/run.log" 2>&1 || status=$?

# Judge the run by its last bench verdict and the simulator's exit
grep -E "^bench: .*case |^BENCH FAIL" "$out/run.log" | head -8 || true
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1 || true)
if [ -z "$last" ]; then
    echo "play_case: FAIL: the run ended without a bench verdict (exit $status)"
    tail -5 "$out/run.log"
    exit 1
fi
if [ "$last" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
    echo "play_case: FAIL: $name ($last, exit $status)"
    exit 1
fi
echo "play_case: PASS, $name"
