#!/bin/bash
# Scan shift simulation
set -euo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/.."

tools_mk=${TOOLS_MK:-tools/tools.mk}
out=${SCAN_DIR:-build/scan}

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

usage() {
    echo "usage: scripts/scan_shift.sh [NETLIST [STITCH_LOG]]"
    echo "       scripts/scan_shift.sh --fails [NETLIST]"
    exit 2
}

# Cut one pin of one instance in a copy of a netlist
cut_pin() {
    local source=$1 copy=$2 instance=$3 pin=$4
    INSTANCE=$instance PIN=$pin perl -0pe '
        $count += s/(\s\\?\Q$ENV{INSTANCE}\E\s*\((?:(?!\);).)*?\.\Q$ENV{PIN}\E\()[^()]*\)/$1)/s;
        END { exit($count == 1 ? 0 : 1) }' "$source" > "$copy" \
        || fail "cannot cut $pin of $instance in $copy"
    echo "scan_shift: $copy has $pin of $instance cut"
}

# Show the check failing on two bad copies of a netlist
# The copies are made from the chain order of a passing run, so the good
# netlist is checked first.
if [ "${1:-}" = --fails ]; then
    [ $# -le 2 ] || usage
    netlist=${2:-build/flow/sob_placed.v}
    SCAN_DIR=$out/good "$self" "$netlist" || fail "the good netlist fails, so no bad copy is made"
    order=$out/good/chain_order.txt

    # Cut the scan input of the middle flop of chain 3
    length=$(awk '$1 == 3' "$order" | wc -l)
    flop=$(awk -v position=$((length / 2)) '$1 == 3 && $2 == position { print $3 }' "$order")
    [ -n "$flop" ] || fail "chain 3 has no middle flop in $order"
    mkdir -p "$out/cut_si"
    cut_pin "$out/good/sob.v" "$out/cut_si/bad.v" "$flop" SI

    # Cut the scan enable of the middle flop of chain 6
    length=$(awk '$1 == 6' "$order" | wc -l)
    flop=$(awk -v position=$((length / 2)) '$1 == 6 && $2 == position { print $3 }' "$order")
    [ -n "$flop" ] || fail "chain 6 has no middle flop in $order"
    mkdir -p "$out/cut_se"
    cut_pin "$out/good/sob.v" "$out/cut_se/bad.v" "$flop" SE

    # Expect the trace to stop at the cut input, and the simulation to miss on the chain without scan enable
    for case in "cut_si:chain 3: FAIL: cannot trace" "cut_se:chain 6, .*: FAIL"; do
        folder=$out/${case%%:*}
        echo "scan_shift: checking the bad copy $folder/bad.v, which must fail"
        if SCAN_DIR=$folder "$self" "$folder/bad.v" | tee "$folder/check.log"; then
            fail "the bad copy $folder/bad.v passed"
        fi
        grep -qE "^scan_shift: ${case#*:}" "$folder/check.log" \
            || fail "the bad copy $folder/bad.v failed without the line 'scan_shift: ${case#*:}'"
        echo "scan_shift: the bad copy $folder/bad.v failed, as it must"
    done
    echo "scan_shift: PASS: both bad copies failed"
    exit 0
fi

[ $# -le 2 ] || usage
netlist=${1:-build/flow/sob_placed.v}
stitch_log=${2:-}
[[ $netlist != -* ]] || usage

# Find the cell and SRAM models
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$cell_models"/asap7sc7p5t_*_RVT_*.v "$cell_models"/empty.v "$PWD"/macros/*.sv)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "no model $model"
done

# Copy the netlist, which the layout flow may rewrite during the run
[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
rm -f "$out"/sob.v "$out"/sob_sim.v "$out"/stitch.log "$out"/chain_args.txt "$out"/chain_order.txt "$out"/run.log
cp "$netlist" "$out/sob.v"
echo "scan_shift: netlist $netlist, copied to $out/sob.v"
if [ -n "$stitch_log" ]; then
    [ -s "$stitch_log" ] || fail "no stitch log $stitch_log"
    cp "$stitch_log" "$out/stitch.log"
    echo "scan_shift: stitch log $stitch_log, copied to $out/stitch.log"
fi

# Trace every chain from scan_in to scan_out
# The walk passes buffers and inverters, counts one inversion for each QN
# and each inverter, and takes the length from the flops that it meets.
echo "scan_shift: tracing the chains"
python3 - "$out/sob.v" "${stitch_log:+$out/stitch.log}" "$out" "${models[@]}" <<'EOF' || fail "one or more chains fail the trace"
import re
import sys
from collections import defaultdict

netlist_path, stitch_log, out = sys.argv[1:4]
models = sys.argv[4:]

# Read the output pins of every cell and SRAM model
outputs = {'assign': {'Y'}}
for path in models:
    text = open(path).read()
    for module in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
        names = set()
        for declaration in re.finditer(r'\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b)', module.group(2), re.S):
            for item in declaration.group(1).split(','):
                words = re.findall(r'\w+', re.sub(r'\[[^]]*\]', ' ', item))
                if words and words[-1] not in ('logic', 'wire', 'reg'):
                    names.add(words[-1])
        outputs[module.group(1)] = names

# The kit has models for RVT cells alone, and every flavour has the same function
def model_of(master):
    return re.sub(r'_ASAP7_75t_(L|SL)$', '_ASAP7_75t_R', master)

# Read the instances and assignments of the netlist
text = open(netlist_path).read()
body = text[text.index(';') + 1:]
instance_pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)')
net_pattern = r'(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)'
keywords = {'input', 'output', 'inout', 'wire', 'reg', 'assign', 'module', 'endmodule', 'supply0', 'supply1'}
masters = {}
pins = {}
loads = defaultdict(list)
drivers = {}

def connect(name, master, connections):
    if model_of(master) not in outputs:
        sys.exit(f"scan_shift: FAIL: no model for {master} ({name})")
    masters[name] = master
    pins[name] = {}
    for pin, net in connections:
        if not net:
            continue
        net = net.lstrip('\\').replace(' ', '')
        pins[name][pin] = net
        if pin in outputs[model_of(master)]:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

for match in instance_pattern.finditer(body):
    master, name, connections = match.groups()
    if master not in keywords:
        connect(name.lstrip('\\'), master, pin_pattern.findall(connections))
for number, match in enumerate(re.finditer(rf'^\s*assign\s+{net_pattern}\s*=\s*{net_pattern}\s*;', body, re.M)):
    connect(f'assign {number}', 'assign', [('Y', match.group(1)), ('A', match.group(2))])
print(f"scan_shift: {len(masters)} instances read", flush=True)

def is_buffer(name):
    return re.match(r'(BUF|HB|CKBUF|assign)', masters[name]) is not None

def is_inverter(name):
    return re.match(r'(INV|CKINV)', masters[name]) is not None

def is_scan_flop(name):
    return masters[name].startswith('SDF')

def output_net(name):
    (pin,) = outputs[model_of(masters[name])]
    return pins[name].get(pin)

# Follow a net through buffers and inverters to the scan inputs and the output gate that it reaches
def sinks_of(net, gate):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == gate or (pin == 'SI' and is_scan_flop(name)):
                found.append((name, pin, parity))
            elif is_buffer(name) or is_inverter(name):
                following = output_net(name)
                if following:
                    pending.append((following, parity ^ is_inverter(name)))
    return found

# Read the count, first and last flop of each chain from the stitch log
logged = {}
if stitch_log:
    for line in open(stitch_log):
        found = re.search(r'Scan chain (\d+): (\w+)\s+(\d+) flops, from (\S+) to (\S+)', line)
        if found:
            index, domain, count, first, last = found.groups()
            logged[int(index)] = (domain, int(count), first.replace('\\', ''), last.replace('\\', ''))
    if not logged:
        sys.exit(f"scan_shift: FAIL: {stitch_log} has no chain lines")

bus = re.search(r'^\s*input\s+\[(\d+):0\]\s+scan_in\s*;', text, re.M)
if not bus:
    sys.exit("scan_shift: FAIL: the netlist has no scan_in bus")
chain_count = int(bus.group(1)) + 1

failed = 0
on_chain = set()
arguments = []
order_lines = []
for index in range(chain_count):
    problem = None

    # Find the gate that drives scan_out, through any buffers
    net = f'scan_out[{index}]'
    gate = None
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            break
        name, pin = drivers[net]
        if is_buffer(name) or is_inverter(name):
            inversions += is_inverter(name)
            net = next((n for p, n in pins[name].items() if p != pin), None)
            continue
        gate = name
        break
    if gate is None or not masters[gate].startswith('AND2'):
        problem = f"cannot trace, scan_out[{index}] is not driven by an AND gate"

    # Walk from scan_in, one flop at a time, to that gate
    net = f'scan_in[{index}]'
    order = []
    while problem is None:
        reached = sinks_of(net, gate)
        if len(reached) != 1:
            where = order[-1] if order else f'scan_in[{index}]'
            what = ', '.join(f'{n}/{p}' for n, p, _ in reached[:4]) or 'no scan input'
            problem = f"cannot trace, {where} leads to {what}"
            break
        name, pin, parity = reached[0]
        inversions += parity
        if name == gate:
            break
        if name in on_chain:
            problem = f"cannot trace, {name} is reached twice"
            break
        on_chain.add(name)
        order.append(name)
        inversions += 1
        net = pins[name].get('QN')
        if net is None:
            problem = f"cannot trace, {name} has no QN net"
    if problem is None and not order:
        problem = "cannot trace, the chain holds no flop"

    # Hold the chain to the stitch log
    if problem is None and stitch_log:
        if index not in logged:
            problem = f"the stitch log has no chain {index}"
        elif logged[index][1:] != (len(order), order[0], order[-1]):
            _, count, first, last = logged[index]
            problem = (f"the stitch log gives {count} flops from {first} to {last}, "
                       f"the netlist {len(order)} from {order[0]} to {order[-1]}")

    if problem:
        print(f"scan_shift: chain {index}: FAIL: {problem}", flush=True)
        failed += 1
        continue
    polarity = inversions % 2
    domain = f" ({logged[index][0]})" if stitch_log else ""
    print(f"scan_shift: chain {index}{domain}: {len(order)} flops, {inversions} inversions, "
          f"{'inverting' if polarity else 'not inverting'}, from {order[0]} to {order[-1]}", flush=True)
    arguments += [f'+length_{index}={len(order)}', f'+inverted_{index}={polarity}']
    order_lines += [f'{index} {position} {name}' for position, name in enumerate(order)]

# Check that every scan flop lies on a chain
strays = sorted(name for name in masters if is_scan_flop(name) and name not in on_chain)
if strays:
    print(f"scan_shift: FAIL: {len(strays)} scan flops lie on no chain, such as {', '.join(strays[:3])}")
    failed += 1
print(f"scan_shift: {len(on_chain)} scan flops on {chain_count} chains", flush=True)
open(f'{out}/chain_order.txt', 'w').write('\n'.join(order_lines) + '\n')
if failed:
    sys.exit(1)
open(f'{out}/chain_args.txt', 'w').write(' '.join(arguments) + '\n')
EOF
chain_args=$(cat "$out/chain_args.txt")
chain_count=$(wc -w < "$out/chain_args.txt")
chain_count=$((chain_count / 2))

# Map the LVT and SLVT cells to the RVT models in the simulated copy
sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$out/sob.v" > "$out/sob_sim.v"
printf '%s\n' "${models[@]}" "$(realpath "$out/sob_sim.v")" "$PWD/tb/scan_shift_tb.sv" > "$out/files.f"

# Check that the tools include gives the simulator's command
if ! make -s --no-print-directory -f "$tools_mk" \
        --eval 'scan-check: ; @$(if $(value sim_netlist),true,false)' scan-check 2>/dev/null; then
    fail "$tools_mk does not define sim_netlist"
fi

# Shift every chain in the simulator
echo "scan_shift: simulating, log in $out/run.log"
start=$SECONDS
set +e
make -s --no-print-directory -f "$tools_mk" \
    --eval "scan-run: ; \$(call sim_netlist,$out/files.f,scan_shift_tb,$chain_args)" scan-run 2>&1 \
    | tee "$out/run.log" | grep --line-buffered -E '^scan_shift:|FATAL|[Ee]rror'
status=${PIPESTATUS[0]}
set -e
echo "scan_shift: simulation took $((SECONDS - start)) s"

# Judge the run: exit status, every chain's line and the last line
passed=$(grep -cE '^scan_shift: chain [0-9]+, .*: PASS,' "$out/run.log" || true)
last=$(grep -E '^scan_shift: (PASS|FAIL)' "$out/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chain_count" ] || [ "$last" != "scan_shift: PASS: $chain_count chains" ]; then
    fail "simulation exit $status, $passed of $chain_count chains passed, last line '${last:-none}'"
fi
echo "scan_shift: PASS: $chain_count chains shifted with their traced lengths and polarities"
