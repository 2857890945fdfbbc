"""A copy of a view with one planted fault, for the read-back self-test."""
import re
import sys


# The pin's first shape moves 0.48 um east.
def lef(text, pin):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    shape = block and re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", block.group(0))
    if not shape:
        return None
    x0, y0, x1, y1 = (float(value) for value in shape.groups())
    moved = f"RECT  {x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g}"
    start = block.start() + shape.start()
    return text[:start] + moved + text[block.start() + shape.end():]


# The pin's group is dropped.
def liberty(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[:text.rindex("\n", 0, start) + 1] + text[end + 2:]
    return None


# The pin's setup arc asks 0.1 ns less than it should, at both data edges.
def setup(text, pin):
    start = text.find(f'pin("{pin}")')
    group = start >= 0 and re.compile(r"timing_type : setup_rising;.*?\n      \}", re.S).search(text, start)
    if not group or text.find('pin("', start + 1, group.start()) >= 0:
        return None
    eased = re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) - 0.1:.5f}")', group.group(0))
    return text[:group.start()] + eased + text[group.end():]


# The port is renamed wherever a query names it.
def sdc(text, port):
    damaged, count = re.subn(rf"\[get_ports \{{{re.escape(port)}\}}\]", f"[get_ports {{{port}_renamed}}]", text)
    return damaged if count else None


# The net's parasitics are dropped.
def spef(text, net):
    code = re.search(rf"^(\*\d+) {re.escape(net)}$", text[:text.index("*D_NET")], re.M)
    name = code.group(1) if code else net
    found = re.search(rf"^\*D_NET {re.escape(name)} .*?^\*END\n", text, re.M | re.S)
    return text[:found.start()] + text[found.end():] if found else None


# A 1 um square of the named layer (layer/datatype) outside the lower left corner. Needs KLayout.
def gds(source, target, layer):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(source)
    number, datatype = (int(value) for value in layer.split("/"))
    top = layout.top_cells()[0]
    top.shapes(layout.layer(number, datatype)).insert(klayout.db.DBox(-1.0, -1.0, 0.0, 0.0))
    layout.write(target)
    print(f"damage: gds {layer} square outside {top.name} in {target}")
    return 0


def main(kind, source, target, name):
    if kind == "gds":
        return gds(source, target, name)
    with open(source) as file:
        text = file.read()
    damaged = {"lef": lef, "liberty": liberty, "setup": setup, "sdc": sdc, "spef": spef}[kind](text, name)
    if damaged is None or damaged == text:
        print(f"damage: {name} not found in {source}")
        return 1
    with open(target, "w") as file:
        file.write(damaged)
    print(f"damage: {kind} {name} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
