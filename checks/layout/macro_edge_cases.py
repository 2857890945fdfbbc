#!/usr/bin/env python3
"""Test layouts for check_macro_edges: two of the kit's SRAMs back to back, as in macro rows 2 and 3."""

import argparse
import os

import klayout.db as kdb

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_GDS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds", f"{SRAM}.gds")


def write(path, gap):
    layout = kdb.Layout()
    layout.read(SRAM_GDS)
    sram = layout.cell(SRAM)
    height = 136.97
    top = layout.create_cell("baghlan_bf")
    # Pins south below, pins north above, facing edges GAP apart
    top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(kdb.DTrans.R0, kdb.DVector(0.0, 0.0))))
    top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(kdb.DTrans.M0, kdb.DVector(0.0, 2 * height + gap))))
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the layouts")
    parser.add_argument("--gap", type=float, action="append", default=[], help="facing edges apart, um")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for gap in args.gap:
        write(os.path.join(args.out, f"macros_{gap:.2f}.gds"), gap)


if __name__ == "__main__":
    main()
