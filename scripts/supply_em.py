#!/usr/bin/python3
"""Current and current density of every supply grid segment against the derated DC limit."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

BIN = 20000
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class CannotRun(Exception):
    pass


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CannotRun(f"statement without its closing semicolon: {' '.join(statement[:8])}")


def box_of(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Technology LEF
# Layers in order with their type and DC current limit, and the fixed vias' shapes. A limit given as a
# table over width or cut area is taken at its smallest entry.
def read_tech(path, units):
    layers = []
    limits = {}
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    for block in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind:
            continue
        layers.append((name, kind.group(1)))
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(?:\s*TABLEENTRIES\s+([^;]*);)?", body)
        if density:
            head, table = density.group(1).split(), density.group(2)
            if table:
                limits[name] = min(float(value) for value in table.split())
            elif len(head) == 1:
                limits[name] = float(head[0])
            else:
                raise CannotRun(f"{path}: DCCURRENTDENSITY of {name} not understood: {density.group(0)}")
    cut_layers = {name for name, kind in layers if kind == "CUT"}
    fixed_vias = {}
    for block in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        shapes = defaultdict(list)
        layer = None
        for line in block.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                values = [round(float(value) * units) for value in words[1:5]]
                shapes[layer].append(box_of(*values))
        via = via_from_shapes(shapes, cut_layers)
        if via:
            fixed_vias[block.group(1)] = via
    return layers, limits, fixed_vias


def via_from_shapes(shapes, cut_layers):
    """Cut layer, cut count and extent of a via given as rectangles per layer."""
    cuts = [layer for layer in shapes if layer in cut_layers]
    if len(cuts) != 1:
        return None
    boxes = [box for layer_boxes in shapes.values() for box in layer_boxes]
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    return cuts[0], len(shapes[cuts[0]]), extent


def via_from_rule(statement):
    """Cut layer, cut count and extent of a via generated from a via rule."""
    def numbers(keyword, count):
        if keyword not in statement:
            return None
        index = statement.index(keyword)
        return [int(value) for value in statement[index + 1:index + 1 + count]]

    cut = statement[statement.index("LAYERS") + 2]
    cut_width, cut_height = numbers("CUTSIZE", 2)
    space_x, space_y = numbers("CUTSPACING", 2)
    rows, columns = numbers("ROWCOL", 2) or (1, 1)
    enclosure = numbers("ENCLOSURE", 4)
    origin = numbers("ORIGIN", 2) or (0, 0)
    offset = numbers("OFFSET", 4) or (0, 0, 0, 0)
    half_x = (columns * cut_width + (columns - 1) * space_x) // 2
    half_y = (rows * cut_height + (rows - 1) * space_y) // 2
    reach_x = half_x + max(enclosure[0] + abs(offset[0]), enclosure[2] + abs(offset[2]))
    reach_y = half_y + max(enclosure[1] + abs(offset[1]), enclosure[3] + abs(offset[3]))
    return cut, rows * columns, (origin[0] - reach_x, origin[1] - reach_y, origin[0] + reach_x, origin[1] + reach_y)


# DEF supply wiring
# Wires and pins become rectangles per net and layer, and each via placement a record of its cut layer,
# cut count and extent.
def read_def(path, cut_layers, fixed_vias):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")

    vias = dict(fixed_vias)
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for statement in statements(tokens_of(section.group(1) if section else "")):
        if statement[0] != "-":
            raise CannotRun(f"{path}: VIAS entry not understood: {' '.join(statement[:6])}")
        if "VIARULE" in statement:
            vias[statement[1]] = via_from_rule(statement)
            continue
        shapes = defaultdict(list)
        for index, token in enumerate(statement):
            if token == "RECT":
                values = [int(value) for value in statement[index + 2:index + 10] if value not in "()"]
                shapes[statement[index + 1]].append(box_of(*values))
        via = via_from_shapes(shapes, cut_layers)
        if not via:
            raise CannotRun(f"{path}: via {statement[1]} has no single cut layer")
        vias[statement[1]] = via

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no SPECIALNETS")
    rectangles = defaultdict(list)
    placements = []
    supply_nets = set()
    for statement in statements(tokens_of(section.group(1))):
        if statement[0] != "-":
            raise CannotRun(f"{path}: special net not understood: {' '.join(statement[:6])}")
        net = statement[1]
        supply_nets.add(net)
        index = 2
        layer = None
        width = 0
        previous = None
        while index < len(statement):
            token = statement[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer, width = statement[index + 1], int(statement[index + 2])
                previous = None
                index += 3
            elif token == "(":
                end = statement.index(")", index)
                if layer is None:
                    index = end + 1
                    continue
                values = statement[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    half = width // 2
                    rectangles[(net, layer)].append((min(previous[0], x) - half, min(previous[1], y) - half,
                                                     max(previous[0], x) + half, max(previous[1], y) + half))
                previous = (x, y)
                index = end + 1
            elif token == "+":
                keyword = statement[index + 1]
                if keyword in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL",
                               "VOLTAGE", "FIXEDBUMP"):
                    index += 3
                elif keyword in ("ROUTED", "FIXED", "COVER"):
                    index += 1
                elif keyword == "RECT":
                    values = [int(value) for value in statement[index + 3:index + 11] if value not in "()"]
                    rectangles[(net, statement[index + 2])].append(box_of(*values))
                    index += 11
                else:
                    raise CannotRun(f"{path}: special net {net}: + {keyword} not understood")
            elif token in vias and previous is not None:
                cut, cuts, extent = vias[token]
                box = (previous[0] + extent[0], previous[1] + extent[1], previous[0] + extent[2], previous[1] + extent[3])
                placements.append({"net": net, "cut": cut, "cuts": cuts, "box": box, "at": previous, "current": 0.0,
                                   "segments": 0})
                index += 1
            elif token == "MASK":
                index += 2
            else:
                raise CannotRun(f"{path}: special net {net}: token {token} not understood")

    # Block pins of the supplies are metal of the grid too
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for statement in statements(tokens_of(section.group(1) if section else "")):
        if "NET" not in statement or statement[statement.index("NET") + 1] not in supply_nets:
            continue
        net = statement[statement.index("NET") + 1]
        shapes = []
        for index, token in enumerate(statement):
            if token == "LAYER":
                values = [int(value) for value in statement[index + 2:index + 10] if value not in "()"]
                shapes.append((statement[index + 1], values))
            elif token in ("FIXED", "PLACED", "COVER") and statement[index + 1] == "(":
                origin = (int(statement[index + 2]), int(statement[index + 3]))
                turn = ORIENTATIONS[statement[index + 5]]
                for layer, values in shapes:
                    corners = [turn(values[0], values[1]), turn(values[2], values[3])]
                    rectangles[(net, layer)].append(box_of(corners[0][0] + origin[0], corners[0][1] + origin[1],
                                                           corners[1][0] + origin[0], corners[1][1] + origin[1]))
                shapes = []
    return rectangles, placements


class Index:
    """Boxes in square bins, for finding the ones that hold a point."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, key, box, item):
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(key, bx, by)].append((box, item))

    def holding(self, key, *points):
        middle = (sum(point[0] for point in points) // len(points), sum(point[1] for point in points) // len(points))
        for box, item in self.bins.get((key, middle[0] // BIN, middle[1] // BIN), ()):
            if all(box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3] for point in points):
                yield box, item


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder holding ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", help="layout of that run (default: RUN/layout/final.def)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="peak current over the run's current")
    parser.add_argument("--derate", type=float, default=0.6, help="share of the LEF limit allowed")
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CannotRun, OSError, ValueError, OverflowError, IndexError, KeyError, StopIteration) as error:
        print(f"SUPPLY EM FAIL: cannot run: {error}")
        sys.exit(2)
    sys.exit(1 if failures else 0)


