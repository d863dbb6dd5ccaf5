#!/usr/bin/python3
"""Holds an eqcheck report to EQUIVALENT with exit 0 and no register left unpaired in either design."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: all_paired.py REPORT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        verdict, code = report["verdict"], report["exit_code"]
        paired, unpaired = report["registers"]["paired"], report["registers"]["unpaired"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"all_paired: FAIL, no verdict or register count in {sys.argv[1]}: {error}")
    ok = verdict == "EQUIVALENT" and code == 0 and list(unpaired) == [0, 0]
    print(f"all_paired: {'PASS' if ok else 'FAIL'}, {verdict} (exit {code}), {paired} registers paired, "
          f"{unpaired[0]} unpaired in the synthesized netlist and {unpaired[1]} in the layout netlist")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
