#!/usr/bin/python3
"""Ties one pin of one instance of a Verilog netlist to a constant, which breaks a scan chain or a reset."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("instance", help="instance name without the escape, as in u_core_reset.u_stage_1")
    parser.add_argument("pin", help="cell pin, as in SCD or RESET_B")
    parser.add_argument("value", choices=["0", "1"])
    args = parser.parse_args()

    with open(args.netlist_in) as stream:
        text = stream.read()

    # An escaped name ends at the first blank, a plain one at the first character that no identifier holds.
    name = re.escape(args.instance)
    head = re.compile(r"^\s*\w+\s+(?:\\%s\s|%s\b)\s*\(" % (name, name), re.M)
    match = head.search(text)
    if not match:
        sys.exit(f"no instance {args.instance} in {args.netlist_in}")
    end = text.index(";", match.end())
    body = text[match.end():end]
    connection = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(args.pin))
    pin = connection.search(body)
    if not pin:
        sys.exit(f"{args.instance} has no connection on pin {args.pin}")
    print(f"{args.instance}.{args.pin}: {pin.group(1).strip()} -> 1'b{args.value}")
    body = body[:pin.start()] + f".{args.pin}(1'b{args.value})" + body[pin.end():]
    with open(args.netlist_out, "w") as stream:
        stream.write(text[:match.end()] + body + text[end:])


if __name__ == "__main__":
    main()
