#!/usr/bin/env python3
"""Cells added, removed, resized and rewired between two final netlists of baghlan_bf."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks" / "netlist"))
from netlist import CheckFailed, Netlist  # noqa: E402

FILL_PREFIX = "sg13g2_fill_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", default="baghlan_bf")
    arguments = parser.parse_args()

    try:
        before = Netlist(arguments.before, arguments.top).instances
        after = Netlist(arguments.after, arguments.top).instances
    except CheckFailed as error:
        print(f"FAIL netlist_diff: {error}")
        return 1

    # Fill cells have no signal pins, so they are counted apart
    fill = {}
    for label, instances in (("before", before), ("after", after)):
        fill[label] = sum(1 for cell, pins in instances.values() if cell.startswith(FILL_PREFIX))
        for name in [name for name, (cell, pins) in instances.items() if cell.startswith(FILL_PREFIX)]:
            del instances[name]

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = []
    rewired = []
    for name in sorted(set(before) & set(after)):
        old_cell, old_pins = before[name]
        new_cell, new_pins = after[name]
        if old_cell != new_cell:
            resized.append((name, old_cell, new_cell))
        for pin in sorted(set(old_pins) | set(new_pins)):
            if old_pins.get(pin) != new_pins.get(pin):
                rewired.append((name, pin, old_pins.get(pin), new_pins.get(pin)))

    def nets(value):
        return " ".join(value) if value else "unconnected"

    print(f"{len(before)} instances before, {len(after)} after, fill cells aside ({fill['before']} and {fill['after']})")
    print(f"added: {len(added)}")
    for name in added:
        cell, pins = after[name]
        print(f"  {name} {cell} " + " ".join(f"{pin}={nets(net)}" for pin, net in sorted(pins.items())))
    print(f"removed: {len(removed)}")
    for name in removed:
        print(f"  {name} {before[name][0]}")
    print(f"resized: {len(resized)}")
    for name, old_cell, new_cell in resized:
        print(f"  {name} {old_cell} -> {new_cell}")
    print(f"rewired pins of kept cells: {len(rewired)}")
    for name, pin, old, new in rewired:
        print(f"  {name}/{pin} {nets(old)} -> {nets(new)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
