#!/usr/bin/python3
"""Functional patch of a routed netlist from a resynthesized one.

Nets of both netlists are simulated on the same random values at their common leaves (ports, register and
macro outputs, clock gate outputs). A net of the new netlist whose values equal those of a layout net is taken
to be that net. A sink (register or macro input, clock gate enable, output port) whose net changed gets the
cone of the new netlist down to the nets that the layout has, and the registers that the layout lacks are
added as scan flops, clocked from a leaf of the clock branch that their neighbours use and stitched into the
nearest chain. The plan is written as Tcl for the layout stage, and as a summary.

The matches are only a plan. The sign-off equivalence checks prove the patched layout against the new netlist.
"""

import argparse
import fnmatch
import hashlib
import json
import math
import random
import re
import sys
from collections import defaultdict

WORDS = 96
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
# A block of 64 patterns shares one probability of a leaf being 1, so that wide gates see both values.
BIASES = [0.5, 0.5, 0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.75, 0.25, 0.99, 0.01]
# A net whose values hold fewer ones or zeros than this is not matched, since its values say too little.
MIN_COUNT = 24


# Liberty

def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            found = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if found and depth == 1:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[found.group(1)] = cell
                cell_depth = depth
            found = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if found and cell is not None and depth == cell_depth + 1:
                pin = {"name": found.group(1), "direction": None, "function": None}
                pin_depth = depth
            if cell is not None and depth == cell_depth + 1 and re.match(r'(ff|latch|statetable|clock_gating_integrated_cell)\b', text):
                cell["sequential"] = True
            if pin is not None:
                found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if found:
                    pin["direction"] = found.group(1)
                found = re.match(r'function\s*:\s*"([^"]*)"', text)
                if found:
                    pin["function"] = found.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        cell["eval"] = {}
        for name, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                cell["eval"][name] = compile_function(function)
    return cells


def compile_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    pins = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", text)) - {"MASK"})
    code = compile(f"({text}) & MASK", function, "eval")
    return pins, code


# Verilog

TOKEN = re.compile(r"\\(\S+)|(\d+'[bh][0-9a-fA-F]+)|([A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?|(\d+)|(\S)")


