#!/usr/bin/python3
"""Turn an output port of a flat netlist's top module into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_output.py NETLIST TOP PORT OUT")
    netlist, top, port, out = sys.argv[1:]
    text = open(netlist).read()

    # Module header
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: module {top} not found in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_output: {top} has no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declaration
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {port}")

    open(out, "w").write(text)


if __name__ == "__main__":
    main()
