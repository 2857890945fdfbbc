#!/usr/bin/env python3
"""Phase of clk_half and clk_quarter after div_sync pulses, and the ports around them, on the netlist."""
import argparse
import bisect
import os
import re
import statistics
import subprocess
import time
from pathlib import Path

import icarus_sdf
from netlist import CELL_MODELS, SRAM_FILES, SRAM_MODELS, Check, Netlist, find_instance, is_flop, output_pins

# Phase encoding and the neighbors' rule
# clk_half is high in phases 0 and 2, clk_quarter in phases 0 and 1. The neighbors' rule makes the
# core edge after the one that samples div_sync high a rising edge of both, so that edge enters
# phase 0 and the sampling edge itself leaves the divider in phase 3.
LEVELS = {(1, 1): 0, (0, 1): 1, (1, 0): 2, (0, 0): 3}
SYNC_PHASE = 3

# A phase-changing pulse holds the datapath for 12 core edges, and the divided domains are released
# at their next own edge, from which the divider must be in the neighbors' phase. The datapath
# reset reaches the ports by the fourth edge, after a pulse and after rst_n is sampled low.
RELEASE_EDGES = 12
CLOSE_EDGES = 4
RESET_HOLD_EDGES = 8
MINIMUM_SPAN = 32
TRAFFIC_WINDOW = 300
HALF_MUX = "u_clock_reset/u_half_mux/u_cell"
QUARTER_MUX = "u_clock_reset/u_quarter_mux/u_cell"
CORE_MUX = "u_clock_reset/u_core_mux/u_cell"

# Pairs of pulses
# The datapath reset is asserted at the third edge of a resynchronization and the divider loaded at
# the fourth. A pulse up to the third edge restarts the count whatever its phase, and at the first
# two it also holds the datapath from the next edge. From the load on only a disagreeing pulse
# restarts it, and from the twelfth edge a pulse is judged alone.
HOLD_EDGES = 3
RELEASE_REGISTERS = {"datapath_release": "u_clock_reset/datapath_reset_register_n",
                     "half_release": "u_clock_reset/half_release_n",
                     "quarter_release": "u_clock_reset/quarter_release_n"}
RELEASE_NAMES = {"datapath_release": "core datapath", "half_release": "clk_half domain",
                 "quarter_release": "clk_quarter domain"}
RISING_PHASES = {"half_release": (0, 2), "quarter_release": (0,)}
PAIR_PREFIX = "double_"
CASE_GROUPS = ("all", "single", "double")

# SDF runs
# Cells go into parts of 512 for the annotator (see icarus_sdf). The rewrite delays every load of a
# net by its largest wire and drops the wires from input ports, so the measured clock delay at each
# probe is compared with the timer's after what the rewrite changed on its path is taken off.
CORNERS = ("slow", "fast")
PART_SIZE = 512
ARRIVAL_TOLERANCE = 0.05
KNOWN_COMPILE_WARNINGS = ("sorry: ifnone with an edge-sensitive path is not supported",
                          "warning: Timing checks are not supported")
SDF_TIME_LIMIT = 3600


def flop_behind(netlist, port):
    """The register that drives an output port, through buffers."""
    drivers = netlist.drivers()
    net = port
    for _ in range(32):
        if net not in drivers:
            break
        instance, pin = drivers[net]
        if instance == "assign":
            net = pin
            continue
        cell, pins = netlist.instances[instance]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = pins["A"][0]
            continue
        if is_flop(cell):
            return instance
        break
    return None


def deepest_register(netlist, root):
    """The register furthest from a root mux in buffer levels, first in netlist order among equals.
    The search stops at clock gates, whose registers may see no edge in the measured window."""
    loads = netlist.loads()
    cell, pins = netlist.instances[root]
    front = [(pins["X"][0], 0)]
    seen = set()
    best = None
    while front:
        net, depth = front.pop(0)
        for instance, pin in loads.get(net, []):
            if instance == "assign" or instance in seen:
                continue
            seen.add(instance)
            cell, pins = netlist.instances[instance]
            if is_flop(cell) and pin == "CLK":
                if best is None or depth > best[0]:
                    best = (depth, instance)
            elif re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                output = pins.get("X") or pins.get("Y")
                front.append((output[0], depth + 1))
    return best[1] if best else None


