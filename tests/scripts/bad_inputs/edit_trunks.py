#!/usr/bin/python3
"""Edits the clock trunk nets of a routed DEF: takes the rule off one, drops tapers or drops nets with no load."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--drop-rule", metavar="NET", help="net that loses its NONDEFAULTRULE, so it is routed narrow")
    parser.add_argument("--strip-taper", action="store_true", help="route every TAPER segment at the net's rule")
    parser.add_argument("--drop-unloaded", action="store_true", help="remove rule nets that hold only their driver")
    args = parser.parse_args()

    with open(args.def_in) as stream:
        text = stream.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    nets = re.findall(r"    - .*?;\n(?=    - |$)", text[start.end():end + 1], re.S)
    if "".join(nets) != text[start.end():end + 1]:
        sys.exit(f"{args.def_in}: NETS section not understood")

    kept = []
    changed = 0
    for net in nets:
        name = net.split()[1]
        if args.drop_unloaded and "NONDEFAULTRULE" in net and len(re.findall(r"\( \S+ \S+ \)", net.split("+")[0])) == 1:
            changed += 1
            continue
        if name == args.drop_rule:
            if "+ NONDEFAULTRULE " not in net:
                sys.exit(f"{name} has no rule")
            net = re.sub(r" \+ NONDEFAULTRULE \S+", "", net)
            changed += 1
        if args.strip_taper and " TAPER " in net:
            net = net.replace(" TAPER ", " ")
            changed += 1
        kept.append(net)
    print(f"{changed} nets changed, {len(nets) - len(kept)} of them removed")
    with open(args.def_out, "w") as stream:
        stream.write(text[:start.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[end + 1:])


if __name__ == "__main__":
    main()
