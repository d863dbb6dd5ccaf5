#!/usr/bin/env python3
"""Where the power goes, from a sign-off power run.

Reads a sign-off output folder (report.json, power/instances.tsv and activity/activity.tcl) and writes:
  - the power by group as the sign-off run reports it,
  - the power by unit: each instance by the first level of its hierarchical name; cells that synthesis left
    without a hierarchical name are summed as one row, the free spare cells as another and the spares in use
    as a third,
  - for each register group (a register of the RTL, bits and array rows taken together): its bits, the
    fraction of the run's cycles in which its clock pin sees an edge, the fraction in which its output holds
    its value, its power, and the saving that gating its clock off in the cycles in which it is clocked and
    holds would give.

The saving is an estimate from the activity alone. A register's clock cost for a clocked cycle is taken
from the registers that are clocked in nearly every cycle (95% or more) and never change their output in
the run (they draw clock power alone), as the mean
power per clock edge of each cell type. A group's saving is then its bits times that cost times the
fraction of cycles in which it is clocked and holds. It is an upper bound for gating on load enables:
a register that loads the value it holds also counts as holding, and the gates' own power and their
subtrees are not counted.
"""
import argparse
import collections
import json
import re
import sys

from spares_used import read_used

ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
FLOP = re.compile(r'^sg13g2_s?dfrbpq?_\d$')
SPARE = re.compile(r'^spare_c\d\d_([a-z0-9]+)_\d+$')
# Spares on a tree in the base, whose input toggles while they are free
TREE_KINDS = {"clock", "axclock", "reset", "axreset"}


def fail(message):
    print(f"power_profile: {message}", file=sys.stderr)
    sys.exit(1)


