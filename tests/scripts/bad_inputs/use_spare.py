#!/usr/bin/python3
"""Hangs a functional gate's input on a spare's output in a Verilog netlist, as a metal ECO would."""

import argparse
import re
import sys


def instance_span(text, cell, name=None):
    """Start and end of the first instance of cell (by name if given, else the first that is no spare)."""
    pattern = re.compile(r"^\s*%s\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(" % re.escape(cell), re.M)
    for match in pattern.finditer(text):
        instance = match.group(1).strip()
        if (name and instance.lstrip("\\") == name) or (not name and not instance.startswith("spare_")):
            return match.start(), text.index(";", match.end()) + 1, instance
    sys.exit(f"no instance of {cell}" + (f" named {name}" if name else " outside the spares"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--top", default="woolly_srs")
    parser.add_argument("--spare", default="spare_c00_nand2_0", help="spare instance whose output is used")
    parser.add_argument("--spare-cell", default="sg13g2_nand2_1")
    parser.add_argument("--output", default="Y", help="the spare's output pin")
    parser.add_argument("--gate-cell", default="sg13g2_nand2_1", help="cell of the functional gate, the first one taken")
    parser.add_argument("--pin", default="A", help="the gate's input that moves to the spare")
    parser.add_argument("--net", default="eco_spare_out")
    args = parser.parse_args()

    with open(args.netlist_in) as stream:
        text = stream.read()

    # Gate input onto the new net
    start, end, gate = instance_span(text, args.gate_cell)
    body = text[start:end]
    connection = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(args.pin))
    pin = connection.search(body)
    if not pin:
        sys.exit(f"{gate} has no connection on pin {args.pin}")
    text = text[:start] + body[:pin.start()] + f".{args.pin}({args.net})" + body[pin.end():] + text[end:]
    print(f"{gate}.{args.pin}: {pin.group(1).strip()} -> {args.net}")

    # Spare output onto it
    start, end, spare = instance_span(text, args.spare_cell, args.spare)
    body = text[start:end]
    if re.search(r"\.%s\s*\(\s*[^)\s]" % re.escape(args.output), body):
        sys.exit(f"{spare}.{args.output} is already connected")
    body = re.sub(r"\)\s*;$", f",\n    .{args.output}({args.net}));", body)
    text = text[:start] + body + text[end:]
    print(f"{spare}.{args.output} -> {args.net}")

    # Declaration after the module header
    header = re.search(r"\bmodule\s+%s\b[^;]*;" % re.escape(args.top), text)
    if not header:
        sys.exit(f"no module {args.top}")
    text = text[:header.end()] + f"\n wire {args.net};" + text[header.end():]
    with open(args.netlist_out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
