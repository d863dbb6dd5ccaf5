#!/usr/bin/python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

import numpy

from spares_used import CLOCK_KIND, RESET_KIND, read_used

TILE_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_SIDES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("s_axil_*", "south"),
    ("irq", "south"),
    ("jtag_*", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("axil_aclk", "south"),
    ("axil_aresetn", "south"),
]
CENTRE_PINS = ["clk", "rst_n", "axil_aclk", "axil_aresetn"]
# Tie cells of the spares by kind: cell, output pin, level in the tie net's name
TIE_CELLS = {"tielo": ("sg13g2_tielo", "L_LO", "lo"), "tiehi": ("sg13g2_tiehi", "L_HI", "hi")}
PHYSICAL_ONLY = r"sg13g2_(fill|decap)"


def read_settings(path):
    settings = {}
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)[ \t]*$", text, re.M):
        value = match.group(2)
        value = value[1:-1].split() if value.startswith("{") else value
        if isinstance(value, list) and len(value) == 1 and match.group(1) not in ("tile_order", "scan_clocks"):
            value = value[0]
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_pins(paths):
    """Signal pins of each cell with their direction, supply pins left out."""
    pins = {}
    for path in paths:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            cell = pins.setdefault(match.group(1), {})
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                cell[pin.group(1)] = direction.group(1) if direction else "INPUT"
    return pins


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                           text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                 text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, count, step / self.units))
        self.components = {}
        for item in statements(section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             item, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = item.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for item in statements(section(text, "PINS")):
            name = item.split()[1]
            special = "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item
            ports = item.split("+ PORT")[1:] if "+ PORT" in item else [item]
            for port in ports:
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not place:
                    continue
                px, py = int(place.group(1)), int(place.group(2))
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    cx = (px + (int(x1) + int(x2)) / 2) / self.units
                    cy = (py + (int(y1) + int(y2)) / 2) / self.units
                    self.pins.setdefault(name, []).append((layer, cx, cy, special))
        self.blockages = len(re.findall(r"-\s+PLACEMENT", section(text, "BLOCKAGES")))
        self.net_of = {}
        self.net_terms = {}
        self.clock_nets = set()
        self.net_layers = set()
        for item in statements(section(text, "NETS")):
            net = item.split()[1]
            self.net_terms[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
            for inst, pin in self.net_terms[net]:
                self.net_of[(inst, pin)] = net
            if re.search(r"\+\s+USE\s+CLOCK\b", item):
                self.clock_nets.add(net)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
                self.net_layers.add(layer)

    def core(self):
        x1 = min(r[0] for r in self.rows)
        y1 = min(r[1] for r in self.rows)
        x2 = max(r[0] + r[2] * r[3] for r in self.rows)
        return x1, y1, x2, max(r[1] for r in self.rows)


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures += 1

    def skip(self, what, reason):
        print(f"skip  {what}: {reason}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def words(value):
    return value if isinstance(value, list) else [value]


def inside(x, y, box, grow=0.0):
    return box[0] - grow <= x <= box[2] + grow and box[1] - grow <= y <= box[3] + grow


def read_spares(layout, settings):
    """Spare instances by name as (cluster, kind, index, master), and the names that break the convention."""
    mix = settings["spare_mix"]
    if not mix or len(mix) % 3:
        raise ValueError("spare_mix is not a list of kind, cell and count")
    extra = settings.get("spare_control_extra", [])
    cells = dict(zip(mix[0::3], mix[1::3]))
    cells.update(dict(zip(extra[0::3], extra[1::3])))
    cells.update({kind: cell for kind, (cell, _, _) in TIE_CELLS.items()})
    spares = {}
    misnamed = []
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(c\d\d)_([a-z0-9]+)_(\d+)", name)
        if not match or cells.get(match.group(2)) != master:
            misnamed.append(name)
            continue
        spares[name] = (match.group(1), match.group(2), int(match.group(3)), master)
    return spares, misnamed


def check_spares(layout, settings, sizes, pins, spares, chained, result, in_use):
    mix = settings["spare_mix"]
    counts = {kind: int(count) for kind, count in zip(mix[0::3], mix[2::3])}
    extra = settings.get("spare_control_extra", [])
    extra_counts = {kind: int(count) for kind, count in zip(extra[0::3], extra[2::3])}
    # Reset buffers join their reset tree in the place stage, and clock buffers a leaf after the tree.
    reset_kinds = set(settings.get("spare_reset_kinds", [])[1::2])
    clock_kinds = {"clock", "axclock"}
    fanout = int(settings["spare_tie_fanout"])
    scale = int(settings["spare_control_scale"])
    pitch = float(settings["spare_pitch"])
    reach = float(settings["spare_reach"])

    # Clusters and their centres
    members = {}
    for name, (cluster, kind, index, master) in spares.items():
        members.setdefault(cluster, []).append(name)
    clusters = sorted(members)
    numbered = bool(clusters) and clusters == [f"c{i:02d}" for i in range(len(clusters))]
    result.check(numbered, f"{len(clusters)} spare clusters, numbered from c00 without a gap")
    centres = {}
    for cluster, names in members.items():
        points = []
        for name in names:
            master, x, y, _ = layout.components[name]
            width, height = sizes[master]
            points.append((x + width / 2, y + height / 2))
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Register file and sequencer, from their registers as the spare stage finds them
    modules = words(settings["spare_control_modules"])
    points = [(c[1], c[2]) for n, c in layout.components.items()
              if any(n.startswith(module + ".") for module in modules)
              and c[1] is not None and re.match(r"sg13g2_(s?df|dl[hl]|s?lgcp)", c[0])]
    if not points:
        raise ValueError("no register of " + " ".join(modules))
    xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
    size = len(xs)
    control_box = (xs[size // 20], ys[size // 20], xs[size * 19 // 20], ys[size * 19 // 20])

    # Kinds of each cluster
    wrong = []
    doubled = 0
    for cluster in clusters:
        factor = scale if inside(*centres[cluster], control_box, pitch / 2) else 1
        doubled += factor != 1
        found = {}
        low = high = 0
        for name in members[cluster]:
            _, kind, index, master = spares[name]
            found.setdefault(kind, []).append(index)
            if kind in counts or kind in extra_counts:
                for pin, direction in pins[master].items():
                    if direction == "INPUT":
                        high += pin == "RESET_B"
                        low += pin != "RESET_B"
        wanted = {kind: count * factor for kind, count in counts.items()}
        wanted.update({kind: count if factor != 1 else 0 for kind, count in extra_counts.items()})
        wanted["tielo"] = -(-low // fanout)
        wanted["tiehi"] = -(-high // fanout)
        for kind, count in wanted.items():
            if sorted(found.get(kind, [])) != list(range(count)):
                wrong.append(f"{cluster} {kind} {len(found.get(kind, []))} of {count}")
    for text in wrong[:10]:
        print(f"      spare cluster {text}")
    result.check(numbered and not wrong,
                 f"each cluster holds the mix, times {scale} in the {doubled} over "
                 f"{' and '.join(modules)}, with tie cells of {fanout} loads "
                 f"({len(wrong)} kinds off)")

    # Tie nets: one tie cell of the cluster drives each, and only the cluster's spares load it
    overloaded = []
    for net, terms in layout.net_terms.items():
        match = re.fullmatch(r"spare_(c\d\d)_tie_(lo|hi)_(\d+)", net)
        if not match:
            continue
        cluster, level, index = match.groups()
        driver = (f"spare_{cluster}_tie{level}_{index}", TIE_CELLS["tie" + level][1])
        loads = [t for t in terms if t != driver]
        strays = [t for t in loads if spares.get(t[0], ("",))[0] != cluster
                  or (spares[t[0]][1] not in counts and spares[t[0]][1] not in extra_counts)]
        # A tie net may be left bare where a reset or clock buffer moved off it onto a tree. A tie cell in use
        # may tie logic.
        if driver[0] in in_use:
            continue
        if driver not in terms or len(loads) > fanout or strays:
            overloaded.append(net)
    result.check(not overloaded, f"each spare tie net driven by its own tie cell, with at most {fanout} spare loads "
                                 f"of its cluster ({len(overloaded)} not)")

    # Inputs tied, outputs open
    untied = []
    used = []
    for name, (cluster, kind, index, master) in spares.items():
        if name in in_use:
            continue
        for pin, direction in pins[master].items():
            net = layout.net_of.get((name, pin))
            if kind in TIE_CELLS:
                if net != f"spare_{cluster}_tie_{TIE_CELLS[kind][2]}_{index}":
                    used.append(f"{name}/{pin}")
            elif direction == "INPUT" and kind in reset_kinds:
                if not net or not net.startswith("reset_tree_net_"):
                    untied.append(f"{name}/{pin}")
            elif direction == "INPUT" and kind in clock_kinds and net in layout.clock_nets:
                continue
            elif direction == "INPUT":
                level = "hi" if pin == "RESET_B" else "lo"
                if not net or not re.fullmatch(rf"spare_{cluster}_tie_{level}_\d+", net):
                    untied.append(f"{name}/{pin}")
            elif net is not None:
                used.append(f"{name}/{pin}")
    for text in untied[:5] + used[:5]:
        print(f"      spare pin {text} on net {layout.net_of.get(tuple(text.split('/')))}")
    result.check(not untied, f"every spare input tied, RESET_B high and the rest low, reset buffers on their "
                               f"reset tree and clock buffers tied or on a clock net ({len(untied)} not)")
    result.check(not used, f"every free spare output open, tie cells on their own tie net alone ({len(used)} not)"
                 if in_use else f"every spare output open, tie cells on their own tie net alone ({len(used)} not)")

    # Spares in use
    # A listed spare must be in the layout on its kind's cell, and drive a load.
    if in_use:
        absent = [n for n in in_use if n not in spares]
        idle = []
        for name in in_use:
            if name not in spares:
                continue
            master = spares[name][3]
            outputs = [layout.net_of.get((name, pin)) for pin, d in pins[master].items() if d == "OUTPUT"]
            if not any(net and any(term[0] != name for term in layout.net_terms.get(net, [])) for net in outputs):
                idle.append(name)
        for name in (absent + idle)[:5]:
            print(f"      spare in use {name}: " + ("not in the layout" if name in absent else "output drives nothing"))
        result.check(not absent and not idle, f"every one of the {len(in_use)} listed spares in use in the layout on "
                                              f"its kind's cell and driving a load ({len(absent) + len(idle)} not)")

        # A flop in use takes its clock from a listed clock buffer of its own cluster and its reset from a listed
        # reset buffer, both of its own domain.
        def driver(net):
            for inst, pin in layout.net_terms.get(net, []):
                master = layout.components.get(inst, ("",))[0]
                if pins.get(master, {}).get(pin) == "OUTPUT":
                    return inst
            return "nothing"

        wrong = []
        for name, spare in in_use.items():
            if spare.kind != "flop" or name not in spares:
                continue
            clock = driver(layout.net_of.get((name, "CLK")))
            reset = driver(layout.net_of.get((name, "RESET_B")))
            if not re.fullmatch(rf"spare_{spare.cluster}_{CLOCK_KIND[spare.domain]}_\d+", clock) or clock not in in_use:
                wrong.append(f"{name}/CLK from {clock}")
            if not re.fullmatch(rf"spare_c\d\d_{RESET_KIND[spare.domain]}_\d+", reset) or reset not in in_use:
                wrong.append(f"{name}/RESET_B from {reset}")
        for text in wrong[:5]:
            print(f"      spare in use {text}")
        result.check(not wrong, f"every spare flop in use clocked from a listed clock buffer of its cluster and reset "
                                f"from a listed reset buffer, of its domain ({len(wrong)} not)")
        kinds = {}
        for name in in_use:
            kinds[in_use[name].kind] = kinds.get(in_use[name].kind, 0) + 1
        print(f"info  spares in use {len(in_use)} ({', '.join(f'{k} {n}' for k, n in sorted(kinds.items()))}), "
              f"free {len(spares) - len([n for n in in_use if n in spares])}")

    # Flops out of the chains and the clock trees
    flops = {n for n, s in spares.items() if s[1] == "flop"}
    result.check(not flops & set(chained), f"no spare flop in a chain ({len(flops & set(chained))})")
    clocked = [f for f in flops - set(in_use) if layout.net_of.get((f, "CLK")) in layout.clock_nets
               or not re.fullmatch(r"spare_c\d\d_tie_lo_\d+", layout.net_of.get((f, "CLK")) or "")]
    free = "free " if in_use else ""
    result.check(not clocked, f"no {free}spare clock pin on a clock net ({len(clocked)} of {len(flops - set(in_use))})")

    # Reach
    # The macro channels are the tile column with the input strip west of it, over the whole core height,
    # and the bank block out to the north and east core edges. Cells there are measured apart.
    core = layout.core()
    core = (core[0], core[1], core[2], core[3] + float(settings["row_height"]))
    macros = [(c[0], c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1])
              for c in layout.components.values() if c[0] in (TILE_MACRO, BANK_MACRO)]
    tiles = [m[1:] for m in macros if m[0] == TILE_MACRO]
    banks = [m[1:] for m in macros if m[0] == BANK_MACRO]
    channels = [(core[0], core[1], max(b[2] for b in tiles), core[3]),
                (min(b[0] for b in banks), min(b[1] for b in banks), core[2], core[3])]
    cells = [(n, c[1] + sizes[c[0]][0] / 2, c[2] + sizes[c[0]][1] / 2) for n, c in layout.components.items()
             if c[0] not in (TILE_MACRO, BANK_MACRO) and c[1] is not None and not re.match(PHYSICAL_ONLY, c[0])]
    centre_x = numpy.array([centres[c][0] for c in clusters])
    centre_y = numpy.array([centres[c][1] for c in clusters])
    for label, apart in (("outside", False), ("inside", True)):
        group = [c for c in cells if any(inside(c[1], c[2], box) for box in channels) == apart]
        if not group or not clusters:
            distance, where = float("inf"), "nowhere"
        else:
            x = numpy.array([c[1] for c in group])[:, None]
            y = numpy.array([c[2] for c in group])[:, None]
            nearest = numpy.hypot(x - centre_x, y - centre_y).min(axis=1)
            distance, where = float(nearest.max()), group[int(nearest.argmax())][0]
        if apart:
            print(f"info  {len(group)} cells in the macro channels (tile column with its input strip, bank block "
                  f"with its channels and column gap), measured apart: largest distance to a cluster centre "
                  f"{distance:.1f} um, at {where}")
        else:
            result.check(distance <= reach, f"every one of {len(group)} standard cells outside the macro channels "
                                            f"within {reach} um of a spare cluster centre (largest {distance:.1f} um,"
                                            f" at {where})")

    # Count and area of each kind
    for kind in list(counts) + list(TIE_CELLS):
        names = [n for n, s in spares.items() if s[1] == kind]
        area = sum(sizes[spares[n][3]][0] * sizes[spares[n][3]][1] for n in names)
        print(f"info  spare {kind:<6} {len(names):5d} cells {area:10.1f} um2")
    total = sum(sizes[s[3]][0] * sizes[s[3]][1] for s in spares.values())
    print(f"info  spare cells {len(spares)} in {len(clusters)} clusters, {total:.1f} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-utilization", type=float, default=80.0)
    parser.add_argument("--used", help="list of the spares in use (instance,cluster,kind,domain,stands_for)")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout, whose fill and moved lane registers the placed design's check judged")
    args = parser.parse_args()
    in_use = read_used(args.used)

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    layout = Layout(args.def_path)
    result = Checker()
    die_w, die_h = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    core = layout.core()
    core_h = core[3] + float(settings["row_height"]) - core[1]
    core = (core[0], core[1], core[2], core[1] + core_h)
    core_w = core[2] - core[0]

    # Outline
    aspect = float(settings["core_aspect"])
    result.check(abs(core_w / core_h - aspect) < 0.02 * aspect,
                 f"core {core_w:.1f} x {core_h:.1f} um has the aspect {aspect}")
    unplaced = [n for n, c in layout.components.items() if c[1] is None]
    result.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # Utilization
    area = 0.0
    for master, *_ in layout.components.values():
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (core_w * core_h)
    start = float(settings["core_utilization"]) * 100
    if args.routed:
        result.skip(f"utilization {utilization:.1f} %", "fill cells count on a routed layout; the placed design "
                    "is judged at the place stage")
    else:
        result.check(utilization <= args.max_utilization,
                     f"utilization {utilization:.1f} % at most {args.max_utilization} %")
        result.check(utilization >= start - 1.0,
                     f"utilization {utilization:.1f} % not below the start of {start:.0f} %")

    # Macros
    macros = {n: c for n, c in layout.components.items() if c[0] in (TILE_MACRO, BANK_MACRO)}
    result.check(len(macros) == 24, f"24 macros placed ({len(macros)})")
    bad = [n for n, c in macros.items() if c[3] not in ("N", "FS")]
    result.check(not bad, "macros only N or FS" + (f" (not: {', '.join(bad[:3])})" if bad else ""))
    boxes = {n: (c[1], c[2], c[1] + sizes[c[0]][0], c[2] + sizes[c[0]][1]) for n, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 0.01 or b[1] < core[1] - 0.01
               or b[2] > core[2] + 0.01 or b[3] > core[3] + 0.01]
    result.check(not outside, "macros inside the core")

    tiles = sorted((n for n in macros if macros[n][0] == TILE_MACRO), key=lambda n: -boxes[n][1])
    order = settings["tile_order"]
    expected = [b for b in order for _ in range(4)]
    found = [re.match(r"(u_[a-z_]+)", n).group(1) for n in tiles]
    result.check(found == expected, "tile column north to south: " + ", ".join(order))
    xs = {round(boxes[n][0], 2) for n in tiles}
    strip = float(settings["input_strip"])
    result.check(len(xs) == 1 and abs(min(xs) - core[0] - strip) < 1.0,
                 f"tile macros in one column {strip} um from the west core edge")
    # Pairs: north macro N with pins down, south macro FS with pins up, a channel between
    channel = float(settings["tile_channel"])
    pairs_ok = True
    for i in range(0, 12, 2):
        upper, lower = tiles[i], tiles[i + 1]
        gap = boxes[upper][1] - boxes[lower][3]
        pairs_ok &= macros[upper][3] == "N" and macros[lower][3] == "FS" and abs(gap - channel) <= 0.5
    result.check(pairs_ok, f"tile macros in facing pairs across channels of {channel} um")

    banks = [n for n in macros if macros[n][0] == BANK_MACRO]
    bank_index = {n: int(re.search(r"bank\D{0,2}(\d+)", n).group(1)) for n in banks}
    ne = all(boxes[n][0] > core[0] + core_w / 2 - 800 and boxes[n][1] > core[1] + core_h / 2 - 200 for n in banks)
    result.check(ne, "banks in the north-east corner")
    columns = sorted({round(boxes[n][0], 2) for n in banks})
    result.check(len(columns) == 2, "banks in two columns")
    class_ok = True
    bank_channel = float(settings["bank_channel"])
    for row_class in range(3):
        members = [n for n in banks if bank_index[n] // 4 == row_class]
        uppers = [n for n in members if macros[n][3] == "N"]
        lowers = [n for n in members if macros[n][3] == "FS"]
        if len(uppers) != 2 or len(lowers) != 2:
            class_ok = False
            continue
        gap = min(boxes[u][1] for u in uppers) - max(boxes[l][3] for l in lowers)
        class_ok &= abs(gap - bank_channel) <= 0.5
    result.check(class_ok, f"each bank channel holds one row class, two N above two FS, {bank_channel} um apart")

    # Gap between the bank columns
    column_gap = 0.0
    if len(columns) == 2:
        west_edge = max(boxes[n][2] for n in banks if round(boxes[n][0], 2) == columns[0])
        column_gap = columns[1] - west_edge
    least_gap = float(settings["bank_column_gap"])
    result.check(column_gap >= least_gap - 0.5, f"bank columns {column_gap:.1f} um apart, at least {least_gap} um")

    # Lane registers in the band west of the bank block
    band_east = min(boxes[n][0] for n in banks) - float(settings["mouth_width"]) - float(settings["macro_halo"])
    band_west = band_east - float(settings["lane_band_width"])
    lane_cells = [c for n, c in layout.components.items()
                  if re.match(r"g_bank\\?\[", n) and "u_capture" not in n
                  and re.search(r"_s?df", c[0]) and c[1] is not None]
    outside = [c for c in lane_cells if not band_west - 0.5 <= c[1] <= band_east + 0.5]
    band = (f"lane registers in the {settings['lane_band_width']} um band west of the banks "
            f"({len(outside)} of {len(lane_cells)} outside)")
    if args.routed:
        result.skip(band, "the tree and repair stages move lane registers after placement; the placed design "
                    "is judged at the place stage")
    else:
        result.check(lane_cells and not outside, band)

    # Keep-outs
    halo = float(settings["macro_halo"])
    cells = [(n, c) for n, c in layout.components.items() if n not in macros and c[1] is not None]
    in_halo = 0
    for name, (master, x, y, _) in cells:
        w, h = sizes.get(master, (0, 0))
        box = (x, y, x + w, y + h)
        for mbox in boxes.values():
            grown = (mbox[0] - halo + 0.01, mbox[1] - halo + 0.01, mbox[2] + halo - 0.01, mbox[3] + halo - 0.01)
            if overlap(box, grown):
                in_halo += 1
                break
    result.check(in_halo == 0, f"no cell within the {halo} um macro halo ({in_halo})")
    expected_blockages = 6 * 5 + 3 * 5 + 1
    result.check(layout.blockages >= expected_blockages,
                 f"placement blockages at pin edges, channel mouths and between bank columns "
                 f"({layout.blockages} of {expected_blockages})")

    # Pins
    tolerance = 1.0
    side_ok = True
    for name, pins in layout.pins.items():
        for layer, x, y, special in pins:
            if special:
                continue
            side = None
            for pattern, wanted in PIN_SIDES:
                if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name.replace("\\", "")), pattern):
                    side = wanted
                    break
            actual = ("west" if x is not None and x <= tolerance else
                      "east" if x is not None and x >= die_w - tolerance else
                      "south" if y is not None and y <= tolerance else
                      "north" if y is not None and y >= die_h - tolerance else "inside")
            if side != actual or layer not in SIGNAL_LAYERS:
                side_ok = False
                print(f"      pin {name} on {actual} ({layer}), wanted {side}")
    result.check(side_ok, "signal pins on their edges, on Metal1 to Metal5")
    centre = all(abs(layout.pins[p][0][1] - die_w / 2) < 100 for p in CENTRE_PINS if p in layout.pins)
    result.check(centre, "clocks and resets within 100 um of the middle of the south edge")
    taps_ok = True
    north_vdd = [float(v) for v in settings["vdd_north_taps"]]
    for fraction in [float(v) for v in settings["tap_fractions"]]:
        for net, edge in (("VDD", "north" if fraction in north_vdd else "south"),
                          ("VSS", "south" if fraction in north_vdd else "north")):
            near = [p for p in layout.pins.get(net, []) if p[0] == "TopMetal1"
                    and abs(p[1] - fraction * die_w) < float(settings["spine_width"]) + 5
                    and ((edge == "north" and p[2] > die_h / 2) or (edge == "south" and p[2] < die_h / 2))]
            # A tap is one pin shape on each half of its slit spine.
            taps_ok &= len(near) == 2
    for net in ("VDD", "VSS"):
        taps_ok &= len([p for p in layout.pins.get(net, []) if p[0] == "TopMetal1"]) == 2 * len(settings["tap_fractions"])
    result.check(taps_ok, "five TopMetal1 taps a rail at W/10, 3W/10, W/2, 7W/10 and 9W/10")

    # Routing layers
    layers_ok = (settings.get("min_routing_layer") in SIGNAL_LAYERS
                 and settings.get("max_routing_layer") in SIGNAL_LAYERS
                 and not (layout.net_layers - set(SIGNAL_LAYERS)))
    result.check(layers_ok, "signal routing on Metal1 to Metal5 only")

    # Spare cells
    spares, misnamed = read_spares(layout, settings)
    result.check(not misnamed, f"every spare named spare_<cluster>_<kind>_<index>, on its kind's cell "
                               f"({len(misnamed)} not" + (f", first {misnamed[0]})" if misnamed else ")"))

    # Chains
    chains = []
    unparsed = 0
    for line in open(args.chains):
        match = re.match(r"chain (\d+) domain (\S+) length (\d+)", line)
        if match:
            chains.append({"index": int(match.group(1)), "domain": match.group(2), "length": int(match.group(3)),
                           "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            unparsed += 1
    result.check(not unparsed, f"chain report understood in full ({unparsed} lines not)")
    result.check(all(c["length"] == len(c["flops"]) for c in chains), "each chain lists as many flops as its length")
    count = int(settings["scan_chain_count"])
    result.check(len(chains) == count and sorted(c["index"] for c in chains) == list(range(count)),
                 f"{count} chains, scan_in and scan_out 0 to {count - 1}")
    clocks = settings["scan_clocks"]
    result.check(all(c["domain"] in clocks for c in chains) and {c["domain"] for c in chains} == set(clocks),
                 "each chain in one domain, " + " and ".join(clocks) + " each with their own")
    chained = [f for c in chains for f in c["flops"]]
    result.check(len(chained) == len(set(chained)), "no flop in two chains")
    excluded = [f for f in chained if any(fnmatch.fnmatchcase(f, p) for p in settings["scan_exclude"])]
    result.check(not excluded, f"no capture register, reset synchronizer or TAP flop in a chain ({len(excluded)})")
    # Spare flops are scan cells that stay off the chains, which the spare checks below hold them to.
    scan_flops = {n for n, c in layout.components.items() if c[0].startswith("sg13g2_sdf")}
    spare_flops = {n for n in scan_flops if spares.get(n, ("", ""))[1] == "flop"}
    result.check(scan_flops - spare_flops == set(chained),
                 f"every scan flop in a chain ({len(scan_flops - spare_flops)} scan flops besides "
                 f"{len(spare_flops)} spare flops, {len(chained)} chained)")
    ends = [c["flops"][-1] for c in chains if c["flops"]]
    first_stage = settings["scan_sync_first_stage"]
    result.check(not any(fnmatch.fnmatchcase(f, first_stage) for f in ends),
                 "no chain ends on a synchronizer's first stage")

    # Chain wiring through the scan_mode gates
    net_of = layout.net_of

    def port_net(name):
        return net_of.get(("PIN", name))

    drivers = {}
    for (inst, pin), net in net_of.items():
        drivers.setdefault(net, []).append((inst, pin))

    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

    def source(net):
        """Driver of a net behind any buffers and pairs of inverters, as (instance, pin)."""
        parity = 0
        for _ in range(64):
            driver = [(i, p) for i, p in drivers.get(net, []) if p in outputs and i != "PIN"]
            if not driver:
                driver = [(i, p) for i, p in drivers.get(net, []) if i == "PIN"]
            if len(driver) != 1:
                return None
            inst, pin = driver[0]
            master = layout.components.get(inst, ("",))[0]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                net = net_of.get((inst, "A"))
            elif master.startswith("sg13g2_inv"):
                net = net_of.get((inst, "A"))
                parity = 1 - parity
            else:
                return (inst, pin) if parity == 0 else None
        return None

    wired = True
    gate_cell = settings["scan_gate_cell"]

    def gated(net, port):
        gate = source(net)
        return (gate is not None and layout.components.get(gate[0], ("",))[0] == gate_cell
                and source(net_of.get((gate[0], "A"))) == ("PIN", port)
                and source(net_of.get((gate[0], "B"))) == ("PIN", "scan_mode"))

    def gate_of(port):
        gate = source(port_net(port))
        return gate[0] if gate and layout.components.get(gate[0], ("",))[0] == gate_cell else None

    for chain in chains:
        flops = chain["flops"]
        index = chain["index"]
        ok = gated(net_of.get((flops[0], "SCD")), f"scan_in[{index}]")
        for previous, current in zip(flops, flops[1:]):
            ok &= source(net_of.get((current, "SCD"))) == (previous, "Q")
        gate = gate_of(f"scan_out[{index}]")
        ok &= (gate is not None and source(net_of.get((gate, "A"))) == (flops[-1], "Q")
               and source(net_of.get((gate, "B"))) == ("PIN", "scan_mode"))
        if not ok:
            print(f"      chain {index} is not wired from scan_in[{index}] to scan_out[{index}] through its gates")
        wired &= ok
    result.check(wired, "chains wired in order, scan_in and scan_out gated by scan_mode")

    # scan_en reaches every SE through buffers alone
    result.check(all(source(net_of.get((f, "SCE"))) == ("PIN", "scan_en") for f in chained),
                 "scan_en drives every SE through buffers")

    check_spares(layout, settings, sizes, read_lef_pins(args.lef), spares, chained, result, in_use)

    print(f"{result.failures} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL cannot run: {type(error).__name__} {error}")
        sys.exit(2)
