"""The list of spares that a metal-only change wired into the logic."""

import csv
import re
from collections import namedtuple

HEADER = ["instance", "cluster", "kind", "domain", "stands_for"]
NAME = re.compile(r"spare_(c\d\d)_([a-z0-9]+)_(\d+)")
# Kinds that belong to one clock, and the domain that each allows
DOMAINS = {"flop": {"clk", "axil_aclk"}, "clock": {"clk"}, "axclock": {"axil_aclk"}, "reset": {"clk"},
           "axreset": {"axil_aclk"}}
CLOCK_KIND = {"clk": "clock", "axil_aclk": "axclock"}
RESET_KIND = {"clk": "reset", "axil_aclk": "axreset"}

Spare = namedtuple("Spare", "cluster kind domain stands_for")


def read_used(path):
    """Spares in use by instance name. No path means that no spare is in use."""
    if not path:
        return {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path}: the first line must be {','.join(HEADER)}")
    used = {}
    faults = []
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(HEADER):
            faults.append(f"line {number}: {len(row)} fields")
            continue
        instance, cluster, kind, domain, stands_for = (field.strip() for field in row)
        match = NAME.fullmatch(instance)
        if not match or match.group(1) != cluster or match.group(2) != kind:
            faults.append(f"line {number}: {instance} is not spare_{cluster}_{kind}_<index>")
        elif instance in used:
            faults.append(f"line {number}: {instance} listed twice")
        elif domain not in DOMAINS.get(kind, {""}):
            faults.append(f"line {number}: {instance} with domain '{domain}'")
        elif kind == "flop" and not stands_for:
            faults.append(f"line {number}: {instance} stands for no register")
        else:
            used[instance] = Spare(cluster, kind, domain, stands_for)
    if faults:
        raise ValueError(f"{path}: " + "; ".join(faults[:5]))
    return used
