# SDF from OpenSTA rewritten into the subset that Icarus annotates.
#
# Icarus reads only the typical value of a triple, rejects COND expressions with a single &,
# ignores TIMINGCHECK, and takes about a second per INTERCONNECT entry on this netlist (160,000
# of them). We therefore keep one IOPATH per arc, with the largest of its conditional delays as
# the late path of the timer takes it, and add each net's largest wire delay to the cell that
# drives it. Wire delays from the input ports cannot be moved into a cell and are dropped.
import re
from pathlib import Path

from netlist import is_flop, output_pins

ENTRY = re.compile(r"^\s*\((IOPATH|INTERCONNECT)\s+(\S+)\s+(\S+)\s+(.*?)\)+\s*$")
VALUE = re.compile(r"\(([^()]*)\)")
PIN = re.compile(r"^(.*[^\\])/([^/]+)$")


class SdfError(Exception):
    pass


def late(text):
    """The largest number of an SDF triple such as (0.1::0.2), None for ()."""
    numbers = [float(field) for field in text.split(":") if field.strip()]
    return max(numbers) if numbers else None


def rise_fall(values):
    if len(values) == 1:
        return values[0], values[0]
    if len(values) == 2:
        return values[0], values[1]
    raise SdfError(f"{len(values)} delay values in one entry")


