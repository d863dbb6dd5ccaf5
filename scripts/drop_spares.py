#!/usr/bin/python3
"""Take the spare cells and their tie cells out of a flat netlist, once every spare is seen unused."""

import argparse
import re
import sys

from spares_used import read_used

SPARE = re.compile(r"spare_(c\d\d)_([a-z0-9]+)_(\d+)")
TIE_NET = re.compile(r"spare_(c\d\d)_tie_(lo|hi)_(\d+)")
TIE_CELLS = {"tielo": ("sg13g2_tielo", "L_LO", "lo"), "tiehi": ("sg13g2_tiehi", "L_HI", "hi")}
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\s])*)\s*\)")
# Any connection, a concatenation of bus bits included, and the nets in it
PORT_MAP = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


TREE_KINDS = {"clock", "axclock", "reset", "axreset"}


def read_pins(paths):
    """Input and output pins of each cell, from the LEF."""
    inputs, outputs = {}, {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            pins = inputs.setdefault(match.group(1), set())
            driven = outputs.setdefault(match.group(1), set())
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if re.search(r"\bDIRECTION\s+INPUT\b", pin.group(2)):
                    pins.add(pin.group(1))
                elif re.search(r"\bDIRECTION\s+OUTPUT\b", pin.group(2)):
                    driven.add(pin.group(1))
    return inputs, outputs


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
    parser.add_argument("--used", help="list of the spares in use (instance,cluster,kind,domain,stands_for)")
    args = parser.parse_args()

    try:
        used = read_used(args.used)
    except (OSError, ValueError) as error:
        sys.exit(f"drop_spares: cannot read the spares in use: {error}")
    inputs, outputs = read_pins(args.lef)
    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+%s\b[^;]*;" % re.escape(args.top), text)
    if not header:
        sys.exit(f"drop_spares: module {args.top} not found in {args.netlist}")
    end = text.index("endmodule", header.end())

    # Statements of the module
    cells = []
    tie_wires = []
    others = []
    mentions = []
    for first, last in statements(text, header.end(), end):
        body = text[first:last]
        instance = INSTANCE.match(body)
        words = body.split()
        if words[:1] == ["wire"] and len(words) == 2 and TIE_NET.fullmatch(words[1].rstrip(";")):
            tie_wires.append((first, last, words[1].rstrip(";")))
            continue
        if not instance or not instance.group(2).startswith("spare_"):
            mentions += [(net, body.strip().split()[1] if len(words) > 1 else "?")
                         for net in re.findall(r"(?<![\w$\\])spare_c\d\d_tie_(?:lo|hi)_\d+(?![\w$])", body)]
        if instance:
            cell, name, pins = instance.groups()
            nets = {pin: [re.sub(r"\s+", "", net) for net in NET.findall(value)]
                    for pin, value in PORT_MAP.findall(pins)}
            cells.append((first, last, cell, name, dict(CONNECTION.findall(pins)), nets))
        else:
            others.append(body)

    # Spares in use stay as logic, and so do the tie nets that they or the logic still read, with their cells.
    found = {name for _, _, _, name, _, _ in cells if name.startswith("spare_")}
    faults = [f"{name}: listed as in use, not in the netlist" for name in sorted(set(used) - found)]
    kept_nets = set()
    for _, _, cell, name, connections, _ in cells:
        match = SPARE.fullmatch(name)
        if name in used:
            kept_nets |= {net for net in connections.values() if TIE_NET.fullmatch(net)}
            if match and match.group(2) in TIE_CELLS:
                kept_nets.add(f"spare_{match.group(1)}_tie_{TIE_CELLS[match.group(2)][2]}_{match.group(3)}")

    # Free spares, their tie nets, and every other mention of those nets
    dropped = [(first, last) for first, last, net in tie_wires if net not in kept_nets]
    spares = 0
    kept_ties = 0
    tie_nets = {}
    loads = set()
    for first, last, cell, name, connections, _ in cells:
        if not name.startswith("spare_") or name in used:
            continue
        match = SPARE.fullmatch(name)
        if not match:
            faults.append(f"{name}: not named spare_<cluster>_<kind>_<index>")
            continue
        cluster, kind, index = match.groups()
        if kind in TIE_CELLS:
            tie_cell, pin, level = TIE_CELLS[kind]
            net = f"spare_{cluster}_tie_{level}_{index}"
            if cell != tie_cell or {p: n for p, n in connections.items() if n} != {pin: net}:
                faults.append(f"{name}: a {cell} that drives more than its own tie net {net}")
            tie_nets[net] = name
            if net in kept_nets:
                kept_ties += 1
                continue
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

    # Tie nets reach spares of their own cluster alone, each from its own tie cell, unless that cell is in use
    for net, where in mentions:
        if tie_nets.get(net) is not None or net not in kept_nets:
            faults.append(f"{net}: also on {where}")
    listed_ties = {net for net in kept_nets if net not in tie_nets}
    for net in sorted(loads - set(tie_nets) - listed_ties):
        faults.append(f"{net}: no tie cell drives it")
    if faults:
        for fault in faults[:20]:
            print(f"drop_spares: {fault}")
        sys.exit(f"drop_spares: {len(faults)} faults in {args.netlist}, spares kept")

    # Cells of the base that nothing reads
    # A change that moves every load of a cell onto a spare leaves that cell in place, its inputs on their nets.
    # The equivalence checker lets such logic go, but not such a register: it ended INCONCLUSIVE on an unread
    # flop whose spare stood in for it, and paired the spare once the flop was gone. So the copy loses every
    # cell that nothing reads, and then every cell that only those read.
    ports = set(re.findall(r"[A-Za-z_][\w$]*", " ".join(b for b in others if b.split()[:1] in (["output"], ["inout"]))))
    assignments = " ".join(b for b in others if b.split()[:1] == ["assign"])
    assigned = set(re.findall(r"\\\S+|[A-Za-z_][\w$.\[\]]*", assignments))
    unread = []
    gone = set()
    while True:
        read = set(assigned)
        for first, _, cell, name, _, nets in cells:
            if first not in gone:
                read.update(*(nets[pin] for pin in nets if pin not in outputs.get(cell, ())))
        found = [(first, last, name) for first, last, cell, name, _, nets in cells
                 if first not in gone and not name.startswith("spare_") and outputs.get(cell)
                 and not any(net in read or net.split("[")[0] in ports
                             for pin in outputs[cell] for net in nets.get(pin, []))]
        if not found:
            break
        unread += [name for _, _, name in found]
        gone |= {first for first, _, _ in found}
        dropped += [(first, last) for first, last, _ in found]
    if unread:
        print(f"drop_spares: {len(unread)} base cells that nothing reads removed: {', '.join(unread[:10])}"
              + (" ..." if len(unread) > 10 else ""))

    # Copy without the free spares
    pieces = []
    previous = 0
    for first, last in sorted(dropped):
        pieces.append(text[previous:first])
        previous = last
    pieces.append(text[previous:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"drop_spares: {spares} spare cells ({len(tie_nets) - kept_ties} of them tie cells) and their tie nets "
          f"removed, every output open and every input on its cluster's tie net")
    if used:
        print(f"drop_spares: {len(used)} spares in use kept as logic, with {kept_ties} tie cells of the free spares "
              f"whose nets they still read")


if __name__ == "__main__":
    main()