def tokens(text):
    for found in TOKEN.finditer(text):
        escaped, constant, name, index, number, other = found.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif name is not None:
            yield ("name", name + (re.sub(r"\s", "", index) if index else ""))
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.ports = {}
        self.alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in tokens(text):
            if token == ("punct", ";"):
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def bits(self, name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def statement(self, items):
        if not items:
            return
        head = items[0][1]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = items[1:]
            if rest and rest[0] == ("punct", "["):
                high = int(rest[1][1])
                low = int(rest[3][1])
                width = (high, low)
                rest = rest[5:]
            for kind, value in rest:
                if kind == "name" and head != "wire":
                    for bit in self.bits(value, width):
                        self.ports[bit] = head
            return
        if head == "assign":
            names = [value for kind, value in items[1:] if kind in ("name", "const")]
            if len(names) == 2:
                self.alias[names[0]] = names[1]
                return
            raise SystemExit(f"assign not understood: {items}")
        if head == "endmodule":
            return
        # Instance: MASTER NAME ( .PIN ( NET ) , ... )
        master = head
        name = items[1][1]
        pins = {}
        position = 2
        while position < len(items):
            if items[position] == ("punct", "."):
                pin = items[position + 1][1]
                if items[position + 3] == ("punct", ")"):
                    net = None
                    position += 4
                else:
                    net = items[position + 3][1]
                    position += 5
                pins[pin] = net
            else:
                position += 1
        self.insts[name] = (master, pins)


# Simulation

def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for word in range(WORDS):
        bias = BIASES[word % len(BIASES)]
        bits = 0
        for bit in range(64):
            if generator.random() < bias:
                bits |= 1 << bit
        value |= bits << (64 * word)
    return value


class Design:
    """A netlist with its drivers, loads and net values."""

    def __init__(self, netlist, cells, fresh=()):
        self.netlist = netlist
        self.fresh = set(fresh)
        self.tainted = set()
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.supports = {}
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"no Liberty cell for {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("<port>", port))
            else:
                self.loads[self.resolve(port)].append(("<port>", port))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.alias and seen < 8:
            net = self.netlist.alias[net]
            seen += 1
        return net

    def is_leaf_driver(self, inst, pin):
        if inst == "<port>":
            return True
        master = self.netlist.insts[inst][0]
        cell = self.cells[master]
        return cell["sequential"] or pin not in cell["eval"]

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        # Depth first, with the nets on the current path held apart to find loops
        stack = [(net, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                on_path.discard(current)
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.values[current] = MASK if current.endswith("1") else 0
                self.supports[current] = 0
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                self.supports[current] = 0
                continue
            inst, pin = source
            if self.is_leaf_driver(inst, pin):
                key = pin if inst == "<port>" else f"{inst}/{pin}"
                self.values[current] = leaf_value(key)
                self.supports[current] = support_bits(key)
                if inst in self.fresh:
                    self.tainted.add(current)
                continue
            master, pins = self.netlist.insts[inst]
            names, code = self.cells[master]["eval"][pin]
            inputs = [self.resolve(pins[p]) for p in names if pins.get(p)]
            if not expanded:
                on_path.add(current)
                stack.append((current, True))
                for item in inputs:
                    if item not in self.values:
                        if item in on_path:
                            raise SystemExit(f"combinational loop at {item}")
                        stack.append((item, False))
                continue
            env = {"MASK": MASK}
            support = 0
            for p in names:
                if not pins.get(p):
                    env[p] = 0
                    continue
                item = self.resolve(pins[p])
                env[p] = self.values[item]
                support |= self.supports[item]
                if item in self.tainted:
                    self.tainted.add(current)
            self.values[current] = eval(code, env)
            self.supports[current] = support
            on_path.discard(current)
        return self.values[net]

    def signature(self, net):
        """Values and leaves of a net: two nets are taken to be one only if both agree."""
        net = self.resolve(net)
        self.value(net)
        return (self.values[net], self.supports[net])


def support_bits(name):
    """Two bits of a 1024-bit mask for each leaf, so that a cone's leaves can be compared."""
    digest = hashlib.sha256(("support " + name).encode()).digest()
    first = int.from_bytes(digest[:2], "little") % 1024
    second = int.from_bytes(digest[2:4], "little") % 1024
    return (1 << first) | (1 << second)


def informative(value):
    ones = bin(value).count("1")
    return MIN_COUNT <= ones <= WIDTH - MIN_COUNT


# Layout places and chains

class Floor:
    """Rows, placed cells and hard blockages of a DEF, as free sites a row."""

    def __init__(self, path, sizes, halo):
        self.places = {}
        self.masters = {}
        self.rows = []
        units = 1000
        blockages = []
        section = None
        pending = ""
        with open(path) as source:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                found = re.match(r"ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", line)
                if found:
                    x, y, orient, count, step = found.groups()
                    self.rows.append([int(y) / units, int(x) / units, int(step) / units, int(count), orient])
                if line.startswith(("COMPONENTS", "BLOCKAGES")):
                    section = line.split()[0]
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section is None:
                    continue
                pending += line
                if ";" not in line:
                    continue
                if section == "COMPONENTS":
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
                    if found:
                        name = found.group(1).replace("\\", "")
                        self.places[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
                        self.masters[name] = found.group(2)
                elif "PLACEMENT" in pending and "SOFT" not in pending:
                    found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pending)
                    if found:
                        blockages.append([int(v) / units for v in found.groups()])
                pending = ""
        # Rows around the macros come in segments, so each level of rows holds a list of them.
        self.rows.sort()
        self.row_bottom = self.rows[0][0]
        self.row_height = min(b[0] - a[0] for a, b in zip(self.rows, self.rows[1:]) if b[0] > a[0])
        self.levels = defaultdict(list)
        for y, origin, step, count, orient in self.rows:
            level = int(round((y - self.row_bottom) / self.row_height))
            self.levels[level].append({"y": y, "origin": origin, "step": step, "count": count, "orient": orient,
                                       "free": bytearray(b"\x01") * count})
        for name, (x, y) in self.places.items():
            master = self.masters[name]
            if master.startswith("sg13g2_fill") or master not in sizes:
                continue
            width, height = sizes[master]
            margin = halo if master.startswith("RM_") else 0.0
            self.take(x - margin, y - margin, x + width + margin, y + height + margin)
        for box in blockages:
            self.take(*box)

    def take(self, x0, y0, x1, y1):
        first = int(math.floor((y0 - self.row_bottom) / self.row_height + 1e-6))
        last = int(math.ceil((y1 - self.row_bottom) / self.row_height - 1e-6)) - 1
        for level in range(first, last + 1):
            for segment in self.levels.get(level, []):
                start = max(0, int(math.floor((x0 - segment["origin"]) / segment["step"] + 1e-6)))
                end = min(segment["count"], int(math.ceil((x1 - segment["origin"]) / segment["step"] - 1e-6)))
                for site in range(start, end):
                    segment["free"][site] = 0

    def legal_spot(self, x, y, width, reach=400.0):
        """Nearest free run of sites for a one-row cell, which is then taken."""
        best = None
        centre = int(round((y - self.row_bottom) / self.row_height))
        for offset in range(0, int(reach / self.row_height)):
            if best and offset * self.row_height - self.row_height > best[0]:
                break
            for level in {centre - offset, centre + offset}:
                for segment in self.levels.get(level, []):
                    dy = abs(segment["y"] - y)
                    if best and dy >= best[0]:
                        continue
                    step = segment["step"]
                    sites = int(math.ceil(width / step - 1e-6))
                    start = int(round((x - segment["origin"]) / step))
                    start = min(max(start, 0), segment["count"] - sites)
                    free = segment["free"]
                    for shift in range(0, segment["count"]):
                        if best and dy + shift * step >= best[0]:
                            break
                        found = None
                        for site in (start - shift, start + shift):
                            if 0 <= site and site + sites <= segment["count"] and all(free[site:site + sites]):
                                found = site
                                break
                        if found is not None:
                            cost = dy + abs(segment["origin"] + found * step - x)
                            if best is None or cost < best[0]:
                                best = (cost, segment, found, sites)
                            break
        if best is None:
            raise SystemExit(f"no free site near {x:.1f} {y:.1f}")
        cost, segment, site, sites = best
        for item in range(site, site + sites):
            segment["free"][item] = 0
        return (segment["origin"] + site * segment["step"], segment["y"], segment["orient"])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_chains(path):
    chains = []
    with open(path) as report:
        for line in report:
            header = re.match(r"^chain (\d+) domain (\S+) length (\d+)", line)
            if header:
                chains.append({"domain": header.group(2), "members": []})
            elif line.startswith("  "):
                chains[-1]["members"].append(line.strip().replace("\\", ""))
    return chains


# Plan

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--chains", required=True, help="scan chain report of the routed database")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty of the cells and macros")
    parser.add_argument("--scan-cells", required=True, help="pairs of plain and scan flop masters")
    parser.add_argument("--scan-exclude", default="", help="patterns of registers kept out of the chains")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--halo", type=float, default=5.0, help="keep-out around macros, in um")
    parser.add_argument("--reach", type=float, default=60.0,
                        help="farthest copy of a net taken before a buffer is split off a nearer one, in um")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="plan for the layout stage")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains-out", required=True, help="scan chain report after the patch")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    layout_netlist = Netlist(args.layout)
    new_netlist = Netlist(args.new)
    fresh = [name for name in new_netlist.insts if name not in layout_netlist.insts]
    new = Design(new_netlist, cells, fresh)
    old = Design(layout_netlist, cells)
    sizes = read_lef_sizes(args.lef)
    floor = Floor(args.def_file, sizes, args.halo)
    places = floor.places
    scan_pairs = args.scan_cells.split()
    scan_twin = dict(zip(scan_pairs[0::2], scan_pairs[1::2]))
    scan_masters = set(scan_pairs[1::2])

    # Layout nets by value
    by_value = defaultdict(list)
    clock_nets = set()
    for name, (master, pins) in old.netlist.insts.items():
        cell = cells[master]
        if cell["sequential"]:
            for pin in ("CLK", "GCLK"):
                if pins.get(pin):
                    clock_nets.add(old.resolve(pins[pin]))
    for net in list(old.driver):
        if net in clock_nets:
            continue
        value, support = old.signature(net)
        if informative(value):
            by_value[(value, support)].append(net)

    def layout_copies(net):
        """Layout nets carrying the new net's values, or None."""
        source = new.driver.get(new.resolve(net))
        if net.startswith("1'b") or (source and source[0] != "<port>" and
                                     new.netlist.insts[source[0]][0].startswith("sg13g2_tie")):
            constant = "1" if (net.endswith("1") or (source and "tiehi" in new.netlist.insts[source[0]][0])) else "0"
            return [f"const{constant}"]
        value, support = new.signature(net)
        if not informative(value):
            # A port or register output stands for itself even when its values say little
            if source and (source[0] == "<port>" or cells[new.netlist.insts[source[0]][0]]["sequential"]):
                key = source[1] if source[0] == "<port>" else None
                if key:
                    return [key]
                inst, pin = source
                if inst in old.netlist.insts:
                    layout_net = old.netlist.insts[inst][1].get(pin)
                    return [old.resolve(layout_net)] if layout_net else None
            return None
        return by_value.get((value, support))

    # Registers and sinks
    new_regs = {}
    changed = []
    for name, (master, pins) in new.netlist.insts.items():
        cell = cells[master]
        if name not in old.netlist.insts:
            if not cell["sequential"]:
                continue
            new_regs[name] = (master, pins)
            continue
        # Names of gates are not shared, so only registers, clock gates and macros are compared by name.
        if not (cell["sequential"] or not cell["eval"]):
            continue
        old_master, old_pins = old.netlist.insts[name]
        for pin in cell["inputs"]:
            if pin in ("CLK",) or pins.get(pin) is None:
                continue
            net_new = new.resolve(pins[pin])
            net_old = old.resolve(old_pins.get(pin)) if old_pins.get(pin) else None
            # A sink changed where its values differ or its cone reads a new register. Leaves that differ
            # alone are taken as synthesis's redundancy, which the equivalence check settles.
            value_new = new.value(net_new)
            value_old = old.value(net_old) if net_old else 0
            if value_new != value_old or net_new in new.tainted:
                changed.append((name, pin, net_new))
    for port, direction in new.netlist.ports.items():
        if direction != "output" or port.startswith("scan_out"):
            continue
        if new.value(port) != old.value(port) or new.resolve(port) in new.tainted:
            changed.append(("<port>", port, new.resolve(port)))
    removed = [name for name, (master, pins) in old.netlist.insts.items()
               if cells[master]["sequential"] and name not in new.netlist.insts
               and not master.startswith(("sg13g2_dll", "sg13g2_slgcp", "sg13g2_lgcp"))]
    if removed:
        raise SystemExit(f"registers missing from the new netlist: {removed[:10]}")

    # Cones to copy
    gate_of = {}
    gates = []
    net_of = {}

    def patch_net(net):
        net = new.resolve(net)
        if net in net_of:
            return net_of[net]
        copies = layout_copies(net)
        if copies:
            net_of[net] = ("layout", copies)
            return net_of[net]
        inst, pin = new.driver[net]
        if inst in new_regs:
            net_of[net] = ("new", f"{inst}/{pin}")
            return net_of[net]
        if inst == "<port>" or cells[new.netlist.insts[inst][0]]["sequential"]:
            raise SystemExit(f"leaf {inst}/{pin} has no layout net")
        master, pins = new.netlist.insts[inst]
        gate = f"{args.prefix}_g{len(gates)}"
        output = f"{args.prefix}_n{len(gates)}"
        gate_of[inst] = gate
        net_of[net] = ("new", output)
        entry = {"name": gate, "master": master, "source": inst, "output_pin": pin, "output": output, "inputs": {}}
        gates.append(entry)
        for input_pin in cells[master]["inputs"]:
            entry["inputs"][input_pin] = patch_net(pins[input_pin])
        return net_of[net]

    sys.setrecursionlimit(100000)
    for inst, pin, net in changed:
        patch_net(net)
    flops = []
    excluded = args.scan_exclude.split()
    for name, (master, pins) in sorted(new_regs.items()):
        scanned = not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)
        entry = {"name": name, "master": scan_twin.get(master, master) if scanned else master, "inputs": {},
                 "output": f"{args.prefix}_q_{len(flops)}", "scanned": scanned}
        for pin in cells[master]["inputs"]:
            if pin == "CLK" or pins.get(pin) is None:
                continue
            entry["inputs"][pin] = patch_net(pins[pin])
        entry["clock"] = new.resolve(pins["CLK"])
        entry["out_pin"] = [p for p in cells[master]["outputs"] if p == "Q"][0]
        flops.append(entry)
        net_of[new.resolve(pins["Q"])] = ("new", entry["output"])
    flop_output = {f"{f['name']}/Q": f["output"] for f in flops}

    # Places: a cell sits at the mean of what it joins, found by repeated averaging
    def layout_place(net):
        source = old.driver.get(net)
        if source and source[0] != "<port>" and source[0] in places:
            return places[source[0]]
        for inst, pin in old.loads.get(net, []):
            if inst in places:
                return places[inst]
        return None

    position = {}
    anchors = defaultdict(list)
    neighbours = defaultdict(set)
    all_cells = gates + flops
    names = {c["name"] for c in all_cells}
    output_owner = {c["output"]: c["name"] for c in all_cells}
    for c in all_cells:
        for pin, (kind, value) in c["inputs"].items():
            if kind == "layout":
                # A net with buffered copies, such as a reset, is taken where the cell ends up, so it pulls nothing.
                if len(value) != 1 or value[0].startswith("const"):
                    continue
                place = layout_place(value[0])
                if place:
                    anchors[c["name"]].append(place)
            else:
                owner = output_owner.get(flop_output.get(value, value))
                if owner:
                    neighbours[c["name"]].add(owner)
                    neighbours[owner].add(c["name"])
    for inst, pin, net in changed:
        kind, value = net_of[new.resolve(net)]
        owner = output_owner.get(flop_output.get(value, value)) if kind == "new" else None
        if owner and inst in places:
            anchors[owner].append(places[inst])
    # New registers also sit near the layout registers of their own clock branch and name
    same_clock = defaultdict(list)
    for name, (master, pins) in new.netlist.insts.items():
        if name in old.netlist.insts and cells[master]["sequential"] and pins.get("CLK"):
            same_clock[new.resolve(pins["CLK"])].append(name)
    for f in flops:
        stem = re.sub(r"[\[\]$].*", "", f["name"]).rsplit(".", 1)[0]
        siblings = [n for n in same_clock[f["clock"]] if n.startswith(stem + ".") and n in places]
        f["siblings"] = siblings
    for c in all_cells:
        points = anchors[c["name"]]
        position[c["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
    for _ in range(200):
        for c in all_cells:
            points = list(anchors[c["name"]]) + [position[n] for n in neighbours[c["name"]] if position.get(n)]
            if points:
                position[c["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for c in all_cells:
        if position[c["name"]] is None:
            raise SystemExit(f"no place for {c['name']}")

    # Legal places, flops first, each taken at once so that the next cell sees it
    orient = {}
    gate_masters = {c["name"]: c["master"] for c in all_cells}
    for c in flops + gates:
        x, y = position[c["name"]]
        x, y, row_orient = floor.legal_spot(x, y, sizes[c["master"]][0])
        position[c["name"]] = (x, y)
        orient[c["name"]] = row_orient

    # Layout net for each input: the nearest copy with room for another load. Where the nearest with room is
    # farther than the reach, a buffer is split off the nearest copy and takes the new loads.
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    hold_masters = ("sg13g2_dlygate",)
    split_requests = defaultdict(list)
    moved_loads = set()

    def net_distance(net, place):
        points = [layout_place(net)] + [places[i] for i, p in old.loads.get(net, []) if i in places]
        points = [point for point in points if point]
        if not points:
            return 0.0
        return min(abs(point[0] - place[0]) + abs(point[1] - place[1]) for point in points)

    def choose(net_list, place, requester):
        ranked = []
        for net in net_list:
            if net.startswith("const"):
                return net
            source = old.driver.get(net)
            penalty = 0.0
            if source and source[0] != "<port>" and old.netlist.insts[source[0]][0].startswith(hold_masters):
                penalty += 1e6
            ranked.append((net_distance(net, place) + penalty, net))
        ranked.sort()
        roomy = [(distance, net) for distance, net in ranked if load_count.get(net, 0) < args.max_fanout]
        if roomy and (roomy[0][0] <= args.reach or roomy[0] == ranked[0]):
            net = roomy[0][1]
            load_count[net] = load_count.get(net, 0) + 1
            return net
        split_requests[ranked[0][1]].append((requester, place))
        return None

    connections = []
    for c in all_cells:
        for pin, (kind, value) in c["inputs"].items():
            if kind == "layout":
                net = choose(value, position[c["name"]], (c["name"], pin))
            else:
                net = flop_output.get(value, value)
            if net is not None:
                connections.append((c["name"], pin, net))
    reconnects = []
    for inst, pin, net in changed:
        kind, value = net_of[new.resolve(net)]
        place = places.get(inst, (0, 0))
        if kind == "layout":
            target = choose(value, place, (inst, pin))
        else:
            target = flop_output.get(value, value)
        if target is not None:
            reconnects.append((inst, pin, target))
    flop_places = {f["name"]: position[f["name"]] for f in flops}

    # Clock, scan enable and chain of each new flop
    chains = read_chains(args.chains)
    chain_of = {}
    for index, chain in enumerate(chains):
        for order, member in enumerate(chain["members"]):
            chain_of[member] = (index, order)
    clock_loads = defaultdict(int)
    for name, (master, pins) in old.netlist.insts.items():
        if pins.get("CLK"):
            clock_loads[old.resolve(pins["CLK"])] += 1
    scan_enable = by_value.get(old.signature("scan_en"), [])
    if not scan_enable:
        scan_enable = ["scan_en"]
    insertions = defaultdict(list)
    for f in flops:
        place = position[f["name"]]
        branch = [n for n in same_clock[f["clock"]] if n in places and n in old.netlist.insts]
        if not branch:
            raise SystemExit(f"no register shares the clock of {f['name']}")
        candidates = []
        for n in branch:
            leaf = old.resolve(old.netlist.insts[n][1]["CLK"])
            at = places[n]
            candidates.append((abs(at[0] - place[0]) + abs(at[1] - place[1]), leaf, n))
        candidates.sort()
        chosen = None
        for distance, leaf, n in candidates:
            if clock_loads[leaf] < args.max_fanout:
                chosen = (leaf, n, distance)
                break
        if chosen is None:
            chosen = (candidates[0][1], candidates[0][2], candidates[0][0])
        clock_loads[chosen[0]] += 1
        f["clock_net"] = chosen[0]
        f["clock_neighbour"] = chosen[1]
        if not f["scanned"]:
            f["chain"] = -1
            f["after"] = None
            continue
        enable = choose(scan_enable, place, (f["name"], "SCE"))
        if enable is not None:
            connections.append((f["name"], "SCE", enable))
        # Nearest chain member of the same domain as the clock neighbour
        domain = None
        if chosen[1] in chain_of:
            domain = chains[chain_of[chosen[1]][0]]["domain"]
        best = None
        for member, (index, order) in chain_of.items():
            if domain and chains[index]["domain"] != domain:
                continue
            if member not in places:
                continue
            at = places[member]
            distance = abs(at[0] - place[0]) + abs(at[1] - place[1])
            if best is None or distance < best[0]:
                best = (distance, member, index, order)
        f["chain"] = best[2]
        f["after"] = best[1]
        insertions[best[1]].append(f["name"])

    # Split buffers: each takes up to a fanout's worth of new loads off a full or distant copy, and enough of
    # that copy's own loads, the nearest first, to leave it room for the buffer
    splits = []
    for net, requests in split_requests.items():
        pending = list(requests)
        while pending:
            group = pending[:args.max_fanout - 1]
            pending = pending[len(group):]
            centre = (sum(p[0] for r, p in group) / len(group), sum(p[1] for r, p in group) / len(group))
            own = [(abs(places[i][0] - centre[0]) + abs(places[i][1] - centre[1]), i, pin)
                   for i, pin in old.loads.get(net, []) if i in places and (i, pin) not in moved_loads]
            own.sort()
            move = max(0, load_count.get(net, 0) + 1 - args.max_fanout)
            move = min(move, args.max_fanout - len(group), len(own))
            source = old.driver.get(net)
            master = "sg13g2_buf_2"
            if source and source[0] != "<port>" and old.netlist.insts[source[0]][0].startswith("sg13g2_buf_"):
                master = old.netlist.insts[source[0]][0]
            name = f"{args.prefix}_split{len(splits)}"
            output = f"{args.prefix}_split_n{len(splits)}"
            x, y, row_orient = floor.legal_spot(centre[0], centre[1], sizes[master][0])
            position[name] = (x, y)
            orient[name] = row_orient
            gates.append({"name": name, "master": master, "output_pin": "X", "output": output, "inputs": {}})
            connections.append((name, "A", net))
            for requester, place in group:
                if requester[0] in names:
                    connections.append((requester[0], requester[1], output))
                else:
                    reconnects.append((requester[0], requester[1], output))
            for distance, inst, pin in own[:move]:
                moved_loads.add((inst, pin))
                reconnects.append((inst, pin, output))
            load_count[net] = load_count.get(net, 0) + 1 - move
            splits.append({"name": name, "master": master, "net": net, "new_loads": len(group), "moved_loads": move})

    # New chain report, and the scan input of each flop: the new flops follow their chain member in turn
    scan_links = []
    for index, chain in enumerate(chains):
        members = []
        for member in chain["members"]:
            members.append(member)
            members.extend(insertions.get(member, []))
        chain["members"] = members
    with open(args.chains_out, "w") as report:
        for index, chain in enumerate(chains):
            report.write(f"chain {index} domain {chain['domain']} length {len(chain['members'])} "
                         f"in scan_in[{index}] out scan_out[{index}]\n")
            for member in chain["members"]:
                report.write("  " + member.replace("[", "\\[").replace("]", "\\]") + "\n")
    for index, chain in enumerate(chains):
        members = chain["members"]
        for order, member in enumerate(members):
            if member in new_regs:
                following = members[order + 1] if order + 1 < len(members) else None
                scan_links.append((members[order - 1], member, following, index))

    # Tcl plan
    def tcl(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as plan:
        plan.write("# Generated by scripts/netlist_patch.py from the resynthesized netlist; not edited by hand\n")
        plan.write("set patch_gates {\n")
        for g in gates:
            x, y = position[g["name"]]
            plan.write(f"  {{{g['name']} {g['master']} {x:.3f} {y:.3f} {orient[g['name']]} {g['output_pin']} {g['output']}}}\n")
        plan.write("}\n")
        plan.write("set patch_flops {\n")
        for f in flops:
            x, y = position[f["name"]]
            plan.write(f"  {{{tcl(f['name'])} {f['master']} {x:.3f} {y:.3f} {orient[f['name']]} {f['output']} "
                       f"{tcl(f['clock_net'])} {f['chain']}}}\n")
        plan.write("}\n")
        plan.write("set patch_connections {\n")
        for inst, pin, net in connections:
            plan.write(f"  {{{tcl(inst)} {pin} {tcl(net)}}}\n")
        plan.write("}\n")
        plan.write("set patch_reconnects {\n")
        for inst, pin, net in reconnects:
            plan.write(f"  {{{tcl(inst)} {pin} {tcl(net)}}}\n")
        plan.write("}\n")
        # previous chain member, new flop, next member or {} at the chain's end, chain
        plan.write("set patch_scan {\n")
        for previous, flop, following, index in scan_links:
            plan.write(f"  {{{tcl(previous)} {tcl(flop)} {tcl(following or '')} {index}}}\n")
        plan.write("}\n")

    summary = {
        "changed_sinks": [f"{i}/{p}" for i, p, n in changed],
        "gates_added": len(gates),
        "flops_added": len(flops),
        "splits": splits,
        "gate_masters": sorted(defaultdict(int, {}).items()),
        "flops": [{k: f[k] for k in ("name", "master", "clock_net", "clock_neighbour", "chain", "after")} for f in flops],
    }
    counts = defaultdict(int)
    for g in gates:
        counts[g["master"]] += 1
    summary["gate_masters"] = dict(sorted(counts.items()))
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"patch: {len(changed)} sinks changed, {len(gates)} gates and {len(flops)} flops to add")


if __name__ == "__main__":
    main()