def merge(table, key, rise, fall):
    old_rise, old_fall = table.get(key, (None, None))
    pick = lambda old, new: new if old is None else old if new is None else max(old, new)
    table[key] = (pick(old_rise, rise), pick(old_fall, fall))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(source):
    """Cells, IOPATHs and wires of an SDF, each delay at the late value of its triple."""
    design = None
    instance = None
    in_check = 0
    wires = {}
    loads = {}
    spread = {}
    cells = []
    cell_paths = None
    port_wires = []
    for number, line in enumerate(Path(source).read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("(TIMINGCHECK"):
            in_check = 1
            continue
        if in_check:
            in_check += text.count("(") - text.count(")")
            in_check = max(in_check, 0)
            continue
        match = re.match(r'\(DESIGN "([^"]+)"\)', text)
        if match:
            design = match.group(1)
        match = re.match(r'\(CELLTYPE "([^"]+)"\)', text)
        if match:
            celltype = match.group(1)
            continue
        match = re.match(r"\(INSTANCE\s*([^)]*)\)", text)
        if match:
            instance = match.group(1).strip()
            if celltype != design:
                cell_paths = {}
                cells.append((celltype, instance, cell_paths))
            continue
        match = ENTRY.match(line)
        if not match:
            if "IOPATH" in text or "INTERCONNECT" in text:
                raise SdfError(f"{source}:{number}: unread entry: {text[:120]}")
            continue
        kind, start, end, rest = match.groups()
        if start.startswith("("):
            raise SdfError(f"{source}:{number}: edge on an IOPATH or INTERCONNECT: {text[:120]}")
        try:
            rise, fall = rise_fall([late(value) for value in VALUE.findall(rest + ")")])
        except (ValueError, SdfError) as error:
            raise SdfError(f"{source}:{number}: {error}: {text[:120]}")
        if kind == "INTERCONNECT":
            driver = PIN.match(start)
            driver = (plain(driver.group(1)), driver.group(2)) if driver else (None, start)
            load = PIN.match(end)
            load = (plain(load.group(1)), load.group(2)) if load else (None, end)
            loads.setdefault(load, []).append((driver, rise, fall))
            if driver[0] is None:
                port_wires.append(max(value for value in (rise, fall) if value is not None))
                continue
            merge(wires, driver, rise, fall)
            wire = max(value for value in (rise, fall) if value is not None)
            low, high = spread.get(driver, (wire, wire))
            spread[driver] = (min(low, wire), max(high, wire))
        else:
            if cell_paths is None:
                raise SdfError(f"{source}:{number}: IOPATH outside a cell")
            merge(cell_paths, (start, end), rise, fall)
    if design is None or not cells:
        raise SdfError(f"{source} holds no design or no cells")
    return {"design": design, "cells": cells, "wires": wires, "loads": loads, "spread": spread,
            "port_wires": port_wires}


def rewrite(source, target, part_of=None):
    """Writes the Icarus subset of source to target, each instance in its part, and returns figures
    with what was read."""
    delays = read(source)
    design, cells, wires, spread, port_wires = (delays[key] for key in
                                                ("design", "cells", "wires", "spread", "port_wires"))

    # One IOPATH per arc, with the driven net's wire delay added. Icarus takes no bit of a bus
    # in an IOPATH, so the bits of a macro's output bus share their latest delay.
    folded = 0
    missing = []
    annotated = set()
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', f' (DESIGN "{design}")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
    for celltype, name, paths in cells:
        arcs = {}
        for (start, end), (rise, fall) in paths.items():
            wire = wires.get((plain(name), end))
            if wire:
                folded += 1
                rise = None if rise is None else rise + (wire[0] or 0.0)
                fall = None if fall is None else fall + (wire[1] or 0.0)
            merge(arcs, (start, re.sub(r"\[\d+\]$", "", end)), rise, fall)
        if not arcs:
            continue
        instance = name
        annotated.add(plain(name))
        if part_of is not None:
            if plain(name) not in part_of:
                missing.append(plain(name))
                continue
            instance = f"{part_of[plain(name)]}/{name}"
        lines += [" (CELL", f'  (CELLTYPE "{celltype}")', f"  (INSTANCE {instance})", "  (DELAY", "   (ABSOLUTE"]
        for (start, end), (rise, fall) in arcs.items():
            triple = lambda value: "(0.0:0.0:0.0)" if value is None else f"({value:.4f}:{value:.4f}:{value:.4f})"
            lines.append(f"    (IOPATH {start} {end} {triple(rise)} {triple(fall)})")
        lines += ["   )", "  )", " )"]
    if missing:
        raise SdfError(f"{len(missing)} SDF instances are not in the netlist, {missing[0]} first")
    lines.append(")")
    Path(target).write_text("\n".join(lines) + "\n")
    return {
        "cells": len(cells),
        "instances": annotated,
        "nets": len(wires),
        "folded": folded,
        "port_wires": len(port_wires),
        "port_wire_max": max(port_wires, default=0.0),
        "wire_max": max((high for low, high in spread.values()), default=0.0),
        "spread_max": max((high - low for low, high in spread.values()), default=0.0),
        "delays": delays,
    }


# Wire delay that the rewrite adds on a clock path
# Each net on the path gains its largest wire less the wire to the path's own load, and the wire
# from an input port is lost. The walk goes back through the input that carries the clock in
# functional mode (A0 of a root mux) and needs every driver and wire, so a gap is an error.
CLOCK_INPUTS = {"sg13g2_buf": "A", "sg13g2_dlygate": "A", "sg13g2_inv": "A", "sg13g2_mux2": "A0",
                "sg13g2_slgcp": "CLK", "sg13g2_lgcp": "CLK"}
LONGEST_PATH = 200


def added_wire(delays, pin):
    """Delay that the rewrite adds at a pin (instance/pin, as the netlist names it) on the clock's
    rising edge there, and the stages of the walk as text."""
    # Rise values, because the bench times the probe's rising edge, each at the late value of its
    # triple as the rewrite keeps it. An inverter turns the sense, and a register's output follows
    # the rising edge at its CLK.
    kinds = {plain(name): (celltype, paths) for celltype, name, paths in delays["cells"]}
    sense = 0
    total = 0.0
    stages = []

    def through(instance, output):
        nonlocal sense
        celltype, paths = kinds.get(instance, ("", {}))
        if is_flop(celltype):
            name = "CLK"
            sense = 0
        else:
            name = next((pin for prefix, pin in CLOCK_INPUTS.items() if celltype.startswith(prefix)), None)
            sense = 1 - sense if celltype.startswith("sg13g2_inv") else sense
        if name is None:
            raise SdfError(f"no clock input known for {instance} ({celltype or 'not in the SDF'})")
        if (name, output) not in paths:
            raise SdfError(f"no IOPATH from {name} to {output} of {instance}")
        return (instance, name)

    pin = tuple(pin.rsplit("/", 1))
    if pin[0] in kinds and pin[1] in output_pins(kinds[pin[0]][0]):
        largest = delays["wires"].get(pin, (None, None))[sense]
        if largest is None:
            raise SdfError(f"no wire delay on the net driven by {'/'.join(pin)}")
        total += largest
        stages.append(f"{'/'.join(pin)}: largest wire {largest:.4f} ns, extra {largest:.4f} ns")
        pin = through(*pin)

    seen = set()
    while True:
        if pin in seen or len(seen) > LONGEST_PATH:
            raise SdfError(f"the clock path loops at {'/'.join(pin)}")
        seen.add(pin)
        entries = delays["loads"].get(pin, [])
        if len(entries) != 1:
            raise SdfError(f"{len(entries)} wires reach {'/'.join(filter(None, pin))}, expected one")
        driver, *wire = entries[0]
        wire = wire[sense]
        if wire is None:
            raise SdfError(f"no {('rise', 'fall')[sense]} wire delay to {'/'.join(pin)}")

        # A port's wire is lost, every other net gains
        if driver[0] is None:
            total -= wire
            stages.append(f"{driver[1]} -> {'/'.join(pin)}: wire {wire:.4f} ns from a port, dropped")
            return total, stages
        largest = delays["wires"][driver][sense]
        total += largest - wire
        stages.append(f"{'/'.join(driver)} -> {'/'.join(pin)}: wire {wire:.4f} ns, largest {largest:.4f} ns, "
                      f"extra {largest - wire:.4f} ns")
        pin = through(*driver)


# Netlist in parts
# Icarus finds an SDF instance by a linear search of its scope, which on the flat netlist costs
# about 40 ms a cell, 45 minutes for the whole block. The run-time copy puts the cells, in netlist
# order, into modules of a few hundred each, so every search is short. Instance names stay as they
# are, one level down.
def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def partition(netlist, target, size):
    """Writes netlist (a Netlist) as a top of parts, and returns {instance: part}."""
    names = list(netlist.instances)
    part_of = {name: f"part_{index // size}" for index, name in enumerate(names)}
    parts = sorted(set(part_of.values()), key=lambda part: int(part.split("_")[1]))
    users = {}
    driver = {}
    for name, (cell, pins) in netlist.instances.items():
        part = part_of[name]
        outputs = output_pins(cell)
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("1'b"):
                    continue
                users.setdefault(net, set()).add(part)
                if pin in outputs:
                    if net in driver:
                        raise SdfError(f"net {net} has two drivers")
                    driver[net] = part

    def outer(net):
        """A net as the top names it, a port bit as a bit of its bus."""
        return net if net in netlist.ports else identifier(net)

    def connection(nets, local):
        if not nets:
            return ""
        names = [net if net.startswith("1'b") else local(net) for net in nets]
        return names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"

    text = []
    members = {part: [] for part in parts}
    for name in names:
        members[part_of[name]].append(name)
    boundary = {}
    for part in parts:
        nets = sorted({net for name in members[part] for nets in netlist.instances[name][1].values()
                       for net in nets if not net.startswith("1'b")})
        ports = [net for net in nets if net in netlist.ports or len(users[net]) > 1]
        inner = [net for net in nets if net not in netlist.ports and len(users[net]) == 1]
        boundary[part] = ports
        text.append(f"module {netlist.top}_{part} ({', '.join(identifier(net) for net in ports)});")
        for net in ports:
            text.append(f" {'output' if driver.get(net) == part else 'input'} {identifier(net)};")
        for net in inner:
            text.append(f" wire {identifier(net)};")
        for name in members[part]:
            cell, pins = netlist.instances[name]
            links = []
            seen = set()
            for pin, nets in pins.items():
                # Icarus merges two input pins on one net, and the SDF path of the second then finds
                # no module path (the B_CLK of a two-port macro beside its A_CLK). Each later pin on
                # the net reads its own copy.
                if len(nets) == 1 and nets[0] in seen and pin not in output_pins(cell):
                    copy = f"{name}/{pin}_copy"
                    text.append(f" wire {identifier(copy)};")
                    text.append(f" assign {identifier(copy)} = {identifier(nets[0])};")
                    nets = [copy]
                seen.update(nets)
                links.append(f".{pin}({connection(nets, identifier)})")
            text.append(f" {cell} {identifier(name)} ({', '.join(links)});")
        text.append("endmodule\n")

    # Top with the block's own ports
    buses = {}
    for port, direction in netlist.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bus = buses.setdefault(match.group(1), [direction, []])
            bus[1].append(int(match.group(2)))
        else:
            buses[port] = [direction, None]
    text.append(f"module {netlist.top} ({', '.join(buses)});")
    for name, (direction, bits) in buses.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits is not None else ""
        text.append(f" {direction}{width} {name};")
    crossing = sorted({net for part in parts for net in boundary[part] if net not in netlist.ports})
    for net in crossing:
        text.append(f" wire {identifier(net)};")
    for part in parts:
        links = ", ".join(f".{identifier(net)}({outer(net)})" for net in boundary[part])
        text.append(f" {netlist.top}_{part} {part} ({links});")
    text.append("endmodule")
    Path(target).write_text("\n".join(text) + "\n")
    return part_of
