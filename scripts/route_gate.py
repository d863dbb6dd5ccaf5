#!/usr/bin/python3
"""Router DRC violations and negative slack of the routed design, against the open sign-off items."""

import argparse
import fnmatch
import re
import sys


class CannotRun(Exception):
    pass


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            keys.append(line.split()[0])
    return keys


def listed(keys, design, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2:
            continue
        if fnmatch.fnmatchcase(design, parts[0]) and parts[1] == check:
            return key
    return None


def drc_count(path):
    # Each violation of the router's report opens with a line that names its type.
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"no router DRC report: {error}")
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE))


def slacks(path):
    # Lines of the form: CORNER setup WNS hold WNS
    result = {}
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise CannotRun(f"no slack summary: {error}")
    for fields in lines:
        if len(fields) != 5 or fields[1] != "setup" or fields[3] != "hold":
            raise CannotRun(f"unparsed slack line: {' '.join(fields)}")
        try:
            result[fields[0]] = (float(fields[2]), float(fields[4]))
        except ValueError:
            raise CannotRun(f"unparsed slack line: {' '.join(fields)}")
    if not result:
        raise CannotRun(f"no corner in {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="router DRC report of the routed design")
    parser.add_argument("--slack", required=True, help="worst setup and hold slack per corner")
    parser.add_argument("--pending", required=True, help="open sign-off items")
    parser.add_argument("--design", default="woolly_srs")
    args = parser.parse_args()

    try:
        keys = pending_keys(args.pending)
        violations = drc_count(args.drc)
        corners = slacks(args.slack)
    except CannotRun as error:
        print(f"ROUTE GATE FAIL: {error}")
        return 1

    failed = 0
    key = listed(keys, args.design, "routing")
    state = "clean" if violations == 0 else (f"listed as {key}" if key else "NOT LISTED")
    print(f"router DRC violations {violations}: {state}")
    if violations and not key:
        failed += 1
    key = listed(keys, args.design, "slack")
    for corner, (setup, hold) in sorted(corners.items()):
        negative = setup < 0 or hold < 0
        state = "met" if not negative else (f"listed as {key}" if key else "NOT LISTED")
        print(f"{corner}: setup {setup:.3f} ns, hold {hold:.3f} ns: {state}")
        if negative and not key:
            failed += 1
    print("ROUTE GATE " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