def timed_models(check, folder):
    """Run-time copies of the kit's models for the timed runs. The cells' 10 ps precision would round
    every SDF delay, up to 0.04 ns over a clock branch, so the copies take 1 ps. The SRAM models get
    a timescale, which they lack. Nothing else is changed."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in (CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v"):
        text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps",
                              check.require_file(source, "cell model").read_text())
        if count == 0:
            check.fail(f"no timescale of 1ns/10ps in {source}")
        copies.append(folder / source.name)
        copies[-1].write_text(text)
    for name in SRAM_FILES:
        text = check.require_file(SRAM_MODELS / name, "SRAM model").read_text()
        if "`timescale" in text:
            check.fail(f"{name} has a timescale of its own")
        copies.append(folder / name)
        copies[-1].write_text("`timescale 1ns/1ps\n" + text)
    return copies


def probe_pins(check, netlist, netlist_path):
    """Root mux outputs, the clock pins of the ant_ready and beam_valid registers and of the core
    tree's deepest register."""
    probes = {"half_mux": HALF_MUX, "quarter_mux": QUARTER_MUX}
    for probe, port in (("half", "ant_ready"), ("quarter", "beam_valid")):
        probes[probe] = flop_behind(netlist, port)
        if probes[probe] is None:
            check.fail(f"no register found behind {port}")
    if CORE_MUX not in netlist.instances:
        check.fail(f"root mux {CORE_MUX} not found in {netlist_path}")
    probes["core"] = deepest_register(netlist, CORE_MUX)
    if probes["core"] is None:
        check.fail(f"no register found on the tree of {CORE_MUX}")
    for probe in (HALF_MUX, QUARTER_MUX):
        if probe not in netlist.instances:
            check.fail(f"root mux {probe} not found in {netlist_path}")
    return {probe: f"{instance}/{'X' if probe.endswith('_mux') else 'CLK'}" for probe, instance in probes.items()}


def release_pins(check, netlist):
    """Outputs of the registers that release the core datapath and the two divided domains."""
    found = {}
    for probe, stem in RELEASE_REGISTERS.items():
        registers = [name for name, (cell, cell_pins) in netlist.instances.items()
                     if is_flop(cell) and re.fullmatch(re.escape(stem) + r"(\$\S*|_reg)?", name)]
        if len(registers) != 1:
            check.fail(f"{len(registers)} registers named {stem} in the netlist, expected one")
        found[probe] = f"{registers[0]}/Q"
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--corner", choices=CORNERS, help="run with SDF delays of this corner")
    parser.add_argument("--odb", help="final database, for the SDF")
    parser.add_argument("--spef", help="parasitics of the final database, for the SDF")
    parser.add_argument("--sdf", help="an SDF written before, with --arrivals, in place of --odb and --spef")
    parser.add_argument("--arrivals", help="the timer's clock arrivals that belong to --sdf")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--cases", choices=CASE_GROUPS, default="all",
                        help="single pulses, pairs of pulses or both, each group after the start-up pulse")
    args = parser.parse_args()
    name = f"divider-phase-{args.corner}" if args.corner else "divider-phase"
    check = Check(name, args.report)
    here = Path(__file__).resolve().parent
    out = Path(args.out)

    def body():
        netlist_path = check.require_file(args.netlist, "netlist")
        out.mkdir(parents=True, exist_ok=True)
        netlist = Netlist(netlist_path, "baghlan_bf")

        pins = probe_pins(check, netlist, netlist_path)
        releases = release_pins(check, netlist)
        settings = []
        arrivals = {}
        extras = {}
        if args.corner:
            sources, image = timed_build(check, args, netlist, pins, releases, out, settings, arrivals, extras)
        else:
            sources = [here / "divider_phase_tb.v", netlist_path, *check.models(out / "models")]
            for probe, pin in [*pins.items(), *releases.items()]:
                instance, pin_name = pin.rsplit("/", 1)
                reference = find_instance(netlist_path, instance)
                if reference is None:
                    check.fail(f"instance {instance} not found in {netlist_path}")
                settings.append((probe, f"dut.{reference}.{pin_name}"))
            settings += [("CLOCK_ARRIVAL", "0.0"), ("EDGE_WINDOW", "1.0")]
        write_settings(out / "divider_phase.vh", settings)
        if args.corner:
            timed_compile(check, sources, image, out)
        else:
            image = out / "divider_phase.vvp"
            check.compile(sources, image, out / "compile.log", include=out)
        text = check.simulate(image, out / "simulation.log", ("P", "D", "M", "G", "B", "S", "L", "R"),
                              timeout=SDF_TIME_LIMIT if args.corner else 1200, arguments=[f"+cases={args.cases}"])
        return judge(check, text, out, netlist_path, pins, arrivals, extras, args.corner, args.cases)

    check.finish(body)


