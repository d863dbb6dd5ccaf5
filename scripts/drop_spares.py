#!/usr/bin/python3
"""Take the spare cells and their tie cells out of a flat netlist, once every spare is seen unused."""

import argparse
import re
import sys

SPARE = re.compile(r"spare_(c\d\d)_([a-z0-9]+)_(\d+)")
TIE_NET = re.compile(r"spare_(c\d\d)_tie_(lo|hi)_(\d+)")
TIE_CELLS = {"tielo": ("sg13g2_tielo", "L_LO", "lo"), "tiehi": ("sg13g2_tiehi", "L_HI", "hi")}
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\s])*)\s*\)")


TREE_KINDS = {"clock", "axclock", "reset", "axreset"}


def read_inputs(paths):
    """Input pins of each cell, from the LEF."""
    inputs = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            pins = inputs.setdefault(match.group(1), set())
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if re.search(r"\bDIRECTION\s+INPUT\b", pin.group(2)) and not (use and use.group(1) in ("POWER", "GROUND")):
                    pins.add(pin.group(1))
    return inputs


def statements(text, start, end):
    """Spans of the statements between start and end, stepping over escaped names and comments."""
    begin = start
    for token in re.compile(r"\\\S*|//[^\n]*|/\*.*?\*/|;", re.S).finditer(text, start, end):
        if token.group() == ";":
            yield begin, token.end()
            begin = token.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the input pins")
    args = parser.parse_args()

    inputs = read_inputs(args.lef)
    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+%s\b[^;]*;" % re.escape(args.top), text)
    if not header:
        sys.exit(f"drop_spares: module {args.top} not found in {args.netlist}")
    end = text.index("endmodule", header.end())

    # Spares, their tie nets, and every other mention of those nets
    faults = []
    dropped = []
    spares = 0
    tie_nets = {}
    loads = set()
    mentions = []
    for first, last in statements(text, header.end(), end):
        body = text[first:last]
        instance = INSTANCE.match(body)
        words = body.split()
        if words[:1] == ["wire"] and len(words) == 2 and TIE_NET.fullmatch(words[1].rstrip(";")):
            dropped.append((first, last))
            continue
        if not instance or not instance.group(2).startswith("spare_"):
            mentions += [(net, body.strip().split()[1] if len(words) > 1 else "?")
                         for net in re.findall(r"(?<![\w$\\])spare_c\d\d_tie_(?:lo|hi)_\d+(?![\w$])", body)]
            continue

        cell, name, pins = instance.groups()
        match = SPARE.fullmatch(name)
        if not match:
            faults.append(f"{name}: not named spare_<cluster>_<kind>_<index>")
            continue
        cluster, kind, index = match.groups()
        connections = dict(CONNECTION.findall(pins))
        if kind in TIE_CELLS:
            tie_cell, pin, level = TIE_CELLS[kind]
            net = f"spare_{cluster}_tie_{level}_{index}"
            if cell != tie_cell or {p: n for p, n in connections.items() if n} != {pin: net}:
                faults.append(f"{name}: a {cell} that drives more than its own tie net {net}")
            tie_nets[net] = name
        else:
            if cell not in inputs:
                faults.append(f"{name}: no LEF pins for {cell}")
            for pin in inputs.get(cell, ()):
                level = "hi" if pin == "RESET_B" else "lo"
                # Clock and reset buffers hang on their trees in the base, with their outputs open.
                net = connections.get(pin, "")
                if kind in TREE_KINDS and net and not net.startswith("spare_"):
                    continue
                if not re.fullmatch(rf"spare_{cluster}_tie_{level}_\d+", connections.get(pin, "")):
                    faults.append(f"{name}: input {pin} on {connections.get(pin) or 'nothing'}, "
                                  f"not on a tie-{level} net of {cluster}")
                else:
                    loads.add(connections[pin])
            for pin, net in connections.items():
                if net and pin not in inputs.get(cell, ()):
                    faults.append(f"{name}: output {pin} drives {net}")
        spares += 1
        dropped.append((first, last))

    # Tie nets reach spares of their own cluster alone, each from its own tie cell
    for net, where in mentions:
        faults.append(f"{net}: also on {where}")
    for net in sorted(loads - set(tie_nets)):
        faults.append(f"{net}: no tie cell drives it")
    if faults:
        for fault in faults[:20]:
            print(f"drop_spares: {fault}")
        sys.exit(f"drop_spares: {len(faults)} faults in {args.netlist}, spares kept")

    # Copy without them
    pieces = []
    previous = 0
    for first, last in dropped:
        pieces.append(text[previous:first])
        previous = last
    pieces.append(text[previous:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"drop_spares: {spares} spare cells ({len(tie_nets)} of them tie cells) and their tie nets removed, "
          f"every output open and every input on its cluster's tie net")


if __name__ == "__main__":
    main()
