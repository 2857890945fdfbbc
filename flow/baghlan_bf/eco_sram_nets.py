"""Signal nets whose wires the moved macros and their supply straps would touch, one name a line."""

import argparse
import os
import sys

import odb

# Wires nearer than this to a moved shape are routed again
CLEARANCE_UM = 0.3


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def boxes_of(shape):
    """(layer name, box) of a wire shape, each layer of a via apart."""
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        x, y = shape.getViaXY()
        return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                for box in via.getBoxes() if box.getTechLayer() is not None]
    return [(shape.getTechLayer().getName(), rect(shape))]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def intersects(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--macro", action="append", required=True, help="instance to move")
    parser.add_argument("--down", type=float, required=True, help="move in um, southward")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        print(f"eco_sram_nets: cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    shift = round(args.down * dbu)
    margin = round(CLEARANCE_UM * dbu)

    # Keep-outs: the strip that each macro moves into, below Metal5, and each supply shape over
    # it on Metal5 at its new place
    zones = []
    nets = set()
    for name in args.macro:
        inst = block.findInst(name)
        if inst is None or not inst.getMaster().isBlock():
            print(f"eco_sram_nets: no macro {name}")
            return 1
        box = rect(inst.getBBox())
        strip = (box[0], box[1] - shift, box[2], box[1])
        for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
            zones.append((layer, grown(strip, margin)))
        for supply in ("VDD", "VSS"):
            for swire in block.findNet(supply).getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        continue
                    if sbox.getTechLayer().getName() != "Metal5":
                        continue
                    if not contains(box, rect(sbox)):
                        continue
                    moved = (sbox.xMin(), sbox.yMin() - shift, sbox.xMax(), sbox.yMax() - shift)
                    zones.append(("Metal5", grown(moved, margin)))
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                nets.add(net.getName())
    pins = len(nets)

    for net in block.getNets():
        if net.isSpecial() or net.getName() in nets:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        hit = False
        while not hit and paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while not hit and paths.getNextShape(step):
                for layer, box in boxes_of(step.shape):
                    if any(layer == zone_layer and intersects(box, zone) for zone_layer, zone in zones):
                        hit = True
                        break
        if hit:
            nets.add(net.getName())

    with open(args.out, "w") as text:
        for name in sorted(nets):
            text.write(name + "\n")
    print(f"eco_sram_nets: {pins} nets on the moved macros' pins, {len(nets) - pins} more in their way, "
          f"{len(zones)} keep-outs")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    # openroad -python prints a traceback for SystemExit, so the status leaves through os._exit.
    os._exit(status)