def write_settings(path, settings):
    names = {"half_mux": "HALF_CLOCK", "quarter_mux": "QUARTER_CLOCK", "core": "CORE_LEAF",
             "half": "HALF_LEAF", "quarter": "QUARTER_LEAF"}
    path.write_text("".join(f"`define {names.get(key, key.upper())} {value}\n" for key, value in settings))


def timed_build(check, args, netlist, pins, releases, out, settings, arrivals, extras):
    """SDF of the corner, rewritten for Icarus, and the netlist in parts."""
    here = Path(__file__).resolve().parent
    if args.sdf:
        if not args.arrivals:
            check.fail("--sdf needs --arrivals")
        sdf = check.require_file(args.sdf, "SDF")
        arrival_file = check.require_file(args.arrivals, "arrivals")
    else:
        if not args.odb or not args.spef:
            check.fail("--corner needs --odb and --spef, or --sdf and --arrivals")
        sdf, arrival_file = write_sdf(check, args.odb, args.spef, args.corner, pins, out, args.threads)

    for line in arrival_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            check.fail(f"unparsed arrival line: {line[:120]}")
        arrivals[(fields[0], fields[1])] = float(fields[2])

    parted = out / "netlist_parts.v"
    icarus = out / f"{args.corner}_icarus.sdf"
    try:
        part_of = icarus_sdf.partition(netlist, parted, PART_SIZE)
        summary = icarus_sdf.rewrite(sdf, icarus, part_of)
    except icarus_sdf.SdfError as error:
        check.fail(f"SDF rewrite: {error}")
    connected = {name for name, (cell, cell_pins) in netlist.instances.items()
                 if any(cell_pins.get(pin) for pin in output_pins(cell)) and not cell.startswith(("sg13g2_tie"))}
    unannotated = sorted(connected - summary["instances"])
    if unannotated:
        check.fail(f"{len(unannotated)} connected cells have no SDF entry, {unannotated[0]} first")
    check.info(f"SDF {sdf}: {summary['cells']} cells, {summary['folded']} paths carry the wire delay of the "
               f"net they drive (largest {summary['wire_max']:.3f} ns, largest spread between the loads of one "
               f"net {summary['spread_max']:.3f} ns), {summary['port_wires']} wires from input ports dropped "
               f"(largest {summary['port_wire_max']:.3f} ns)")

    # Wire delay added on each probe's clock path
    for probe, pin in pins.items():
        try:
            extras[pin], stages = icarus_sdf.added_wire(summary["delays"], pin)
        except icarus_sdf.SdfError as error:
            check.fail(f"the clock path of {pin} could not be walked in the SDF: {error}")
        (out / f"{probe}_clock_path.txt").write_text("\n".join(stages) + "\n")

    for probe, pin in [*pins.items(), *releases.items()]:
        instance, pin_name = pin.rsplit("/", 1)
        settings.append((probe, f"dut.{part_of[instance]}.{icarus_sdf.identifier(instance)}.{pin_name}"))
    core = arrivals.get((pins["core"], "clk_core"))
    roots = [arrivals.get((pins[probe], clock)) for probe, clock in (("half_mux", "clk_half"), ("quarter_mux", "clk_quarter"))]
    if core is None or None in roots:
        check.fail(f"the arrivals in {arrival_file} miss a probe")
    settings += [("CLOCK_ARRIVAL", f"{core:.4f}"), ("EDGE_WINDOW", f"{max(1.0, max(roots) + 1.0):.4f}"),
                 ("SDF_FILE", f'"{icarus}"')]
    sources = [here / "divider_phase_tb.v", parted, *timed_models(check, out / "models")]
    return sources, out / f"divider_phase_{args.corner}.vvp"


