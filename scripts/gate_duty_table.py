#!/usr/bin/env python3
"""Gate duty by group, from the lines of tb/sob_gate_duty.sv."""
import re
import sys
from collections import defaultdict

groups = defaultdict(lambda: [0, 0, 0])
for line in open(sys.argv[1]):
    match = re.match(r"duty: (\S+) (\d+) of (\d+)$", line.strip())
    if not match:
        sys.exit(f"gate_duty: FAIL: unparsed line: {line.strip()}")
    path, opened, edges = match.group(1), int(match.group(2)), int(match.group(3))
    path = path.split(".", 1)[1] if path.startswith("sob_tb.") else path
    path = re.sub(r"^u_dut\.", "", path)
    group = re.sub(r"\[\d+\]", "[*]", path)
    entry = groups[group]
    entry[0] += 1
    entry[1] += opened
    entry[2] += edges

print(f"{'gate group':60s} {'gates':>5s} {'duty':>7s}")
for group, (count, opened, edges) in sorted(groups.items()):
    if edges == 0:
        sys.exit(f"gate_duty: FAIL: {group} saw no clock edge")
    print(f"{group:60s} {count:5d} {100.0 * opened / edges:6.1f}%")
