#!/usr/bin/env python3
"""Runs the timed divider-phase check on a damaged SDF and on a damaged netlist, and passes only if it fails on each."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

import divider_phase
import icarus_sdf
from netlist import CheckFailed, Check, Netlist
from selftest import sync_cut

HERE = Path(__file__).resolve().parent


# Damage, one kind per case
def clock_buffers_zero(sdf, target, pins):
    """Every clock tree buffer of the SDF at zero delay, as if its entries had not been annotated."""
    text = Path(sdf).read_text()
    count = 0

    def zero(match):
        nonlocal count
        count += 1
        return re.sub(r"\(\d+\.\d+::\d+\.\d+\)", "(0.0000::0.0000)", match.group(0))

    text = re.sub(r'\(CELL\n  \(CELLTYPE "[^"]+"\)\n  \(INSTANCE clkbuf_[^)]*\)\n  \(DELAY\n.*?\n  \)\n', zero, text, flags=re.S)
    if count == 0:
        raise CheckFailed(f"no clock buffer clkbuf_* found in {sdf}")
    Path(target).write_text(text)
    return f"the delays of {count} clock buffers (clkbuf_*) set to zero in the SDF"


def probe_wire(lines, pin):
    """Line and match of the one INTERCONNECT entry that ends at pin."""
    found = []
    for index, line in enumerate(lines):
        match = icarus_sdf.ENTRY.match(line)
        load = icarus_sdf.PIN.match(match.group(3)) if match and match.group(1) == "INTERCONNECT" else None
        if load and f"{icarus_sdf.plain(load.group(1))}/{load.group(2)}" == pin:
            found.append((index, match))
    if len(found) != 1:
        raise CheckFailed(f"{len(found)} INTERCONNECT entries end at {pin}, expected one")
    return found[0]


# The core probe's own wire is made longer while the timer's arrival stays. Whether or not that
# wire becomes the largest of its net, the corrected delay rises by exactly the added amount,
# three times the tolerance.
ADDED_WIRE = 3 * divider_phase.ARRIVAL_TOLERANCE


def probe_wire_longer(sdf, target, pins):
    lines = Path(sdf).read_text().splitlines(keepends=True)
    index, match = probe_wire(lines, pins["core"])
    values = re.sub(r"\d+\.\d+", lambda number: f"{float(number.group(0)) + ADDED_WIRE:.4f}", match.group(4))
    lines[index] = lines[index][:match.start(4)] + values + lines[index][match.end(4):]
    Path(target).write_text("".join(lines))
    return f"{ADDED_WIRE:.3f} ns added to the wire to {pins['core']} in the SDF, the arrivals kept"


def probe_wire_dropped(sdf, target, pins):
    lines = Path(sdf).read_text().splitlines(keepends=True)
    index, match = probe_wire(lines, pins["core"])
    del lines[index]
    Path(target).write_text("".join(lines))
    return f"the wire to {pins['core']} taken out of the SDF"


# The clock delays are measured before the first pair, so the clock cases run the single pulses
# alone. A netlist that fails the pairs, as release 1.0 does, would otherwise hide their reason.
# {core} stands for the core probe's pin.
CLOCK_MISS = (r"^FAIL divider-phase-\w+: .*clock delay at {} -?\d+\.\d+ ns in simulation, -?\d+\.\d+ ns without "
              r"the -?\d+\.\d+ ns that the SDF rewrite adds, -?\d+\.\d+ ns from the timer")
CASES = {
    "sdf-clock": ("single", clock_buffers_zero, CLOCK_MISS.format(r"\S+")),
    "sdf-probe-wire": ("single", probe_wire_longer, CLOCK_MISS.format("{core}")),
    "sdf-probe-unwired": ("single", probe_wire_dropped,
                          r"^FAIL divider-phase-\w+: the clock path of {core} could not be walked in the SDF: 0 wires reach"),
    "sdf-sync-cut": ("all", None, r"^FAIL divider-phase-\w+: \d+ misses, first: \w+: (phase \d at edge|ant_ready did not rise)"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corner", choices=divider_phase.CORNERS, default="fast")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()
    check = Check("divider-phase-selftest", args.report)
    out = Path(args.out)

    def body():
        netlist_path = check.require_file(args.netlist, "netlist")
        netlist = Netlist(netlist_path, "baghlan_bf")
        pins = divider_phase.probe_pins(check, netlist, netlist_path)
        sdf, arrivals = divider_phase.write_sdf(check, args.odb, args.spef, args.corner, pins, out / "sdf", args.threads)

        failed = []
        for case, (group, damage, expected) in CASES.items():
            expected = expected.format(core=re.escape(pins["core"]))
            folder = out / case
            folder.mkdir(parents=True, exist_ok=True)
            damaged_netlist = netlist_path
            damaged_sdf = sdf
            try:
                if damage:
                    damaged_sdf = folder / "damaged.sdf"
                    what = damage(sdf, damaged_sdf, pins)
                else:
                    damaged_netlist = folder / "damaged.v"
                    text, what = sync_cut(netlist_path.read_text(), netlist)
                    damaged_netlist.write_text(text)
            except CheckFailed as error:
                check.info(f"FAIL selftest {case}: the input could not be damaged: {error}")
                failed.append(case)
                continue
            check.info(f"selftest {case}: {what}")
            command = [sys.executable, str(HERE / "divider_phase.py"), "--netlist", str(damaged_netlist),
                       "--corner", args.corner, "--sdf", str(damaged_sdf), "--arrivals", str(arrivals),
                       "--cases", group, "--out", str(folder / "run")]
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            (folder / "check.txt").write_text(result.stdout)
            verdicts = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
            for line in result.stdout.splitlines()[-6:]:
                check.info(f"  | {line}")
            if result.returncode == 0:
                check.info(f"FAIL selftest {case}: the check passed on the damaged input")
                failed.append(case)
            elif not verdicts or not re.search(expected, verdicts[-1]):
                check.info(f"FAIL selftest {case}: the check failed, but not with the expected reason ({expected})")
                failed.append(case)
            else:
                check.info(f"PASS selftest {case}: the check failed as it should")
        if failed:
            check.fail(f"{len(failed)} of {len(CASES)} cases did not fail as they should: {', '.join(failed)}")
        return f"{len(CASES)} damaged inputs refused"

    check.finish(body)


if __name__ == "__main__":
    main()
