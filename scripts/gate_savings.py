#!/usr/bin/env python3
"""Power of each gated group in two sign-off power runs, and what it saved.

Reads each run's instance table and the domain rows that
scripts/clock_domains.tcl wrote for the layout that it read.
"""
import argparse
import re
import sys

GROUPS = [
    ("bank SRAMs", r"^u_bank_array/g_bank\[\d+\]\.u_sram/u_macro$"),
    ("count SRAMs", r"^u_count_table/u_sram_(lo|hi)/u_macro$"),
    ("bank write queues", r"^u_bank_array/g_bank\[\d+\]\.u_slice/queue_(row|data)"),
    ("bank bypass", r"^u_bank_array/g_bank\[\d+\]\.u_slice/bypass_"),
    ("bank read words", r"^u_bank_array/g_bank\[\d+\]\.u_slice/read_word"),
    ("free map", r"^u_storage_alloc/free_map"),
    ("row links", r"^u_storage_alloc/(link|g_link)"),
    ("early sums", r"^u_token_engine/g_sum"),
]


def fail(text):
    sys.exit(f"gate_savings: FAIL: {text}")


def read_run(power_dir, domains_file):
    kinds = {}
    for number, line in enumerate(open(domains_file)):
        fields = line.rstrip("\n").split("\t")
        if number and len(fields) == 4:
            kinds[fields[0]] = fields[1]
        elif number:
            fail(f"unparsed domain row: {line.strip()}")
    totals = {name: 0.0 for name, _ in GROUPS}
    totals["clock network"] = 0.0
    totals["other"] = 0.0
    for number, line in enumerate(open(f"{power_dir}/instances.tsv")):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            continue
        if len(fields) != 6:
            fail(f"unparsed power row: {line.strip()}")
        inst, power = fields[0], float(fields[5]) * 1e3
        if kinds.get(inst) in ("clock", "gate"):
            totals["clock network"] += power
            continue
        for name, pattern in GROUPS:
            if kinds.get(inst) in ("register", "macro") and re.search(pattern, inst):
                totals[name] += power
                break
        else:
            totals["other"] += power
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before_power")
    parser.add_argument("before_domains")
    parser.add_argument("after_power")
    parser.add_argument("after_domains")
    args = parser.parse_args()
    before = read_run(args.before_power, args.before_domains)
    after = read_run(args.after_power, args.after_domains)
    for name, _ in GROUPS:
        if before[name] <= 0.0 or after[name] <= 0.0:
            fail(f"no cells of the group {name} in one of the runs")
    print(".. list-table:: Power of each gated group (mW)")
    print("   :header-rows: 1")
    print()
    print("   * - group\n     - before\n     - after\n     - saved")
    for name in [name for name, _ in GROUPS] + ["clock network", "other"]:
        print(f"   * - {name}\n     - {before[name]:.2f}\n     - {after[name]:.2f}\n     - {before[name] - after[name]:.2f}")
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"   * - total of the instances\n     - {total_before:.2f}\n     - {total_after:.2f}\n     - {total_before - total_after:.2f}")


if __name__ == "__main__":
    main()
