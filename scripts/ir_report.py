#!/usr/bin/python3
"""Static IR drop of each supply rail at peak power, from a sign-off run's voltage files."""

import argparse
import csv
import glob
import json
import math
import os
import re
import sys


class CannotRun(Exception):
    pass


def run_corner(run):
    """Corner of the run's power analysis, from the power check's result."""
    with open(os.path.join(run, "report.json")) as stream:
        report = json.load(stream)
    power = report.get("checks", {}).get("power", {})
    for item in power.get("items", []):
        found = re.search(r"\bcorner (\S+)", item.get("text", ""))
        if found:
            return found.group(1).rstrip(",;")
    raise CannotRun(f"{run}/report.json names no corner in its power check (status {power.get('status')})")


def net_supply(run, net):
    """Voltage that the solver was given for this net, from its log."""
    path = os.path.join(run, "ir", f"{net}.log")
    with open(path) as stream:
        found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V", stream.read(), re.M)
    if not found:
        raise CannotRun(f"{path} states no supply voltage")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder holding ir/NET.voltage.csv")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the run's power")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop in percent of the supply")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CannotRun, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"IR REPORT FAIL: cannot run: {error}")
        sys.exit(2)
    sys.exit(1 if failures else 0)


def check(args):
    voltage_files = sorted(glob.glob(os.path.join(args.run, "ir", "*.voltage.csv")))
    if not voltage_files:
        raise CannotRun(f"no ir/*.voltage.csv in {args.run}")
    corner = run_corner(args.run)
    nets = {os.path.basename(path)[:-len(".voltage.csv")]: path for path in voltage_files}
    supplies = {net: net_supply(args.run, net) for net in nets}
    supply = max(supplies.values())
    if supply <= 0:
        raise CannotRun("no net has a positive supply voltage")

    lines = [
        f"run: {args.run}",
        f"corner {corner}, supply {supply:g} V, drop scaled by {args.scale:g}, limit {args.limit:g}% of the supply",
        "",
        f"{'net':<8} {'rail V':>7} {'pins':>8} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  at",
    ]
    failures = []
    for net, path in nets.items():
        worst = None
        total = 0.0
        count = 0
        with open(path) as stream:
            reader = csv.DictReader(stream)
            missing = {"Instance", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
            if missing:
                raise CannotRun(f"{path}: no column {', '.join(sorted(missing))}")
            for row in reader:
                if None in row or None in row.values():
                    raise CannotRun(f"{path}: line {reader.line_num} not understood")
                drop = abs(float(row["Voltage"]) - supplies[net]) * args.scale
                if not math.isfinite(drop):
                    raise CannotRun(f"{path}: line {reader.line_num}: voltage {row['Voltage']} is not a number")
                total += drop
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"].replace("\\", ""), row["X location"], row["Y location"])
        if worst is None:
            raise CannotRun(f"{path} has no pins")
        share = 100.0 * worst[0] / supply
        lines.append(f"{net:<8} {supplies[net]:>7g} {count:>8} {1e3 * worst[0]:>9.2f} {share:>8.3f} "
                     f"{1e3 * total / count:>8.2f}  {worst[1]} ({worst[2]}, {worst[3]})")
        if share > args.limit:
            failures.append(net)

    lines.append("")
    if failures:
        lines.append(f"IR REPORT FAIL: {', '.join(failures)} over {args.limit:g}%")
    else:
        lines.append(f"IR REPORT PASS: every rail within {args.limit:g}%")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


if __name__ == "__main__":
    main()
