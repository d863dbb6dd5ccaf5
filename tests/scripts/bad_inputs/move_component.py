#!/usr/bin/python3
"""Moves one placed instance of a DEF elsewhere, which stretches the nets on its pins (a clock branch, say)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("instance", help="component name as the DEF writes it")
    parser.add_argument("x", type=float, help="new lower left corner in um")
    parser.add_argument("y", type=float)
    args = parser.parse_args()

    with open(args.def_in) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"(^\s*-\s+%s\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))"
                         % re.escape(args.instance), re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{args.instance} is not a placed component of {args.def_in}")
    x, y = round(args.x * units), round(args.y * units)
    old = (int(match.group(2)) / units, int(match.group(3)) / units)
    print(f"{args.instance}: {old} -> ({x / units}, {y / units}) um")
    text = text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]
    with open(args.def_out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
