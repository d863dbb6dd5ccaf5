#!/usr/bin/python3
"""Moves one instance pin of a DEF from its net onto the net of another pin (a spare's clock pin onto a clock leaf, say)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("instance", help="component name as the DEF writes it")
    parser.add_argument("pin")
    parser.add_argument("--to-net-of", nargs=2, metavar=("INSTANCE", "PIN"), required=True,
                        help="a pin whose net takes the moved pin")
    args = parser.parse_args()

    with open(args.def_in) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)

    def term(instance, pin):
        return re.compile(r" \( %s %s \)" % (re.escape(instance), re.escape(pin)))

    moved = list(term(args.instance, args.pin).finditer(text, start, end))
    target = list(term(*args.to_net_of).finditer(text, start, end))
    if len(moved) != 1 or len(target) != 1:
        sys.exit(f"{args.instance} {args.pin} or {' '.join(args.to_net_of)} is not on exactly one net")
    header = text.rindex("\n    - ", start, target[0].start())
    name_end = text.index(" ", header + 7)
    net = text[header + 7:name_end]
    print(f"{args.instance} {args.pin} -> net {net}")

    # The insertion comes first, since it lies either side of the removal
    insert, remove = name_end, (moved[0].start(), moved[0].end())
    pin_text = f" ( {args.instance} {args.pin} )"
    if insert < remove[0]:
        text = text[:insert] + pin_text + text[insert:remove[0]] + text[remove[1]:]
    else:
        text = text[:remove[0]] + text[remove[1]:insert] + pin_text + text[insert:]
    with open(args.def_out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
