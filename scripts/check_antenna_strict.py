#!/usr/bin/env python3
"""The kit's antenna deck on a whole GDS, macros included, with a driver or diode counted only
from the layer at which it joins the net (the stricter copy in 'signoff help closing')."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULE_DECKS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                          "rule_decks")

# The copy's three edits: no net counts as protected as a whole, the diffusion on a net is read at
# each layer, and a layer's own area counts nothing once diffusion joins the net at that layer.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


# The cumulative ratio that each layer's rule reads
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
          "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
          "TopVia2": "sum_v1_tv2"}


# A metal ratio up to this stands in the strict copy against the rule's 200 ('signoff help closing')
STANDS_UP_TO = 220.0


class Failure(Exception):
    pass


def describe(rule, values):
    """Where a marker lies, and the ratio that its rule read or None."""
    text = " ".join(value.strip() for value in values)
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split("[#")[0])]
    place = ""
    if len(numbers) >= 4:
        place = f"at ({min(numbers[0::2]):.3f}, {min(numbers[1::2]):.3f}) um"
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    found = re.search(r"\[#" + re.escape(RATIOS.get(layer, "-")) + r"\] float: (-?[\d.e+-]+)", text)
    ratio = float(found.group(1)) if found else None
    return place, ratio


def strict_deck(path):
    deck = os.path.join(RULE_DECKS, "antenna.drc")
    try:
        with open(deck) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the kit's antenna deck: {error}")
    counts = [0] * len(EDITS)
    edited = []
    for line in lines:
        for index, (pattern, replacement) in enumerate(EDITS):
            line, made = re.subn(pattern, replacement, line)
            counts[index] += made
        if re.match(r"^ *script_dir = ", line):
            line = f"script_dir = '{RULE_DECKS}'"
            counts.append(1)
        edited.append(line)
    if any(count != 1 for count in counts[:len(EDITS)]) or len(counts) != len(EDITS) + 1:
        raise Failure(f"the kit's antenna deck no longer has the lines that the strict copy edits ({counts})")
    with open(path, "w") as text:
        text.write("\n".join(edited) + "\n")


def items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the deck's report {path}: {error}")
    found = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [value.text or "" for value in item.iter("value")]
        if not rule or not values:
            raise Failure(f"unread item in {path}: {rule} {values}")
        found.append((rule, cell, values))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="baghlan_bf")
    parser.add_argument("--out", required=True, help="folder for the deck's copy, log and report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        if not os.path.exists(args.gds):
            raise Failure(f"{args.gds} is missing")
        os.makedirs(args.out, exist_ok=True)
        deck = os.path.abspath(os.path.join(args.out, "antenna_strict.drc"))
        report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
        log = os.path.join(args.out, "antenna_strict.log")
        strict_deck(deck)
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd",
                   f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise Failure(f"the antenna deck stopped with exit status {status}, see {log}")
        with open(log) as text:
            if "ERROR" in text.read():
                raise Failure(f"the antenna deck logged an error, see {log}")
        if not os.path.exists(report):
            raise Failure(f"the antenna deck wrote no report, see {log}")
        found = items(report)
        by_rule = {}
        for rule, cell, values in found:
            place, ratio = describe(rule, values)
            stands = rule.startswith("Ant.b_") and ratio is not None and ratio <= STANDS_UP_TO
            by_rule.setdefault((rule, stands), []).append((cell, place, ratio))
        failed = 0
        for rule, stands in sorted(by_rule):
            markers = by_rule[(rule, stands)]
            if stands:
                print(f"{rule}: {len(markers)} markers at ratios up to {STANDS_UP_TO:g}, which stand")
            else:
                print(f"FAIL  {rule}: {len(markers)} markers")
                failed += len(markers)
            for cell, place, ratio in markers[:10]:
                print(f"    in {cell} {place}" + (f", ratio {ratio:.1f}" if ratio is not None else ""))
        print(f"{failed} antenna markers in {args.gds}, and {len(found) - failed} that stand")
        return 1 if failed else 0
    except Failure as error:
        print(f"check_antenna_strict: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
