#!/usr/bin/env python3
"""Kit DRC across the facing edges of neighbouring macros, with their own shapes, in KLayout."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

RULE_DECKS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DECKS = {
    "main": os.path.join(RULE_DECKS, "ihp-sg13g2.drc"),
    "maximal": os.path.join(RULE_DECKS, "rule_decks", "sg13g2_maximal.drc"),
}


class Failure(Exception):
    pass


def macro_boxes(layout, top, pattern):
    """Placed boxes of the macro instances in TOP, by instance count."""
    boxes = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if re.fullmatch(pattern, name):
            boxes.append((f"{name}#{len(boxes)}", instance.dbbox()))
    return boxes


def gap(a, b):
    dx = max(b.left - a.right, a.left - b.right, 0.0)
    dy = max(b.bottom - a.top, a.bottom - b.top, 0.0)
    return max(dx, dy)


def seam(a, b, margin):
    """The band between two facing macros, reaching MARGIN into each, over their common span."""
    if b.bottom >= a.top or a.bottom >= b.top:
        lower, upper = (a, b) if a.top <= b.bottom else (b, a)
        left = max(a.left, b.left)
        right = min(a.right, b.right)
        return kdb.DBox(left, lower.top - margin, right, upper.bottom + margin)
    leftmost, rightmost = (a, b) if a.right <= b.left else (b, a)
    bottom = max(a.bottom, b.bottom)
    top = min(a.top, b.top)
    return kdb.DBox(leftmost.right - margin, bottom, rightmost.left + margin, top)


def markers(path, cell):
    """(rule, box) of every item in a KLayout report database on a flat CELL."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the deck's report {path}: {error}")
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        where = (item.findtext("cell") or "").strip()
        if where != cell:
            raise Failure(f"an item of {path} lies in cell {where}, not in the flat clip {cell}")
        values = [value.text or "" for value in item.iter("value")]
        numbers = [float(number) for value in values for number in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if not rule or len(numbers) < 4:
            raise Failure(f"unread item in {path}: {rule} {values}")
        xs = numbers[0::2]
        ys = numbers[1::2]
        found.append((rule, kdb.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def run_deck(deck, gds, top, report, threads, log):
    # The decks take a relative report path from the input's folder
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"the {deck} deck stopped with exit status {status}, see {log}")
    if not os.path.exists(report):
        raise Failure(f"the {deck} deck wrote no report, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="baghlan_bf")
    parser.add_argument("--out", required=True, help="folder for the clips and the decks' reports")
    parser.add_argument("--macros", default=r"RM_IHPSG13_\w+", help="cell names of the macros")
    parser.add_argument("--distance", type=float, default=10.0, help="macros nearer than this are checked, um")
    parser.add_argument("--margin", type=float, default=5.0, help="reach of the checked band into each macro, um")
    parser.add_argument("--frame", type=float, default=3.0,
                        help="clip beyond the band, so that cut shapes lie outside it, um")
    parser.add_argument("--decks", default="main,maximal")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        layout = kdb.Layout()
        try:
            layout.read(args.gds)
        except RuntimeError as error:
            raise Failure(f"cannot read {args.gds}: {error}")
        top = layout.cell(args.top)
        if top is None:
            raise Failure(f"{args.gds} has no cell {args.top}")
        boxes = macro_boxes(layout, top, args.macros)
        if not boxes:
            raise Failure(f"no instance of a cell matching {args.macros} in {args.top}")
        print(f"check_macro_edges: {len(boxes)} macros in {args.gds}")

        pairs = []
        for index, (name_a, box_a) in enumerate(boxes):
            for name_b, box_b in boxes[index + 1:]:
                distance = gap(box_a, box_b)
                if distance < args.distance:
                    pairs.append((name_a, name_b, distance, seam(box_a, box_b, args.margin)))
        print(f"check_macro_edges: {len(pairs)} pairs of macros nearer than {args.distance:g} um")

        decks = [deck for deck in args.decks.split(",") if deck]
        for deck in decks:
            if deck not in DECKS or not os.path.exists(DECKS[deck]):
                raise Failure(f"no {deck} deck at {DECKS.get(deck, 'an unknown path')}")

        failed = 0
        for number, (name_a, name_b, distance, band) in enumerate(pairs):
            window = band.enlarged(args.frame, args.frame)
            clip_index = layout.clip(top.cell_index(), window)
            clip_name = f"seam_{number}"
            layout.rename_cell(clip_index, clip_name)
            # Flat, so that every marker is in the clip's own coordinates
            layout.flatten(clip_index, -1, True)
            clip_path = os.path.join(args.out, f"{clip_name}.gds")
            options = kdb.SaveLayoutOptions()
            options.select_cell(clip_index)
            layout.write(clip_path, options)
            print(f"seam {number}: {name_a} and {name_b}, {distance:.3f} um apart, band {band}")
            for deck in decks:
                report = os.path.join(args.out, f"{clip_name}.{deck}.lyrdb")
                if os.path.exists(report):
                    os.remove(report)
                run_deck(deck, clip_path, clip_name, report, args.threads,
                         os.path.join(args.out, f"{clip_name}.{deck}.log"))
                counted = {}
                places = {}
                left_out = 0
                for rule, box in markers(report, clip_name):
                    if box.overlaps(band) or band.contains(box.center()):
                        counted[rule] = counted.get(rule, 0) + 1
                        places.setdefault(rule, box.center())
                    else:
                        left_out += 1
                for rule in sorted(counted):
                    point = places[rule]
                    print(f"FAIL  seam {number} {deck} {rule}: {counted[rule]} markers, first at "
                          f"({point.x:.3f}, {point.y:.3f}) um")
                failed += sum(counted.values())
                print(f"seam {number} {deck}: {sum(counted.values())} markers in the band, "
                      f"{left_out} in the clip's frame left out")
        print(f"{failed} markers across the macros' facing edges")
        return 1 if failed else 0
    except Failure as error:
        print(f"check_macro_edges: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
