#!/usr/bin/env python3
# Hold buffer table

import argparse
import collections
import csv
import math
import statistics

CORNERS = ("slow", "typical", "fast")
SHIFTS = (0, 10, 20)

parser = argparse.ArgumentParser()
parser.add_argument("--rows", required=True, help="folder with classes_<corner>.tsv")
parser.add_argument("--tree-names", required=True, help="hold buffers in the database after the tree")
parser.add_argument("--route-names", required=True, help="hold buffers in the database after global route")
parser.add_argument("--margin", type=float, default=10.0, help="hold margin in ps")
args = parser.parse_args()

# Read each corner's rows and the buffer names of the two repair stages
rows = {}
for corner in CORNERS:
    with open(f"{args.rows}/classes_{corner}.tsv") as file:
        rows[corner] = {row["buffer"]: row for row in csv.DictReader(file, delimiter="\t")}
    print(f"hold table: {len(rows[corner])} buffers at {corner}")
with open(args.tree_names) as file:
    tree = set(file.read().split())
with open(args.route_names) as file:
    route = set(file.read().split())


def stage(buffer):
    if buffer in tree:
        return "tree"
    if buffer in route:
        return "global route"
    return "ECO"


def class_name(row):
    name = row["class"]
    if name == "cross-ratio":
        name += f" {row['start_clock']} to {row['end_clock']}"
    if name == "input port":
        name += " " + row["start"].split("_")[0]
    return name


def needed(buffer, shift):
    # Fewest buffers of the path's own mean delay that bring the worst corner to the margin, with the clock skew
    # taken down by shift
    count = 0
    for corner in CORNERS:
        row = rows[corner][buffer]
        if row["bare_slack"] == "-" or int(row["buffers"]) == 0:
            continue
        short = args.margin - float(row["bare_slack"]) - shift
        if short > 0:
            count = max(count, math.ceil(short * int(row["buffers"]) / float(row["buffer_delay"])))
    return count


# Group the buffers by mode and class
fast = rows["fast"]
groups = collections.defaultdict(list)
for buffer, row in fast.items():
    groups[(row["mode"], class_name(row))].append(buffer)

header = ["mode", "class", "buffers", "tree", "global route", "ECO", "short at SS", "at TT, not SS",
          "at FF only", "at none", "skew FF", "skew SS", "data FF", "data SS", "needed",
          "needed, skew -10 ps", "needed, skew -20 ps"]
table = []
for (mode, name), buffers in sorted(groups.items(), key=lambda item: -len(item[1])):
    stages = collections.Counter(stage(buffer) for buffer in buffers)
    short = collections.Counter()
    for buffer in buffers:
        missing = [corner for corner in CORNERS
                   if rows[corner][buffer]["bare_slack"] != "-"
                   and float(rows[corner][buffer]["bare_slack"]) < args.margin]
        short["slow" if "slow" in missing else "typical" if "typical" in missing else "fast" if missing else "none"] += 1

    # Count each worst path once, by the buffers that it passes
    paths = {}
    for buffer in buffers:
        paths.setdefault(fast[buffer]["path_buffers"], buffer)
    need = [sum(needed(buffer, shift) for buffer in paths.values()) for shift in SHIFTS]

    def median(corner, field):
        return statistics.median(float(rows[corner][buffer][field]) for buffer in buffers)

    table.append([mode, name, len(buffers), stages["tree"], stages["global route"], stages["ECO"],
                  short["slow"], short["typical"], short["fast"], short["none"],
                  f"{median('fast', 'skew'):.1f}", f"{median('slow', 'skew'):.1f}",
                  f"{median('fast', 'data'):.1f}", f"{median('slow', 'data'):.1f}", *need])

totals = ["", "total"] + [sum(row[column] for row in table) for column in range(2, 10)] + ["", "", "", ""] \
    + [sum(row[column] for row in table) for column in range(14, 17)]
table.append(totals)

# Print the table as fixed columns
widths = [max(len(str(row[column])) for row in [header] + table) for column in range(len(header))]
for row in [header] + table:
    print("  ".join(str(cell).rjust(width) if column > 1 else str(cell).ljust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))))
