#!/usr/bin/env python3
"""Test layouts for check_antenna_strict: a gate under a Metal1 plate, alone and with a diode, and
under a plate that gives a ratio of 210."""

import argparse
import os

import klayout.db as kdb

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def write(path, diode, plate=(0.0, 0.7, 10.0, 10.0)):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("baghlan_bf")

    def draw(layer, box):
        top.shapes(layout.layer(*layer)).insert(kdb.DBox(*box))

    # One n-channel gate of 0.065 um2, its poly contacted to a plate of 93 um2
    draw(ACTIV, (0.0, 0.0, 1.0, 0.5))
    draw(GATPOLY, (0.4, -0.2, 0.53, 0.8))
    draw(GATPOLY, (0.3, 0.75, 0.63, 1.1))
    draw(CONT, (0.385, 0.845, 0.545, 1.005))
    draw(METAL1, plate)
    if diode:
        # N+ diffusion of 1 um2, joined to the plate at Metal1
        draw(ACTIV, (5.0, 5.0, 6.0, 6.0))
        draw(CONT, (5.42, 5.42, 5.58, 5.58))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the layouts")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "antenna_plate.gds"), False)
    write(os.path.join(args.out, "antenna_diode.gds"), True)
    # 13.65 um2 over the gate's 0.065 um2
    write(os.path.join(args.out, "antenna_margin.gds"), False, (0.0, 0.7, 3.0, 5.25))


if __name__ == "__main__":
    main()
