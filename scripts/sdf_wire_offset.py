#!/usr/bin/env python3
"""Extra wire delay that the divider-phase check's SDF rewrite puts on a probe's clock path."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks" / "netlist"))
import icarus_sdf  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdf_wire_offset.py SDF PROBE_PIN (as the netlist names it, without escapes)")
    sdf, probe = sys.argv[1:]
    try:
        total, stages = icarus_sdf.added_wire(icarus_sdf.read(sdf), probe)
    except icarus_sdf.SdfError as error:
        sys.exit(f"{probe}: {error}")
    print("\n".join(stages))
    print(f"{len(stages)} stages, extra wire delay on the path {total:.4f} ns")


if __name__ == "__main__":
    main()