def write_sdf(check, odb, spef, corner, pins, out, threads):
    """SDF of one corner from the final database and its SPEF, with the timer's arrivals at the probes."""
    here = Path(__file__).resolve().parent
    root = here.parent.parent
    out.mkdir(parents=True, exist_ok=True)
    sdf = out / f"{corner}.sdf"
    arrival_file = out / f"{corner}.arrivals"
    environment = dict(os.environ, ODB=str(check.require_file(odb, "database")),
                       SPEF=str(check.require_file(spef, "SPEF")), CORNER=corner, SDF=str(sdf),
                       ARRIVALS=str(arrival_file), PROBES=" ".join(pins.values()), THREADS=str(threads),
                       BUILD_DIR=str(out), FLOW_DIR=str(root / "flow" / "baghlan_bf"))
    command = ["openroad", "-no_splash", "-exit", "-threads", str(threads), str(here / "write_sdf.tcl")]
    code, text = run_in(check, command, out / "write_sdf.log", 1200, environment, root)
    if code != 0 or "write_sdf: PASS" not in text:
        reason = next((line for line in text.splitlines() if "FAIL" in line or "ERROR" in line), f"exit code {code}")
        check.fail(f"the SDF was not written: {reason.strip()[:160]}, see {out / 'write_sdf.log'}")
    return sdf, arrival_file


