#!/usr/bin/python3
"""Turns one functional gate of a Verilog netlist into another cell with the same pins (a NAND2 into a NOR2)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--to", default="sg13g2_nor2_1")
    parser.add_argument("--instance", help="the gate, by name; the first one outside the spares by default")
    args = parser.parse_args()

    with open(args.netlist_in) as stream:
        text = stream.read()
    pattern = re.compile(r"^(\s*)%s(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()" % re.escape(args.cell), re.M)
    for match in pattern.finditer(text):
        name = match.group(3).strip()
        if (args.instance and name.lstrip("\\") == args.instance) or (not args.instance and not name.startswith("spare_")):
            break
    else:
        sys.exit(f"no {args.cell} to swap in {args.netlist_in}")
    print(f"{name}: {args.cell} -> {args.to}")
    text = text[:match.start()] + match.group(1) + args.to + text[match.end(1) + len(args.cell):]
    with open(args.netlist_out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
