#!/usr/bin/env python3
"""SRAM access power of a sign-off run, as the power tool combines the pin duties and counted once per access.

Reads the kit's SRAM Liberty at the run's power corner, the run's activity and instance table, and
the port counts that scripts/sram_port_count.sv prints from the workload run.
"""
import argparse
import itertools
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off run folder (report.json, power/, activity/)")
parser.add_argument("--liberty-dir", required=True, help="the kit's SRAM Liberty folder")
parser.add_argument("--counts", required=True, help="workload log with the COUNT lines")
parser.add_argument("--images", type=int, required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()


def fail(message):
    sys.exit(f"sram_access_power: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\[\]:!&|+\-*^\']+|[(){};,:]', text)


def parse_group(items, position):
    """Statements up to the closing brace, as (name, arguments, value or body) triples."""
    body = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        position += 1
        if position < len(items) and items[position] == ":":
            value = items[position + 1].strip('"')
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            body.append((name, None, value))
        elif position < len(items) and items[position] == "(":
            close = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 1:close] if item != ","]
            position = close + 1
            if position < len(items) and items[position] == "{":
                inner, position = parse_group(items, position + 1)
                body.append((name, arguments, inner))
                position += 1
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                body.append((name, arguments, None))
        else:
            position += 1
    return body, position


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", name)
    if not match:
        return [name]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else high
    return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def scalar(group, kind):
    for name, arguments, inner in group:
        if name == kind:
            found = [item for key, items, _ in inner if key == "values" for item in items]
            if arguments != ["scalar"] or len(found) != 1:
                return None
            return float(found[0].split(",")[0])
    return 0.0


def read_cell(path, cell_name):
    items = tokens(read_text(path))
    body, _ = parse_group(items, 0)
    library = next((inner for name, _, inner in body if name == "library"), None)
    if library is None:
        fail(f"{path} holds no library group")
    cell = next((inner for name, arguments, inner in library
                 if name == "cell" and arguments == [cell_name]), None)
    if cell is None:
        fail(f"{path} holds no cell {cell_name}")
    pins = {}

    def take_pin(names, group, inherited):
        direction = next((value for key, _, value in group if key == "direction"), inherited.get("direction"))
        clock = next((value for key, _, value in group if key == "clock"), "false") == "true"
        powers = []
        for key, _, inner in group:
            if key != "internal_power":
                continue
            when = next((value for name, _, value in inner if name == "when"), "")
            rise, fall = scalar(inner, "rise_power"), scalar(inner, "fall_power")
            if rise is None or fall is None:
                fail(f"{cell_name} {names[0]}: internal power is not a scalar")
            powers.append((when, rise, fall))
        for name in names:
            pin = pins.setdefault(name, {"direction": direction, "clock": clock, "powers": []})
            pin["clock"] = pin["clock"] or clock
            pin["powers"].extend(powers)

    for key, arguments, inner in cell:
        if key == "pin":
            take_pin(bits(arguments[0]), inner, {})
        elif key == "bus":
            direction = next((value for name, _, value in inner if name == "direction"), None)
            for name, pin_arguments, pin_inner in inner:
                if name == "pin":
                    take_pin(bits(pin_arguments[0]), pin_inner, {"direction": direction})
    return pins


# Conditions, with every pin independent of the others as the tool takes them
def checked(expression):
    if not re.fullmatch(r"[\w\[\]!&|() ]+", expression):
        fail(f"condition {expression!r} has an operator that is not handled")
    return expression