def register_group(instance):
    name = re.sub(r'\$_DFF.*$', '', instance)
    name = re.sub(r'\[\d+\]$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def unit_of(instance, used):
    if instance in used:
        return "(spare cells in use)"
    if SPARE.match(instance):
        return "(spare cells)"
    if '.' not in instance:
        return None
    return re.sub(r'\[\d+\]', '[*]', instance.split('.')[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off output folder of a power run")
    parser.add_argument("--clock-hz", type=float, required=True, help="frequency of the clock of the registers")
    parser.add_argument("--top", type=int, default=40, help="register groups listed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="list of the spares in use (instance,cluster,kind,domain,stands_for)")
    args = parser.parse_args()
    try:
        used = read_used(args.used)
    except (OSError, ValueError) as error:
        fail(f"cannot read the spares in use: {error}")

    try:
        report = json.load(open(f"{args.run}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"no readable report.json: {error}")
    figures = report.get("figures", {})
    groups = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
              "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]
    for key in groups:
        if key not in figures:
            fail(f"report.json has no figure {key}")

    # Activity of register pins: toggles per second and duty. The file's closing loop, which applies the
    # values, is the only other text in it.
    activity = {}
    lines = 0
    try:
        with open(f"{args.run}/activity/activity.tcl") as handle:
            for line in handle:
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.match(line)
                if not match:
                    fail(f"unparsed activity line: {line.strip()[:120]}")
                lines += 1
                name = match.group(1).replace('\\', '')
                if name.endswith('.Q') or name.endswith('.CLK'):
                    activity[name] = float(match.group(2))
    except OSError as error:
        fail(f"no activity: {error}")
    if lines == 0:
        fail("the activity file is empty")

    units = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: {"bits": 0, "power": 0.0, "clocked": 0.0, "toggles": 0.0,
                                                 "cells": collections.Counter()})
    per_cell_idle = collections.defaultdict(lambda: [0.0, 0.0])
    flops = []
    spare_flops = 0
    spares_in_use = []
    free_spares = [0, 0.0]
    busy = []
    total = 0.0
    try:
        handle = open(f"{args.run}/power/instances.tsv")
    except OSError as error:
        fail(f"no instance power: {error}")
    with handle:
        header = handle.readline().rstrip('\n').split('\t')
        columns = {"total_w", "internal_w", "switching_w", "leakage_w"}
        if header[:2] != ["instance", "cell"] or not columns <= set(header):
            fail(f"unexpected instances.tsv header: {header}")
        col = header.index("total_w")
        internal_col, switching_col = header.index("internal_w"), header.index("switching_w")
        leakage_col = header.index("leakage_w")
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f"unparsed instance line: {line.strip()[:120]}")
            instance, cell, power = fields[0], fields[1], float(fields[col]) * 1e3
            total += power
            unit = unit_of(instance, used)
            units[unit][0] += 1
            units[unit][1] += power
            spare = SPARE.match(instance)
            if instance in used:
                spares_in_use.append((instance, power))
            elif spare:
                # A free spare draws leakage alone. Switching power means that its output drives a load, and
                # internal power or a clock edge that one of its inputs toggles, which only a tree's buffers may.
                free_spares[0] += 1
                free_spares[1] += float(fields[leakage_col])
                toggled = (float(fields[internal_col]) > 0 and spare.group(1) not in TREE_KINDS
                           or activity.get(instance + ".CLK", 0.0) > 0)
                if float(fields[switching_col]) > 0 or toggled:
                    busy.append(instance)
            # Free spare flops hold no state of the design and their clock is tied off, so no register group
            # has them. A spare flop in use joins the group of the register that it stands for.
            if FLOP.match(cell) and spare and instance not in used:
                spare_flops += 1
            elif FLOP.match(cell):
                clock = activity.get(instance + ".CLK")
                toggles = activity.get(instance + ".Q")
                if clock is None or toggles is None:
                    fail(f"no activity for the register {instance}")
                clocked = clock / (2 * args.clock_hz)
                changed = toggles / args.clock_hz
                flops.append((instance, cell, power, clocked, changed))
                stands_for = used[instance].stands_for if instance in used else ""
                register = stands_for if re.fullmatch(r"[\w.$\[\]]+", stands_for) else instance
                group = registers[register_group(register)]
                group["bits"] += 1
                group["power"] += power
                group["clocked"] += clocked
                group["toggles"] += changed
                group["cells"][cell] += 1
                if changed == 0 and clocked >= 0.95:
                    per_cell_idle[cell][0] += power / clocked
                    per_cell_idle[cell][1] += 1

    if not flops:
        fail("no registers found")
    missing = sorted(set(used) - {name for name, _ in spares_in_use})
    if missing:
        fail(f"{len(missing)} listed spares have no power in the run, first {missing[0]}")
    if busy:
        fail(f"{len(busy)} spares that the list does not name are in use, first {busy[0]}")
    # Clock cost of one register for a cycle in which its clock pin sees an edge, by cell type
    edge_cost = {cell: sums[0] / sums[1] for cell, sums in per_cell_idle.items() if sums[1] >= 10}
    if not edge_cost:
        fail("no register holds its value through the run, so no clock cost can be measured")
    fallback = max(edge_cost.values())

    rows = []
    for name, group in registers.items():
        bits = group["bits"]
        clocked = group["clocked"] / bits
        held = 1.0 - group["toggles"] / bits
        idle = max(0.0, clocked - group["toggles"] / bits)
        saving = sum(edge_cost.get(cell, fallback) * count for cell, count in group["cells"].items()) * idle
        rows.append((saving, name, bits, clocked, held, idle, group["power"]))
    rows.sort(reverse=True)
    total_saving = sum(row[0] for row in rows)

    with open(args.out, "w") as out:
        out.write(f"# Power profile of {args.run}\n")
        out.write(f"# workload window {figures['workload_ns']:.1f} ns; register clock {args.clock_hz / 1e6:.1f} MHz\n\n")
        out.write("power by group (mW)\n")
        for key in groups[:-1]:
            out.write(f"  {key:<24} {figures[key]:9.2f}\n")
        out.write(f"  {'sum of instances':<24} {total:9.2f}\n\n")
        out.write("power by unit (mW; cells without a hierarchical name in one row)\n")
        for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
            label = unit if unit is not None else "(logic without a unit name)"
            out.write(f"  {label:<44} {count:7d} cells {power:9.2f}\n")
        if used:
            out.write(f"\nspare cells: {free_spares[0]} free, leakage {free_spares[1] * 1e9:.2f} nW; "
                      f"{len(spares_in_use)} in use, {sum(power for _, power in spares_in_use) * 1e3:.2f} uW\n")
        out.write("\nclock cost of a register per clocked cycle (uW at this clock), from registers clocked in 95% of the"
                  " cycles or more that never change\n")
        for cell, cost in sorted(edge_cost.items()):
            out.write(f"  {cell:<20} {cost * 1e3:7.3f} uW from {per_cell_idle[cell][1]:.0f} registers\n")
        in_groups = f", spare flops in use {sum(1 for f in flops if f[0] in used)} in their groups" if used else ""
        out.write(f"\nregister groups: {len(rows)}, bits {len(flops)}, spare flops left out {spare_flops}{in_groups};"
                  f" estimated saving"
                  f" of gating every clocked cycle in which a register holds: {total_saving:.2f} mW\n")
        out.write(f"{'saving mW':>9} {'bits':>5} {'clocked':>7} {'holds':>6} {'clocked+holds':>13} {'power mW':>8}  group\n")
        for saving, name, bits, clocked, held, idle, power in rows[:args.top]:
            out.write(f"{saving:9.3f} {bits:5d} {clocked:7.3f} {held:6.3f} {idle:13.3f} {power:8.3f}  {name}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