def run_in(check, command, log, timeout, environment, folder):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=folder)
    except FileNotFoundError:
        check.fail(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        check.fail(f"{command[0]} ran longer than {timeout} s, see {log}")
    check.info(f"{Path(command[0]).name} took {time.monotonic() - start:.0f} s")
    return result.returncode, Path(log).read_text(errors="replace")


def timed_compile(check, sources, image, out):
    """Icarus with the specify blocks and the late value of every SDF triple."""
    Path(image).unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gspecify", "-Tmax", f"-I{out}", "-o", str(image), *map(str, sources)]
    code, text = check.run(command, out / "compile.log", 600)
    counts = {warning: 0 for warning in KNOWN_COMPILE_WARNINGS}
    for line in text.splitlines():
        known = next((warning for warning in KNOWN_COMPILE_WARNINGS if warning in line), None)
        if known:
            counts[known] += 1
        elif line.strip():
            check.fail(f"iverilog: {line.strip()[:200]}, see {out / 'compile.log'}")
    if code != 0 or not Path(image).is_file():
        check.fail(f"iverilog exit code {code}, see {out / 'compile.log'}")
    check.info(f"iverilog: {counts[KNOWN_COMPILE_WARNINGS[0]]} edge-sensitive ifnone paths left out and "
               f"{counts[KNOWN_COMPILE_WARNINGS[1]]} timing checks not evaluated (the kit's models), so setup "
               f"and hold are judged by the timer alone")


def judge(check, text, out, netlist_path, pins, arrivals, extras, corner, group="all"):
    levels = {}
    sampled = []
    marks = {}
    glitches = []
    words = []
    firsts = []
    delays = {}
    releases = {probe: [] for probe in RELEASE_REGISTERS}
    bench_misses = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "P" and len(fields) == 7:
            levels[int(fields[1])] = fields[2:]
        elif kind == "D" and len(fields) == 2:
            sampled.append(int(fields[1]))
        elif kind == "M" and len(fields) == 3 and fields[1] == "timeout":
            bench_misses.append(f"the bench could not place the pulse {fields[2]}: the divided clocks never showed "
                            f"its phase or no beam word came")
        elif kind == "M" and len(fields) == 4:
            marks[int(fields[1])] = (fields[2], int(fields[3]))
        elif kind == "G":
            glitches.append(line)
        elif kind == "B" and len(fields) == 4:
            words.append((int(fields[1]), fields[2]))
        elif kind == "S" and len(fields) == 2:
            firsts.append(int(fields[1]))
        elif kind == "L" and len(fields) == 3:
            delays.setdefault(fields[1], []).append(float(fields[2]))
        elif kind == "R" and len(fields) == 4 and fields[1] in releases:
            releases[fields[1]].append((int(fields[2]), fields[3]))
        elif kind in ("P", "D", "M", "B", "S", "L", "R"):
            check.fail(f"unparsed trace line: {line[:80]}")
    if not levels or not sampled or sorted(marks) != sampled:
        check.fail(f"pulses sampled at {sampled} but driven for {sorted(marks)}, see {out / 'simulation.log'}")
    last = max(levels)
    word_edges = [edge for edge, first in words]

    def phase(edge):
        half, quarter = levels.get(edge, ["x", "x"])[:2]
        if half not in "01" or quarter not in "01":
            return None
        return LEVELS[(int(half), int(quarter))]

    def port(edge, index):
        return levels[edge][index] if edge in levels else "x"

    def released(probe, edge):
        position = bisect.bisect_right([change for change, level in releases[probe]], edge)
        return releases[probe][position - 1][1] if position else "x"

    resets = [edge for edge in sorted(levels) if levels[edge][4] == "0"]
    reset_starts = [edge for edge in resets if edge - 1 not in resets]
    misses = []

    # Reset holds the dividers in phase 3
    for start in reset_starts:
        low = [edge for edge in resets if edge >= start and all(e in resets for e in range(start, edge + 1))]
        held = [edge for edge in low if edge - start + 1 >= RESET_HOLD_EDGES]
        if not held:
            misses.append(f"rst_n low from edge {start} for fewer than {RESET_HOLD_EDGES} edges")
        for edge in held:
            if phase(edge) != SYNC_PHASE:
                misses.append(f"divider in phase {phase(edge)} at edge {edge}, {edge - start + 1} edges into rst_n low")

    # Ports closed from a reset to the first pulse after it
    closed_rows = []
    for start in reset_starts:
        pulse = min([edge for edge in sampled if edge > start] + [last + 1])
        window = range(start + CLOSE_EDGES, min(pulse, last + 1))
        opened = [edge for edge in window if port(edge, 2) != "0" or port(edge, 3) != "0"]
        taken = [edge for edge in word_edges + firsts if start + CLOSE_EDGES <= edge <= pulse]
        if opened:
            misses.append(f"ant_ready or beam_valid not low at edge {opened[0]}, after rst_n at {start} "
                          f"and before the pulse at {pulse}")
        if taken:
            misses.append(f"a transfer at edge {taken[0]}, after rst_n at {start} and before the pulse at {pulse}")
        closed_rows.append((start, pulse, len(window)))

    # Each pulse against the neighbors' phase
    rows = []
    paired = [edge for edge in sampled if marks[edge][0].startswith(PAIR_PREFIX)]
    changes = [edge for edge in sampled if not agrees_at(phase, edge) or edge in paired]
    for pulse in sampled:
        name, target = marks[pulse]
        if pulse in paired:
            continue
        before = phase(pulse - 1)
        if before is None:
            check.fail(f"divided clocks unknown before the pulse {name}")
        agrees = agrees_at(phase, pulse)
        if agrees != (target == SYNC_PHASE):
            check.fail(f"the bench placed {name} in the wrong phase")
        end = min([edge for edge in sampled + reset_starts if edge > pulse] + [last + 1]) - 1
        first = pulse if agrees else pulse + RELEASE_EDGES
        if end - first + 1 < MINIMUM_SPAN:
            bench_misses.append(f"only {end - first + 1} edges judged after {name}")
        wrong = []
        for edge in range(first, end + 1):
            expected = (SYNC_PHASE + edge - pulse) % 4
            if phase(edge) != expected:
                wrong.append((edge, phase(edge), expected))
        settled = end + 1
        while settled > pulse and phase(settled - 1) == (SYNC_PHASE + settled - 1 - pulse) % 4:
            settled -= 1
        for edge, seen, expected in wrong[:3]:
            misses.append(f"{name}: phase {seen} at edge {edge} (pulse + {edge - pulse}), expected {expected}")

        # Ports around the pulse
        readiness = [port(edge, 2) for edge in range(pulse, end + 1)]
        open_before = port(pulse - 1, 2) == "1"
        if "1" not in readiness:
            misses.append(f"{name}: ant_ready did not rise after the pulse")
        if agrees and open_before and any(value != "1" for value in readiness):
            misses.append(f"{name}: ant_ready fell after an agreeing pulse")
        if not agrees:
            hold = range(pulse + CLOSE_EDGES, pulse + RELEASE_EDGES + 1)
            if any(port(edge, 2) != "0" for edge in hold):
                misses.append(f"{name}: ant_ready not low through the resynchronization")
            if any(port(edge, 3) != "0" for edge in hold) or any(edge in hold for edge in word_edges):
                misses.append(f"{name}: beam_valid not low through the resynchronization")
        reopen = next((edge - pulse for edge in range(pulse, end + 1) if port(edge, 2) == "1"
                       and port(edge - 1, 2) != "1"), None)

        # Beam words around a pulse in mid-traffic
        earlier = [edge for edge in word_edges if pulse - TRAFFIC_WINDOW <= edge < pulse]
        later = [(edge, first_flag) for edge, first_flag in words if pulse < edge <= end]
        beams = f"{len(earlier)}/{len([edge for edge, flag in later if edge <= pulse + TRAFFIC_WINDOW])}"
        if name.startswith("traffic_"):
            if not earlier:
                misses.append(f"{name}: no beam words in the {TRAFFIC_WINDOW} edges before the pulse")
            if agrees and not any(edge <= pulse + TRAFFIC_WINDOW for edge, flag in later):
                misses.append(f"{name}: beam words stopped after an agreeing pulse")
            if not agrees:
                after = [(edge, flag) for edge, flag in later if edge > pulse + CLOSE_EDGES]
                if not after:
                    misses.append(f"{name}: no beam word after the resynchronization")
                elif after[0][1] != "1":
                    misses.append(f"{name}: the first beam word after the resynchronization, at edge "
                                  f"{after[0][0]}, is not the first of an image")
                else:
                    beams += f", resumed at pulse + {after[0][0] - pulse}"
        rows.append((name, pulse, before, (before + 1) % 4, "agrees" if agrees else "changes",
                     f"pulse + {settled - pulse}" if settled <= end else "never",
                     f"pulse + {reopen}" if reopen is not None else "stayed up" if "1" in readiness else "never",
                     beams, f"{end - first + 1 - len(wrong)}/{end - first + 1}"))

    # Pairs of pulses
    pair_rows = []
    transfers = set(word_edges + firsts)
    for name in dict.fromkeys(marks[edge][0] for edge in paired):
        pulses = [(edge, marks[edge][1]) for edge in paired if marks[edge][0] == name]
        if len(pulses) != 2:
            check.fail(f"{len(pulses)} pulses sampled for {name}, expected two")
        if agrees_at(phase, pulses[0][0]):
            check.fail(f"the bench placed the first pulse of {name} in the wrong phase")
        end = min([edge for edge in sampled + reset_starts if edge > pulses[-1][0]] + [last + 1]) - 1
        row, found, short = judge_pair(name, pulses, end, phase, port, released, transfers)
        pair_rows.append(row)
        misses += found
        bench_misses += short

    # Words of each whole image, which only the single pulses wait for
    cuts = changes + reset_starts
    starts = [edge for edge, flag in words if flag == "1"]
    sizes = set()
    for begin, finish in zip(starts, starts[1:]):
        if any(begin < cut <= finish for cut in cuts):
            continue
        sizes.add(len([edge for edge in word_edges if begin <= edge < finish]))
    if not sizes and group != "double":
        misses.append("no whole image of beam words")
    elif len(sizes) > 1:
        misses.append(f"images of {sorted(sizes)} beam words")

    misses += bench_misses
    if glitches:
        misses.append(f"{len(glitches)} divided clock changes away from a core edge, first: {glitches[0]}")

    # Clock delays against the timer
    delay_rows = []
    clocks = {"core": "clk_core", "half": "clk_half", "quarter": "clk_quarter",
              "half_mux": "clk_half", "quarter_mux": "clk_quarter"}
    for probe, pin in pins.items():
        measured = delays.get(probe)
        if not measured:
            misses.append(f"no clock delay measured at {pin}")
            continue
        value = statistics.median(measured)
        timer = arrivals.get((pin, clocks[probe]))
        extra = extras.get(pin)
        if corner:
            if timer is None:
                check.fail(f"no arrival of {clocks[probe]} at {pin} from the timer")
            if extra is None:
                check.fail(f"no wire delay from the SDF rewrite known for {pin}")
            if abs(value - extra - timer) > ARRIVAL_TOLERANCE:
                misses.append(f"clock delay at {pin} {value:.3f} ns in simulation, {value - extra:.3f} ns without "
                              f"the {extra:.3f} ns that the SDF rewrite adds, {timer:.3f} ns from the timer")
        delay_rows.append((probe, pin, value, extra, timer))

    # Report
    mode = f"SDF delays of the {corner} corner" if corner else "zero delay (0.05 ns register and SRAM outputs, 0.02 ns dividers, no SDF)"
    check.info(f"netlist {netlist_path}, {mode}, {last} core edges")
    check.info(f"{'probe':<12} {'pin':<52} {'simulated ns':>12} {'extra ns':>9} {'corrected ns':>12} {'timer ns':>9}")
    for probe, pin, value, extra, timer in delay_rows:
        figure = lambda number: "-" if number is None else f"{number:.3f}"
        corrected = None if extra is None else value - extra
        check.info(f"{probe:<12} {pin:<52} {value:>12.3f} {figure(extra):>9} {figure(corrected):>12} {figure(timer):>9}")
    for start, pulse, length in closed_rows:
        check.info(f"rst_n sampled low at edge {start}: ant_ready and beam_valid judged low on the {length} edges "
                   f"from {start + CLOSE_EDGES} to the pulse at {pulse}")
    check.info(f"{len(firsts)} images started at the antenna port, {len(words)} beam words taken, "
               f"{'/'.join(map(str, sorted(sizes))) or '-'} words per whole image")
    check.info(f"{'pulse':<16} {'edge':>5} {'phase before':>12} {'would be':>8} {'kind':<8} {'in phase from':<14} "
               f"{'ant_ready up':<13} {'beam words before/after':<36} {'edges right':>11}")
    for row in rows:
        check.info(f"{row[0]:<16} {row[1]:>5} {row[2]:>12} {row[3]:>8} {row[4]:<8} {row[5]:<14} {row[6]:<13} "
                   f"{row[7]:<36} {row[8]:>11}")
    if pair_rows:
        check.info("pairs, held from the first pulse and released after the one that set the phase (core datapath, "
                   "clk_half and clk_quarter domains)")
        check.info(f"{'pair':<16} {'edge':>5} {'spacing':>7} {'kinds':<15} {'held from':<10} {'core up':<10} "
                   f"{'half up':<10} {'quarter up':<10} {'ant_ready up':<12} {'edges right':>11}")
    for row in pair_rows:
        check.info(f"{row[0]:<16} {row[1]:>5} {row[2]:>7} {row[3]:<15} {row[4]:<10} {row[5]:<10} {row[6]:<10} "
                   f"{row[7]:<10} {row[8]:<12} {row[9]:>11}")
    for miss in misses[:20]:
        check.info(f"miss: {miss}")

    # Verdict of each case
    # Misses that name no pulse, such as those of the resets, the images and the clock delays, go
    # under "common".
    cases = {marks[edge][0]: [] for edge in sampled}
    cases["common"] = []
    for miss in misses:
        case = miss.split(":", 1)[0]
        cases[case if case in cases else "common"].append(miss)
    for case, found in cases.items():
        verdict = f"FAIL, {len(found)} misses, first: {found[0].removeprefix(case + ': ')}" if found else "pass"
        check.info(f"case {case:<16} {verdict}")
    if misses:
        check.fail(f"{len(misses)} misses, first: {misses[0]}")
    pairs = f" and {len(pair_rows)} pairs" if pair_rows else ""
    return (f"{len(rows)} pulses{pairs}, divided clocks in the neighbors' phase after each, "
            f"ports closed as specified")


def resynchronizations(pulses):
    """First and last pulse, hold and release edge of each resynchronization that the pulses make.
    Each pulse comes with the phase that the divider would show after it if the pulse changed
    nothing, so 3 marks an agreeing pulse."""
    runs = []
    for edge, target in pulses:
        if runs and edge < runs[-1][3]:
            run = runs[-1]
            step = edge - run[1]
            if step > HOLD_EDGES and target == SYNC_PHASE:
                continue
            if run[2] is None:
                run[2] = edge + 1 if step < HOLD_EDGES else run[1] + HOLD_EDGES
            run[1] = edge
            run[3] = edge + RELEASE_EDGES
        elif target != SYNC_PHASE:
            runs.append([edge, edge, None, edge + RELEASE_EDGES])
    for run in runs:
        if run[2] is None:
            run[2] = run[1] + HOLD_EDGES
    return [tuple(run) for run in runs]


def judge_pair(name, pulses, end, phase, port, released, transfers):
    """Misses of one pair of pulses against the resynchronizations that they should make."""
    misses = []
    runs = resynchronizations(pulses)
    first = pulses[0][0]
    right = 0
    judged = 0
    for index, (start, final, hold, release) in enumerate(runs):
        stop = runs[index + 1][2] if index + 1 < len(runs) else end

        # Divider runs on until the datapath is held
        for edge in range(start, hold + 1):
            before = phase(edge - 1)
            if released("datapath_release", edge - 1) == "1" and (before is None or phase(edge) != (before + 1) % 4):
                misses.append(f"{name}: divider from phase {before} to {phase(edge)} at edge {edge}, {edge - start} "
                              f"edges after the pulse, while the datapath ran")
                break

        # Ports closed through the hold
        hold_edges = range(hold + 1, release + 1)
        for column, port_name in ((2, "ant_ready"), (3, "beam_valid")):
            high = next((edge for edge in hold_edges if port(edge, column) != "0"), None)
            if high is not None:
                misses.append(f"{name}: {port_name} high at edge {high}, {high - final} edges after the pulse "
                              f"that set the phase, before the release")
        taken = [edge for edge in hold_edges if edge in transfers]
        if taken:
            misses.append(f"{name}: a transfer at edge {taken[0]}, before the release")

        # Release of the core datapath, then of each divided domain at its next own edge
        expected = {"datapath_release": release}
        for probe, rising in RISING_PHASES.items():
            expected[probe] = next(edge for edge in range(release + 1, release + 5)
                                   if (SYNC_PHASE + edge - final) % 4 in rising)
        seen = {}
        for probe, edge in expected.items():
            if edge > stop:
                continue
            down = next((step for step in range(hold, release) if released(probe, step) == "0"), None)
            if down is None:
                misses.append(f"{name}: {RELEASE_NAMES[probe]} never held after the pulse")
                continue
            if down != hold:
                misses.append(f"{name}: {RELEASE_NAMES[probe]} held from {down - start} edges after the "
                              f"pulse, expected {hold - start}")
            up = next((step for step in range(down, end + 1) if released(probe, step) == "1"), None)
            seen[probe] = up
            if up is None:
                misses.append(f"{name}: {RELEASE_NAMES[probe]} never released")
            elif up != edge:
                wanted = (SYNC_PHASE + edge - final) % 4
                misses.append(f"{name}: {RELEASE_NAMES[probe]} released {up - final} edges after the pulse that "
                              f"set the phase, in phase {phase(up)}, expected {edge - final}, in phase {wanted}")

        # Divider in the neighbors' phase from the release
        for edge in range(release, stop + 1):
            judged += 1
            expected_phase = (SYNC_PHASE + edge - final) % 4
            if phase(edge) == expected_phase:
                right += 1
            elif judged - right <= 3:
                misses.append(f"{name}: phase {phase(edge)} at edge {edge}, {edge - final} edges after the pulse "
                              f"that set it, expected {expected_phase}")

    # Ports open again after the last release
    final, release = runs[-1][1], runs[-1][3]
    reopen = next((edge for edge in range(release + 1, end + 1) if port(edge, 2) == "1"), None)
    if reopen is None:
        misses.append(f"{name}: ant_ready did not rise after the release")
    short = []
    if end - release + 1 < MINIMUM_SPAN:
        short.append(f"only {end - release + 1} edges judged after {name}")

    def after(probe):
        edge = seen.get(probe)
        return f"+ {edge - final}" if edge is not None else "never" if probe in seen else "-"

    held = next((edge for edge in range(first, release + 1) if released("datapath_release", edge) == "0"), None)
    kinds = "/".join("agrees" if phase(edge) == SYNC_PHASE else "changes" for edge, target in pulses)
    row = (name, first, pulses[1][0] - first, kinds, f"+ {held - first}" if held is not None else "never",
           after("datapath_release"), after("half_release"), after("quarter_release"),
           f"+ {reopen - final}" if reopen is not None else "never", f"{right}/{judged}")
    return row, misses, short


def agrees_at(phase, pulse):
    before = phase(pulse - 1)
    return before is not None and (before + 1) % 4 == SYNC_PHASE


if __name__ == "__main__":
    main()
