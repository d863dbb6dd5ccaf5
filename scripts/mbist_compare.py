#!/usr/bin/env python3
"""mbist slack at the macros' BIST inputs, the ECO round's timing against a sign-off run's."""

import argparse
import hashlib
import json
import math
import os
import re
import sys

SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is no finite number")
    return value


def read_eco(path, corners):
    slacks, status, macros = {}, {}, []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"ECO timing {path}: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unreadable(f"{where}: lines after the end")
            kind = fields[0]
            if kind == "macro" and len(fields) == 3:
                macros.append(fields[1])
            elif kind == "pin" and len(fields) == 4:
                corner, pin, state = fields[1:]
                if state not in ("timed", "constant_0", "constant_1", "clock", "no_check", "untimed"):
                    raise Unreadable(f"{where}: unknown status '{state}'")
                status[(corner, pin)] = state
            elif kind == "slack" and len(fields) == 8:
                corner, side, role, slack, arrival, pin = fields[1:7]
                if side not in SIDES:
                    raise Unreadable(f"{where}: unknown side '{side}'")
                number(arrival, where)
                key = (corner, side, pin)
                if key in slacks:
                    raise Unreadable(f"{where}: a second {side} slack at {pin}")
                slacks[key] = number(slack, where)
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise Unreadable(f"{where}: unreadable line '{line.rstrip()}'")
    if not ended:
        raise Unreadable(f"{path}: no end line, the file is cut short")
    for corner in corners:
        if not any(key[0] == corner for key in status):
            raise Unreadable(f"{path}: no pins at the corner {corner}")
    return slacks, status, macros


def read_signoff_corner(path, corner):
    """Sign-off's facts of one corner: slack at the macros' BIST pins, and the worst setup and hold."""
    slacks, worst, macro_pins = {}, {}, set()
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"sign-off timing {path}: {error}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] == "end":
                ended = True
            elif fields[0] == "macro_pin" and len(fields) >= 2:
                macro_pins.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) < 7 or fields[1] not in SIDES:
                    raise Unreadable(f"{where}: unreadable slack line '{line.rstrip()}'")
                side, role, port, slack, pin = fields[1:6]
                value = number(slack, where)
                if port == "0" and role == SIDES[side]:
                    worst[role] = min(worst.get(role, value), value)
                if "/" in pin and "BIST" in pin.rsplit("/", 1)[1]:
                    slacks[(corner, side, pin)] = value
    if not ended:
        raise Unreadable(f"{path}: no end line, the file is cut short")
    bist = {key: value for key, value in slacks.items() if key[2] in macro_pins}
    if not bist:
        raise Unreadable(f"{path}: no slack at a macro's BIST pin")
    return bist, worst


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"sign-off report {path}: {error}")
    figures = {}
    for item in items:
        match = re.match(r"^(setup|hold)/mbist/(\S+)$", item.get("name", ""))
        if match:
            figures[(match.group(1), match.group(2))] = number(item.get("text", "").split()[0], path)
    return report, figures


# The run's own mbist slack items must match its facts files, so these are the run's. A pin that one side
# times and the other does not fails, as does a timed-side pin with a library check left untimed.
def compare(args):
    corners = dict(item.split("=", 1) for item in args.corners)
    problems = []
    eco, status, macros = read_eco(args.eco, corners)
    report, figures = read_report(args.signoff)
    signoff = {}
    for corner, folder in corners.items():
        path = os.path.join(args.signoff, "timing", "mbist", folder, "sta.tsv")
        slacks, worst = read_signoff_corner(path, corner)
        for role in ("setup", "hold"):
            if (role, folder) not in figures:
                raise Unreadable(f"report.json has no {role}/mbist/{folder} item")
            if role not in worst or abs(worst[role] - figures[(role, folder)]) > 1e-4:
                raise Unreadable(f"{path}: worst {role} {worst.get(role)} is not the run's {role}/mbist/{folder} "
                                 f"{figures[(role, folder)]}: the file is of another run")
        signoff.update(slacks)

    if args.def_file:
        inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
        with open(args.def_file, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest not in inputs.values():
            problems.append(f"the ECO side's layout (DEF sha256 {digest[:12]}) is not the one sign-off timed "
                            f"({', '.join(f'{n} {d[:12]}' for n, d in inputs.items()) or 'no DEF input'})")

    if len(macros) != args.macros:
        problems.append(f"{len(macros)} macros on the ECO side, {args.macros} expected")
    for corner in corners:
        macro_seen = {pin.rsplit("/", 1)[0] for (c, pin) in status if c == corner}
        if len(macro_seen) != args.macros:
            problems.append(f"BIST pins of {len(macro_seen)} macros at {corner}, {args.macros} expected")

    # Every figure of either side must have its counterpart
    for key in sorted(set(signoff) - set(eco)):
        state = status.get((key[0], key[2]), "missing")
        problems.append(f"{key[0]} {SIDES[key[1]]} {key[2]}: sign-off {signoff[key]:.4f} ns, ECO side {state}")
    for key in sorted(set(eco) - set(signoff)):
        problems.append(f"{key[0]} {SIDES[key[1]]} {key[2]}: ECO side {eco[key]:.4f} ns, no sign-off figure")
    for (corner, pin), state in sorted(status.items()):
        if state == "untimed":
            problems.append(f"{corner} {pin}: untimed on the ECO side, neither constant nor a clock, and checked")

    lines = []
    worst_overall = 0.0
    for corner in corners:
        for side in SIDES:
            keys = [key for key in eco if key[0] == corner and key[1] == side and key in signoff]
            if not keys:
                problems.append(f"no {SIDES[side]} figures at {corner}")
                continue
            diffs = sorted(((signoff[k] - eco[k], k[2]) for k in keys), key=lambda item: -abs(item[0]))
            largest, pin = diffs[0]
            worst_overall = max(worst_overall, abs(largest))
            lines.append(f"{corner} {SIDES[side]}: {len(keys)} pins, largest difference {largest:+.4f} ns "
                         f"(sign-off {signoff[(corner, side, pin)]:.4f}, ECO {eco[(corner, side, pin)]:.4f}) at {pin}")
            for value, other in diffs[1:args.top]:
                lines.append(f"    {value:+.4f} ns at {other}")
        keys = [key for key in eco if key[0] == corner and key in signoff]
        if keys:
            largest = max(abs(signoff[k] - eco[k]) for k in keys)
            lines.append(f"{corner}: largest difference {largest:.4f} ns over setup and hold")
    if args.limit is not None and worst_overall > args.limit:
        problems.append(f"largest difference {worst_overall:.4f} ns, over the limit {args.limit} ns")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--eco", required=True, help="file of scripts/mbist_compare.tcl")
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder (report.json, timing/)")
    parser.add_argument("--corners", nargs="+", default=["slow=slow_1p08V_125C", "fast=fast_1p32V_m40C"],
                        help="ECO corner=sign-off corner")
    parser.add_argument("--macros", type=int, default=24)
    parser.add_argument("--limit", type=float, help="largest difference allowed, in ns")
    parser.add_argument("--def", dest="def_file", help="the ECO side's layout as DEF, checked against report.json")
    parser.add_argument("--top", type=int, default=5, help="pins listed per corner and side")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    try:
        lines, problems = compare(args)
    except Unreadable as error:
        lines, problems = [], [f"unreadable: {error}"]
    lines += [f"FAIL {problem}" for problem in problems[:50]]
    if len(problems) > 50:
        lines.append(f"FAIL ... and {len(problems) - 50} more")
    lines.append("MBIST COMPARE FAIL" if problems else "MBIST COMPARE PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