def condition_probability(expression, duty):
    checked(expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", expression)))
    if not names:
        fail(f"empty condition {expression!r}")
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for index, name in enumerate(names):
        python = re.sub(rf"(?<![\w\[]){re.escape(name)}(?![\w\[])", f"v{index}", python)
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        if eval(python, {}, {f"v{index}": value for index, value in enumerate(values)}):
            weight = 1.0
            for name, value in zip(names, values):
                weight *= duty(name) if value else 1.0 - duty(name)
            total += weight
    return total


def condition_holds(expression, state):
    python = checked(expression).replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for name, value in state.items():
        python = re.sub(rf"(?<![\w\[]){re.escape(name)}(?![\w\[])", str(value), python)
    return bool(eval(python, {}, {}))


# Run
report = json.loads(read_text(os.path.join(args.run, "report.json")))
power_check = report.get("checks", {}).get("power")
if not power_check or power_check.get("status") != "pass":
    fail(f"{args.run}: no passing power check in report.json")
total_item = next((item["text"] for item in power_check["items"] if item["name"] == "total"), "")
corner_match = re.search(r"corner (\S+)", total_item)
if not corner_match:
    fail(f"{args.run}: the power check names no corner")
corner = corner_match.group(1)
figures = report["figures"]
workload_ns = figures["workload_ns"]
period_ns = figures["period_clk_core_ns"]
cycles = workload_ns / period_ns

instances = {}
for line in read_text(os.path.join(args.run, "power", "instances.tsv")).splitlines()[1:]:
    fields = line.split("\t")
    if fields[1].startswith("RM_IHPSG13_"):
        instances[fields[0]] = (fields[1], float(fields[2]))
if not instances:
    fail(f"{args.run}: instances.tsv has no SRAM macro")

activity = {}
for match in re.finditer(r'set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}',
                         read_text(os.path.join(args.run, "activity", "activity.tcl"))):
    name = match.group(1).replace("\\", "")
    if "." not in name:
        continue
    instance, pin = name.rsplit(".", 1)
    activity[(instance.replace(".", "/"), pin)] = (float(match.group(2)), float(match.group(3)))

counts = {}
for match in re.finditer(r"^COUNT \S*\.dut\.(\w+)\.([ab])_count edges (\d+) men_wen_ren ((?:\d{3} \d+ ?){8})",
                         read_text(args.counts), flags=re.M):
    states = dict(zip(match.group(4).split()[0::2], map(int, match.group(4).split()[1::2])))
    counts[(f"{match.group(1)}/u_macro", match.group(2).upper())] = (int(match.group(3)), states)
if not counts:
    fail(f"{args.counts} has no COUNT line")

cells = {}
for instance, (cell, _) in sorted(instances.items()):
    if cell not in cells:
        cells[cell] = read_cell(os.path.join(args.liberty_dir, f"{cell}_{corner}.lib"), cell)

# Energies of the clock pins by condition
print(f"{args.label} corner {corner}, workload {workload_ns:.3f} ns, {cycles:.1f} cycles of {period_ns} ns, {args.images} images")
print()
print("clock pin energy (pJ, rise + fall) by condition")
for cell, pins in cells.items():
    for pin_name in ("A_CLK", "B_CLK"):
        pin = pins.get(pin_name)
        if pin is None:
            continue
        if not pin["powers"]:
            fail(f"{cell} {pin_name}: no internal power table")
        for when, rise, fall in pin["powers"]:
            print(f"  {cell:34s} {pin_name}  {when:32s} {rise + fall:8.4f}")
print()

# Per macro
rows = []
deviations = []
for instance, (cell, tool_internal_w) in sorted(instances.items()):
    pins = cells[cell]

    def duty(pin_name):
        key = (instance, pin_name)
        if key not in activity:
            fail(f"no activity for {instance}/{pin_name}")
        return activity[key][1]

    model_internal = 0.0
    tool_access = {}
    for pin_name, pin in pins.items():
        if pin["direction"] != "input" or not pin["powers"]:
            if pin["direction"] == "output" and any(rise or fall for _, rise, fall in pin["powers"]):
                fail(f"{cell} {pin_name}: output internal power is not handled")
            continue
        density = activity.get((instance, pin_name), (None, None))[0]
        if density is None:
            fail(f"no activity for {instance}/{pin_name}")
        term = 0.0
        unseen = 0.0
        for when, rise, fall in pin["powers"]:
            share = condition_probability(when, duty) if when else 1.0
            term += (rise + fall) / 2 * 1e-12 * share * density
            # The wrappers drive the read and write enables through the enable, so these never occur.
            if "!" + pin_name[0] + "_MEN" in when.replace(" ", "") and re.search(r"(?<!!)\b\w_(WEN|REN)", when):
                unseen += (rise + fall) / 2 * 1e-12 * share * density
        model_internal += term
        if pin["clock"] and not pin_name.startswith(("A_BIST", "B_BIST")):
            tool_access[pin_name[0]] = (term, unseen)
    if not tool_access:
        fail(f"{cell}: no clock pin with internal power")
    if abs(model_internal - tool_internal_w) > 1e-3 * tool_internal_w:
        fail(f"{instance}: the Liberty and activity give {model_internal * 1e3:.4f} mW of internal power, "
             f"the run's instances.tsv {tool_internal_w * 1e3:.4f} mW")
    deviations.append(abs(model_internal - tool_internal_w) / tool_internal_w)

    for port, (access_w, unseen_w) in sorted(tool_access.items()):
        if (instance, port) not in counts:
            fail(f"no COUNT line for {instance} port {port}")
        edges, states = counts[(instance, port)]
        clock = pins[f"{port}_CLK"]
        energy = {}
        for state in states:
            levels = {f"{port}_MEN": int(state[0]), f"{port}_WEN": int(state[1]), f"{port}_REN": int(state[2])}
            matching = [rise + fall for when, rise, fall in clock["powers"] if condition_holds(when, levels)]
            if len(matching) != 1:
                fail(f"{cell} {port}_CLK: {len(matching)} conditions hold for men_wen_ren {state}")
            energy[state] = matching[0]
        reads, writes, idle = states["101"], states["110"], states["100"]
        other = sum(number for state, number in states.items() if state not in ("000", "100", "101", "110"))
        if other:
            fail(f"{instance} port {port}: {other} cycles with a read or write enable but no enable")
        from_duty = {name: duty(f"{port}_{name}") * cycles for name in ("MEN", "REN", "WEN")}
        mismatch = max(abs(from_duty["MEN"] - (reads + writes + idle)),
                       abs(from_duty["REN"] - reads), abs(from_duty["WEN"] - writes))
        if mismatch > 1.0:
            fail(f"{instance} port {port}: the run's duties and the counts differ by {mismatch:.1f} cycles")
        once_pj = sum(number * energy[state] for state, number in states.items())
        if states["001"] + states["010"] + states["011"] + states["111"]:
            fail(f"{instance} port {port}: a state outside the wrappers' own")
        rows.append((instance, port, reads, writes, idle, access_w * 1e3, once_pj / workload_ns, mismatch, unseen_w * 1e3))

print(f"{'macro':24s} {'port':4s} {'reads':>6s} {'writes':>6s} {'idle':>5s} "
      f"{'reads/img':>9s} {'writes/img':>10s} {'tool mW':>8s} {'unseen':>7s} {'once mW':>8s} {'ratio':>6s}")
for instance, port, reads, writes, idle, tool_mw, once_mw, _, unseen_mw in rows:
    print(f"{instance:24s} {port:4s} {reads:6d} {writes:6d} {idle:5d} {reads / args.images:9.2f} "
          f"{writes / args.images:10.2f} {tool_mw:8.4f} {unseen_mw:7.4f} {once_mw:8.4f} {once_mw / tool_mw:6.2f}")
print()

by_macro = {}
for instance, port, _, _, _, tool_mw, once_mw, _, _ in rows:
    tool_sum, once_sum = by_macro.get(instance, (0.0, 0.0))
    by_macro[instance] = (tool_sum + tool_mw, once_sum + once_mw)
print(f"{'macro':24s} {'tool mW':>8s} {'once mW':>8s}")
for instance, (tool_mw, once_mw) in by_macro.items():
    print(f"{instance:24s} {tool_mw:8.4f} {once_mw:8.4f}")
tool_total = sum(tool for tool, _ in by_macro.values())
once_total = sum(once for _, once in by_macro.values())
print(f"{'total':24s} {tool_total:8.4f} {once_total:8.4f}")
print()
print(f"largest difference between the run's duties and the counts: {max(row[7] for row in rows):.2f} cycles")
print(f"macro internal power from the Liberty and the run's activity against instances.tsv: "
      f"at most {100 * max(deviations):.4f}% apart on {len(instances)} macros")
print(f"access power on enable states that never occur: {sum(row[8] for row in rows):.4f} mW")
power_mw = figures["power_mw"]
print(f"sign-off power {power_mw:.3f} mW, macros {figures['macro_power_mw']:.3f} mW, "
      f"access power in it {tool_total:.3f} mW")
print(f"with each access counted once: {power_mw - tool_total + once_total:.3f} mW a copy, "
      f"{2 * (power_mw - tool_total + once_total):.3f} mW for two")
