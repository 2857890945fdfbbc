# Shared parts of the netlist simulation checks.
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
SRAM_FILES = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Q delays in ns
# Zero-delay flops behind a buffered clock tree race their own clock in Icarus, so every storage
# cell gets a small Q delay. The plain flops (only the divider flops, ahead of the root muxes) get
# the shorter one, so that a divided clock rises before any core register changes, as in silicon.
STORAGE_DELAY = 0.05
DIVIDER_DELAY = 0.02


class CheckFailed(Exception):
    pass


class Check:
    def __init__(self, name, report=None):
        self.name = name
        self.start = time.monotonic()
        self.report = None
        if report:
            Path(report).parent.mkdir(parents=True, exist_ok=True)
            self.report = open(report, "w")

    def info(self, text=""):
        print(text, flush=True)
        if self.report:
            self.report.write(text + "\n")
            self.report.flush()

    def fail(self, reason):
        raise CheckFailed(reason)

    def finish(self, body):
        try:
            summary = body()
        except CheckFailed as error:
            self.info(f"FAIL {self.name}: {error} ({self.elapsed():.0f} s)")
            sys.exit(1)
        except Exception as error:
            self.info(f"FAIL {self.name}: the check crashed: {type(error).__name__}: {error}")
            sys.exit(1)
        self.info(f"PASS {self.name}: {summary} ({self.elapsed():.0f} s)")

    def elapsed(self):
        return time.monotonic() - self.start

    def require_file(self, path, what):
        path = Path(path)
        if not path.is_file() or path.stat().st_size == 0:
            self.fail(f"{what} {path} is missing or empty")
        return path

    def run(self, command, log, timeout):
        start = time.monotonic()
        try:
            with open(log, "w") as stream:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            self.fail(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            self.fail(f"{Path(command[0]).name} ran longer than {timeout} s, see {log}")
        self.info(f"{Path(command[0]).name} took {time.monotonic() - start:.0f} s")
        return result.returncode, Path(log).read_text(errors="replace")

    # Run-time copies of the kit models
    def models(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        cells = self.require_file(CELL_MODELS / "sg13g2_stdcell.v", "cell model")
        udp = self.require_file(CELL_MODELS / "sg13g2_udp.v", "cell primitives")
        text = cells.read_text()
        parts = re.split(r"(?m)^(?=module\s)", text)
        changed = 0
        for index, part in enumerate(parts):
            match = re.match(r"module\s+(\w+)", part)
            if not match or not re.search(r"\bihp_(dff|latch)", part) or "GCLK" in part:
                continue
            delay = DIVIDER_DELAY if re.match(r"sg13g2_df", match.group(1)) else STORAGE_DELAY
            part, count = re.subn(r"\bbuf\s*\((Q(_N)?)\s*,", rf"buf #({delay}) (\1,", part)
            if count == 0:
                self.fail(f"no Q output found in the model of {match.group(1)}")
            changed += count
            parts[index] = part
        if changed < 15:
            self.fail(f"only {changed} flop and latch outputs found in {cells}")
        (folder / "sg13g2_stdcell.v").write_text("".join(parts))
        (folder / "sg13g2_udp.v").write_text(udp.read_text())

        # The SRAM models carry no timescale and drive their read data at the clock edge.
        for name in SRAM_FILES:
            text = self.require_file(SRAM_MODELS / name, "SRAM model").read_text()
            if "behavioral" in name:
                text, count = re.subn(r"(?m)^assign\s+([AB]_DOUT)\s*=\s*(\w+)\s*;",
                                      rf"assign #({STORAGE_DELAY}) \1 = \2;", text)
                if count == 0:
                    self.fail(f"no read data assignment found in {name}")
            (folder / name).write_text("`timescale 1ns/10ps\n" + text)
        return sorted(str(path) for path in folder.glob("*.v"))

    def compile(self, sources, output, log, include=None, timeout=600):
        Path(output).unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(output)]
        if include:
            command.append(f"-I{include}")
        command += [str(source) for source in sources]
        code, text = self.run(command, log, timeout)

        # The kit's specify blocks draw one known complaint, which is harmless because timing is not simulated.
        unexpected = [line for line in text.splitlines()
                      if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
        if code != 0 or unexpected or not Path(output).is_file():
            first = unexpected[0] if unexpected else f"exit code {code}"
            self.fail(f"iverilog: {first.strip()[:200]}, see {log}")

    def simulate(self, image, log, kinds, timeout=1200, arguments=()):
        code, text = self.run(["vvp", "-n", str(image), *arguments], log, timeout)
        if code != 0:
            self.fail(f"vvp exit code {code}, see {log}")
        for line in text.splitlines():
            if line.split(" ")[0] not in kinds and not re.match(r"BENCH DONE|\S+: \$finish called at", line):
                self.fail(f"unexpected simulation output: {line.strip()[:200]}, see {log}")
        if not re.search(r"(?m)^BENCH DONE", text):
            self.fail(f"the bench stopped before its end, see {log}")
        return text


# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Flat structural netlist of one module as written by OpenROAD or Yosys."""

    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.top = top
        self.read(Path(path))

    def read(self, path):
        tokens = [t for t in TOKEN.findall(path.read_text()) if not t.startswith(("//", "/*"))]
        position = 0
        body = None
        while position < len(tokens):
            if tokens[position] == "module":
                name = clean(tokens[position + 1])
                end = tokens.index("endmodule", position)
                if name == self.top:
                    body = tokens[position:end]
                position = end + 1
            else:
                position += 1
        if body is None:
            raise CheckFailed(f"module {self.top} not found in {path}")
        self.parse(body)

    def parse(self, tokens):
        statements = []
        current = []
        depth = 0
        for token in tokens[tokens.index(";") + 1:]:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if token == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement[1:])
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equal = statement.index("=")
                left = self.expression(statement[1:equal])
                right = self.expression(statement[equal + 1:])
                if len(left) != len(right):
                    raise CheckFailed(f"assign of unequal widths: {' '.join(statement)}")
                self.assigns += list(zip(left, right))
            else:
                self.instance(statement)

    def declare(self, direction, tokens):
        bits = None
        if tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            bits = range(min(high, low), max(high, low) + 1)
            tokens = tokens[5:]
        for name in [clean(token) for token in tokens if token != ","]:
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def expression(self, tokens):
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                nets.append(f"{clean(token)}[{tokens[position + 2]}]")
                position += 4
            elif re.match(r"\d+'", token):
                size, value = token.split("'")
                digits = value[1:].replace("_", "")
                if value[0] in "bB":
                    bits = digits.rjust(int(size), "0")
                else:
                    bits = format(int(digits, 16 if value[0] in "hH" else 10), "b").rjust(int(size), "0")
                nets += [f"1'b{bit}" for bit in bits[-int(size):]]
                position += 1
            else:
                nets.append(clean(token))
                position += 1
        return nets

    def instance(self, tokens):
        cell = clean(tokens[0])
        position = 1
        if tokens[position] == "#":
            raise CheckFailed(f"parameterized instance of {cell} in a flat netlist")
        name = clean(tokens[position])
        pins = {}
        position += 2
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                end = start
                while not (tokens[end] == ")" and depth == 0):
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    end += 1
                pins[pin] = self.expression(tokens[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def loads(self):
        """Map of each net to the (instance, pin) pairs that read it, and assign fan-out."""
        table = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if len(nets) == 1:
                    table.setdefault(nets[0], []).append((name, pin))
        for left, right in self.assigns:
            table.setdefault(right, []).append(("assign", left))
        return table

    def drivers(self):
        table = {}
        for name, (cell, pins) in self.instances.items():
            for pin in output_pins(cell):
                if pin in pins and len(pins[pin]) == 1:
                    table[pins[pin][0]] = (name, pin)
        for left, right in self.assigns:
            table[left] = ("assign", right)
        return table


def output_pins(cell):
    if cell.startswith("RM_IHPSG13"):
        return ("A_DOUT", "B_DOUT")
    return ("X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO")


def is_flop(cell):
    return bool(re.match(r"sg13g2_s?df", cell))


def find_instance(netlist_path, name):
    """Reference to an instance below the top, in a flat or a hierarchical netlist."""
    text = Path(netlist_path).read_text()
    if re.search(r"\\" + re.escape(name) + r"\s", text):
        return "\\" + name + " "
    levels = name.split("/")
    if all(re.search(r"\s" + re.escape(level) + r"\s*\(", text) for level in levels):
        return ".".join(levels)
    return None
