#!/usr/bin/env python3
"""Power by group, unit and cell, and the slack of the cells that have a smaller size.

Reads the tables of scripts/power_breakdown.tcl: one power session and one slack session a mode.
"""
import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True)
parser.add_argument("--slack", nargs="+", required=True, help="MODE=TABLE")
parser.add_argument("--liberty", required=True)
parser.add_argument("--top", type=int, default=12)
args = parser.parse_args()


def read(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        sys.exit(f"power_breakdown: {path} is empty")
    return rows


def mw(value):
    return f"{value * 1e3:8.3f}"


power = read(args.power)
for row in power:
    for key in ("internal_w", "switching_w", "leakage_w"):
        row[key] = float(row[key])
    row["total_w"] = row["internal_w"] + row["switching_w"] + row["leakage_w"]
total = sum(row["total_w"] for row in power)
print(f"instances {len(power)}, total {total * 1e3:.3f} mW at the typical corner")
print()

# Groups
# A clock tree's buffers, gates and muxes take internal power; the switching power of their outputs
# is that of the tree's wires and the clock pins that it drives.
groups = collections.defaultdict(float)
for row in power:
    group = row["group"]
    if group.startswith("clock:"):
        groups[f"{group[6:]} tree, cells"] += row["internal_w"]
        groups[f"{group[6:]} tree, wires and pins"] += row["switching_w"]
    else:
        groups[f"{group}, internal and switching"] += row["internal_w"] + row["switching_w"]
    groups["leakage, every cell"] += row["leakage_w"]
print(f"{'group':44s} {'mW':>8s} {'share':>6s}")
for name, value in sorted(groups.items(), key=lambda item: -item[1]):
    print(f"{name:44s} {mw(value)} {100 * value / total:5.1f}%")
print()

# Units
units = collections.defaultdict(lambda: [0, 0.0, 0.0])
for row in power:
    name = row["instance"]
    unit = name.split("/")[0] if "/" in name and name.startswith("u_") else "top level"
    if unit == "top level" and row["group"].startswith("clock:"):
        unit = "top level, clock tree"
    units[unit][0] += 1
    units[unit][1] += row["total_w"]
    units[unit][2] += row["total_w"] if row["group"].startswith("clock:") else 0.0
print(f"{'unit':28s} {'cells':>7s} {'mW':>8s} {'clock mW':>8s}")
for unit, (count, value, clock) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{unit:28s} {count:7d} {mw(value)} {mw(clock)}")
print()

# Cells
cells = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for row in power:
    entry = cells[row["cell"]]
    entry[0] += 1
    entry[1] += row["internal_w"]
    entry[2] += row["switching_w"]
    entry[3] += row["total_w"]
print(f"{'cell':34s} {'count':>6s} {'internal':>8s} {'switch':>8s} {'mW':>8s}")
for cell, (count, internal, switching, value) in sorted(cells.items(), key=lambda item: -item[1][3])[:args.top]:
    print(f"{cell:34s} {count:6d} {mw(internal)} {mw(switching)} {mw(value)}")
print()
print(f"{'instance':60s} {'cell':20s} {'mW':>8s}")
for row in sorted(power, key=lambda row: -row["total_w"])[:args.top]:
    print(f"{row['instance'][:60]:60s} {row['cell']:20s} {mw(row['total_w'])}")
print()

# Cells with a smaller size in the library
with open(args.liberty) as liberty:
    library = set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', liberty.read(), re.M))
smaller = {}
for cell in cells:
    match = re.match(r"(.+)_(\d+)$", cell)
    if not match:
        continue
    sizes = [int(size) for size in (re.match(r"(.+)_(\d+)$", other) for other in library)
             if size and size.group(1) == match.group(1) for size in [size.group(2)]]
    if any(size < int(match.group(2)) for size in sizes):
        smaller[cell] = min(sizes)

slacks = {}
for item in args.slack:
    mode, path = item.split("=", 1)
    slacks[mode] = {row["instance"]: row["setup_ns"] for row in read(path)}


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return None if abs(value) > 1e20 else value


print("Cells that have a smaller size: setup slack at the output, slow corner")
header = f"{'cell':24s} {'group':10s} {'count':>6s} {'mW':>8s}"
for mode in slacks:
    header += f" {mode + ' worst':>12s} {mode + ' >0.5':>10s}"
print(header)
table = collections.defaultdict(list)
for row in power:
    if row["cell"] in smaller and not re.match(r"sg13g2_(fill|decap|antenna)", row["cell"]):
        kind = "clock" if row["group"].startswith("clock:") else row["group"]
        table[(row["cell"], kind)].append(row)
for (cell, kind), rows in sorted(table.items(), key=lambda item: -sum(row["total_w"] for row in item[1])):
    line = f"{cell:24s} {kind:10s} {len(rows):6d} {mw(sum(row['total_w'] for row in rows))}"
    for mode, values in slacks.items():
        found = [number(values.get(row["instance"])) for row in rows]
        found = [value for value in found if value is not None]
        worst = f"{min(found):.3f}" if found else "-"
        line += f" {worst:>12s} {sum(value > 0.5 for value in found):10d}"
    print(line)
