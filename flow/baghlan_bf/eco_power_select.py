#!/usr/bin/env python3
"""Choose the clk_core leaf sizes of the power ECO from the probe tables of every mode and corner."""
import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="probe tables, one per mode and corner")
parser.add_argument("--sizes", nargs="+", required=True, help="smaller sizes, the smallest first")
parser.add_argument("--setup-floor", type=float, required=True)
parser.add_argument("--hold-floor", type=float, required=True)
parser.add_argument("--skew-margin", type=float, required=True)
parser.add_argument("--min-margin", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

CORE_TREE = re.compile(r"core_clock|fft_clock|interpolator_clock|clk_core")
LEAF = re.compile(r"^clkbuf_leaf_\d+_")
DIVIDER = re.compile(r"^u_clock_reset/(half|quarter)_level")


def number(text):
    if text in ("", "INF", "-INF"):
        return None
    value = float(text)
    return None if abs(value) > 1e20 else value


sessions = {}
for path in args.tables:
    with open(path) as table:
        sessions[path] = list(csv.DictReader(table, delimiter="\t"))
if not sessions:
    sys.exit("eco_power_select: no probe tables")

# Sinks of each candidate leaf, in every session
leaves = collections.defaultdict(list)
for path, rows in sessions.items():
    for row in rows:
        if LEAF.match(row["driver"]):
            leaves[row["driver"]].append((path, row))

# Window of the clk_core tree in every session
window = {}
for path, rows in sessions.items():
    arrivals = [number(row["arrival"]) for row in rows
                if CORE_TREE.search(row["driver"]) and not DIVIDER.match(row["sink"])]
    arrivals = [value for value in arrivals if value is not None]
    window[path] = (min(arrivals), max(arrivals))

# A size is taken where no sink of the leaf, in any mode or corner, would end later than the tree's
# latest sink, and where the later clock leaves every path that the sink launches its setup floor
# and every path that it captures its hold floor.
choice = {}
refused = collections.Counter()
for leaf, members in sorted(leaves.items()):
    choice[leaf] = None
    for size in args.sizes:
        reason = None
        for path, row in members:
            arrival = number(row["arrival"])
            after = number(row["arrival_" + size])
            setup = number(row["setup"])
            hold = number(row["hold"])
            if arrival is None or after is None:
                reason = "no arrival"
                break
            delay = max(0.0, after - arrival)
            if after > window[path][1] - args.skew_margin:
                reason = "latest sink"
                break
            if setup is not None and setup - delay < args.setup_floor:
                reason = "setup"
                break
            if hold is not None and hold - delay < args.hold_floor:
                reason = "hold"
                break
        if reason is None:
            choice[leaf] = size
            break
        refused[(size, reason)] += 1

# A net that drives a sink near the tree's earliest arrival, or drives that sink's leaf, keeps the
# size of every leaf on it, since smaller leaves unload the net and would bring that sink earlier.
parent_of = {}
early = set()
for path, rows in sessions.items():
    for row in rows:
        parent_of[row["driver"]] = row["parent"]
        arrival = number(row["arrival"])
        if (CORE_TREE.search(row["driver"]) and not DIVIDER.match(row["sink"]) and arrival is not None
                and arrival < window[path][0] + args.min_margin):
            early.add(row["driver"])
            early.add(row["parent"])
early.discard("")
kept_for_siblings = 0
for leaf in leaves:
    if choice[leaf] is not None and parent_of.get(leaf) in early:
        choice[leaf] = None
        kept_for_siblings += 1

with open(args.out, "w") as out:
    for leaf, size in sorted(choice.items()):
        if size is not None:
            out.write(f"{leaf} {size}\n")

counts = collections.Counter(size for size in choice.values())
print(f"leaves: {len(choice)}")
for size in args.sizes + [None]:
    print(f"  {size or 'kept'}: {counts[size]}")
for (size, reason), count in sorted(refused.items()):
    print(f"  refused {size}: {reason} {count}")
print(f"  kept on a net that drives an early sink: {kept_for_siblings} ({len(early)} nets)")
for path, (low, high) in window.items():
    print(f"  window {path}: {low:.3f} to {high:.3f} ns")
