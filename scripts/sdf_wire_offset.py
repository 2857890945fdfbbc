#!/usr/bin/env python3
"""Extra wire delay that the divider-phase check's SDF rewrite puts on a probe's clock path."""
import re
import sys

ENTRY = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*?)\)+\s*$")
VALUE = re.compile(r"\(([^()]*)\)")


def late(text):
    numbers = [float(field) for field in text.split(":") if field.strip()]
    return max(numbers) if numbers else 0.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdf_wire_offset.py SDF PROBE_PIN (as written in the SDF, escapes included)")
    sdf, probe = sys.argv[1:]
    driver_of = {}
    largest = {}
    with open(sdf) as stream:
        for line in stream:
            if "INTERCONNECT" not in line:
                continue
            match = ENTRY.match(line)
            if not match:
                sys.exit(f"unread INTERCONNECT entry: {line.strip()[:120]}")
            driver, load, rest = match.groups()
            values = [late(value) for value in VALUE.findall(rest + ")")]
            if not values:
                sys.exit(f"INTERCONNECT without a delay: {line.strip()[:120]}")
            driver_of[load] = (driver, values[0])
            largest[driver] = max(largest.get(driver, 0.0), values[0])
    if probe not in driver_of:
        sys.exit(f"{probe} is not a load of any INTERCONNECT entry in {sdf}")

    # The rewrite (checks/netlist/icarus_sdf.py) adds each net's largest wire delay to its driver,
    # so each stage of the path gains that less its own wire. The walk goes back through buffers,
    # clock gates and the root multiplexer's A0 input.
    pin = probe
    total = 0.0
    stages = 0
    while pin in driver_of:
        driver, wire = driver_of[pin]
        extra = largest[driver] - wire
        total += extra
        stages += 1
        print(f"{driver} -> {pin}: wire {wire:.4f} ns, largest {largest[driver]:.4f} ns, extra {extra:.4f} ns")
        if "/" not in driver:
            break
        instance = driver.rsplit("/", 1)[0]
        inputs = [f"{instance}/{name}" for name in ("A", "CLK", "A0") if f"{instance}/{name}" in driver_of]
        if not inputs:
            break
        pin = inputs[0]
    print(f"{stages} stages, extra wire delay on the path {total:.4f} ns")


if __name__ == "__main__":
    main()