def check(args):
    current_files = sorted(glob.glob(os.path.join(args.run, "ir", "*.current.csv")))
    if not current_files:
        raise CannotRun(f"no ir/*.current.csv in {args.run}")
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    with open(def_file) as stream:
        units = next(int(match.group(1)) for line in stream
                     if (match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)))

    layers, limits, fixed_vias = read_tech(args.tech_lef, units)
    order = [name for name, _ in layers]
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cut_between = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1 and layers[index - 1][1] == layers[index + 1][1] == "ROUTING":
            cut_between[(layers[index - 1][0], layers[index + 1][0])] = name
    cut_below = {upper: cut for (lower, upper), cut in cut_between.items()}
    cut_above = {lower: cut for (lower, upper), cut in cut_between.items()}
    rectangles, placements = read_def(def_file, {name for name, kind in layers if kind == "CUT"}, fixed_vias)

    wires = Index()
    for (net, layer), boxes in rectangles.items():
        for box in boxes:
            wires.add((net, layer), box, None)
    # A via's metal pads hold its own nodes, so they are found on its cut layer and on both metals.
    via_index = Index()
    for via in placements:
        via_index.add((via["net"], via["cut"]), via["box"], via)

    os.makedirs(args.out, exist_ok=True)
    lines = [
        f"run: {args.run}",
        f"layout: {def_file}",
        f"current scaled by {args.scale:g}, limit {args.derate:g} x DCCURRENTDENSITY of {args.tech_lef}",
        "wires in mA per um of width, vias in mA per cut",
        "",
        f"{'net':<8} {'layer':<10} {'items':>8} {'worst mA':>10} {'density':>9} {'limit':>7} {'margin':>8}  at (um)",
    ]
    failures = 0
    for path in current_files:
        net = os.path.basename(path)[:-len(".current.csv")]
        rows = []
        in_pads = 0
        unmatched = defaultdict(lambda: [0, 0.0])
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or "Current" not in header[6]:
                raise CannotRun(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    raise CannotRun(f"{path}: row not understood: {row}")
                start = (round(float(row[1]) * units), round(float(row[2]) * units))
                end = (round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6])) * 1e3 * args.scale
                if not math.isfinite(current):
                    raise CannotRun(f"{path}: current not a number: {row}")
                if row[0] != row[3]:
                    pair = tuple(sorted((row[0], row[3]), key=routing.index))
                    cut = cut_between.get(pair)
                    if cut is None:
                        raise CannotRun(f"{path}: no cut layer between {pair}")
                    via = next((item for point in (start, end) for _, item in via_index.holding((net, cut), point)), None)
                    if via is None:
                        unmatched[cut][0] += 1
                        unmatched[cut][1] = max(unmatched[cut][1], current)
                    else:
                        via["current"] += current
                        via["segments"] += 1
                    continue
                if start == end:
                    continue
                layer = row[0]
                widths = []
                for box, _ in wires.holding((net, layer), start, end):
                    if start[1] == end[1]:
                        widths.append(box[3] - box[1])
                    elif start[0] == end[0]:
                        widths.append(box[2] - box[0])
                    else:
                        widths.append(min(box[2] - box[0], box[3] - box[1]))
                if widths:
                    rows.append(("wire", layer, row[1], row[2], row[4], row[5], current, max(widths) / units))
                    continue
                pad = any(True for cut in (cut_below.get(layer), cut_above.get(layer)) if cut
                          for _ in via_index.holding((net, cut), start, end))
                if pad:
                    in_pads += 1
                else:
                    unmatched[layer][0] += 1
                    unmatched[layer][1] = max(unmatched[layer][1], current)

        idle_vias = 0
        for via in placements:
            if via["net"] == net and via["segments"] == 0:
                idle_vias += 1
            elif via["net"] == net:
                x, y = via["at"]
                rows.append(("via", via["cut"], f"{x / units:.4f}", f"{y / units:.4f}", f"{x / units:.4f}",
                             f"{y / units:.4f}", via["current"], via["cuts"]))

        # Segment report and worst per layer
        worst = {}
        counts = defaultdict(int)
        over = 0
        report_path = os.path.join(args.out, f"{net}.em.csv")
        with open(report_path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["kind", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "current_ma", "width_um_or_cuts",
                             "density", "limit", "margin_pct"])
            for kind, layer, x0, y0, x1, y1, current, size in rows:
                if layer not in limits:
                    raise CannotRun(f"{args.tech_lef}: no DCCURRENTDENSITY for {layer}")
                density = current / size
                limit = args.derate * limits[layer]
                margin = 100.0 * (1.0 - density / limit)
                writer.writerow([kind, layer, x0, y0, x1, y1, f"{current:.5g}", f"{size:g}", f"{density:.5g}",
                                 f"{limit:g}", f"{margin:.1f}"])
                counts[layer] += 1
                if density > limit:
                    over += 1
                if layer not in worst or density > worst[layer][2]:
                    worst[layer] = (current, size, density, (x0, y0))
        if not worst:
            raise CannotRun(f"{path}: no segment matched the grid of {def_file}")

        for layer in sorted(worst, key=order.index):
            current, size, density, point = worst[layer]
            limit = args.derate * limits[layer]
            lines.append(f"{net:<8} {layer:<10} {counts[layer]:>8} {current:>10.4g} {density:>9.4g} {limit:>7.3g} "
                         f"{100.0 * (1.0 - density / limit):>7.1f}%  ({point[0]}, {point[1]})")
        lines.append(f"{net}: {in_pads} segments inside via pads, counted with their vias")
        if idle_vias:
            lines.append(f"{net}: {idle_vias} vias met by no solver segment, so they carry no current")
        for layer, (count, largest) in sorted(unmatched.items(), key=lambda entry: order.index(entry[0])):
            lines.append(f"{net}: {count} segments on {layer} on no grid wire, pin or via (cell and macro pins),"
                         f" largest {largest:.3g} mA, not judged")
        if over:
            lines.append(f"{net}: {over} items over the limit, see {report_path}")
            failures += over

    lines.append("")
    lines.append(f"SUPPLY EM {'FAIL' if failures else 'PASS'}: {failures} items over the limit")
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failures


if __name__ == "__main__":
    main()
