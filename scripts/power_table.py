#!/usr/bin/env python3
"""Power of a sign-off power run by group, unit, clock domain and register.

Reads the power run's instance table, the domains and units that
scripts/clock_domains.tcl wrote for the same layout (a logic cell counts to
the first register or macro behind it), the run's activity and report.json,
and prints reStructuredText tables.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

UNIT_DOMAINS = {
    "u_capture": "core", "u_storage_alloc": "core", "u_bank_array": "core", "u_count_table": "core",
    "u_drain_sequencer": "core", "u_phase": "core", "u_rst_core": "core",
    "u_drain": "half", "u_rst_half": "half",
    "u_token_engine": "qtr", "u_reg_port": "qtr", "u_rst_qtr": "qtr",
    "u_clock_hub": "hub", "u_scan_out": "core",
}


def fail(text):
    sys.exit(f"power_table: FAIL: {text}")


def table(title, header, rows):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir")
    parser.add_argument("domains")
    parser.add_argument("--report", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock-ghz", type=float, default=1 / 0.943)
    parser.add_argument("--registers", type=int, default=25)
    args = parser.parse_args()

    report = json.load(open(args.report))
    figures = report["figures"]
    total_mw = figures["power_mw"]

    domains = {}
    for number, line in enumerate(open(args.domains)):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            continue
        if len(fields) != 4:
            fail(f"unparsed domain row: {line.strip()}")
        domains[fields[0]] = (fields[1], fields[2], fields[3])

    toggles = {}
    for line in open(args.activity):
        match = re.match(r'set "::so::activity\((.*)\.QN\)" \{(\S+) (\S+)\}', line)
        if match:
            toggles[match.group(1).replace("\\", "")] = float(match.group(2))

    groups = defaultdict(float)
    counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    by_domain = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: [0, 0.0, 0.0])
    summed = 0.0
    for number, line in enumerate(open(f"{args.power_dir}/instances.tsv")):
        fields = line.rstrip("\n").split("\t")
        if number == 0:
            continue
        if len(fields) != 6:
            fail(f"unparsed power row: {line.strip()}")
        inst, cell = fields[0], fields[1]
        power = float(fields[5]) * 1e3
        summed += power
        if cell.startswith(("FILL", "DECAP", "TAP")):
            continue
        kind, domain, unit = domains.get(inst, ("logic", None, "(outputs only)"))
        group = {"macro": "macros", "register": "registers", "gate": "clock network",
                 "clock": "clock network", "logic": "combinational"}[kind]
        if kind in ("gate", "clock"):
            unit = "(clock tree)"
        if domain is None:
            domain = UNIT_DOMAINS.get(unit, "unassigned")
        domain = {"port:clk_core": "divider (clk_core pin)"}.get(domain, domain)
        groups[group] += power
        counts[group] += 1
        units[unit][group] += power
        by_domain[domain][group] += power
        if kind == "register":
            name = re.sub(r"\$_.*$", "", inst)
            name = re.sub(r"\[\d+\]", "[]", name)
            entry = registers[name]
            entry[0] += 1
            entry[1] += power
            entry[2] += toggles.get(inst.replace("/", "."), 0.0)

    macro_figure = figures["macro_power_mw"] - groups["macros"]
    if abs(summed + macro_figure - total_mw) > 0.05:
        fail(f"instances add up to {summed:.2f} mW and the macro figure to {macro_figure:.2f}, "
             f"the run to {total_mw:.2f}")
    names = ["clock network", "registers", "combinational", "macros"]

    rows = [[name, str(counts[name]), f"{groups[name]:.2f}", f"{100 * groups[name] / total_mw:.1f}"] for name in names]
    rows.append(["macro figures of the configuration", "", f"{macro_figure:.2f}", f"{100 * macro_figure / total_mw:.1f}"])
    rows.append(["total", "", f"{total_mw:.2f}", "100.0"])
    table("Power by group", ["group", "cells", "mW", "%"], rows)

    rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [f"{parts[name]:.2f}" for name in names] + [f"{sum(parts.values()):.2f}"])
    table("Power by unit (mW)", ["unit"] + names + ["total"], rows)

    rows = []
    for domain, parts in sorted(by_domain.items(), key=lambda item: -sum(item[1].values())):
        rows.append([domain] + [f"{parts[name]:.2f}" for name in names] + [f"{sum(parts.values()):.2f}"])
    table("Power by clock domain (mW)", ["domain"] + names + ["total"], rows)

    rows = []
    # The activity gives transitions per second
    per_cycle = args.clock_ghz * 1e9
    for name, (bits, power, toggled) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]:
        rows.append([f"``{name}``", str(bits), f"{power:.3f}", f"{toggled / bits / per_cycle:.3f}"])
    table("Registers by power", ["register", "bits", "mW", "output toggles a bit and core cycle"], rows)


if __name__ == "__main__":
    main()
