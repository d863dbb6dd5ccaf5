#!/usr/bin/python3
"""Current and current density of every supply grid segment against the derated DC limit."""

import argparse
import bisect
import csv
import glob
import json
import math
import os
import re
import sys
import time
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
    pins = defaultdict(list)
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
                    box = box_of(corners[0][0] + origin[0], corners[0][1] + origin[1],
                                 corners[1][0] + origin[0], corners[1][1] + origin[1])
                    rectangles[(net, layer)].append(box)
                    pins[(net, layer)].append(box)
                shapes = []
    return rectangles, pins, placements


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


QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


def plain_name(name):
    return name.replace("\\", "")


def finite(text, where):
    value = float(text)
    if not math.isfinite(value):
        raise CannotRun(f"{where}: {text} is not a number")
    return value


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Grid drawing widths
# Kinds follow the grid script, which draws rails on Metal1, the core and macro straps on Metal5, and the
# TopMetal1 straps and the spine halves, each at its own width.
def read_grid_kinds(path, units):
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(-?[\d.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    needed = ("rail_width", "strap_m5_width", "macro_m5_width", "strap_tm1_width", "spine_width", "spine_slit")
    missing = [name for name in needed if name not in values]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    kinds = {}
    for layer, width, kind in (("Metal1", values["rail_width"], "rail"),
                               ("Metal5", values["strap_m5_width"], "core strap"),
                               ("Metal5", values["macro_m5_width"], "macro strap"),
                               ("TopMetal1", values["strap_tm1_width"], "TopMetal1 strap"),
                               ("TopMetal1", (values["spine_width"] - values["spine_slit"]) / 2.0, "spine")):
        key = (layer, round(width * units))
        if key in kinds:
            raise CannotRun(f"{path}: {kinds[key]} and {kind} share {width:g} um on {layer}, so width can't tell them")
        kinds[key] = kind
    return kinds


def kind_of(layer, narrow, on_pin, kinds):
    if on_pin:
        return "tap pin"
    return kinds.get((layer, narrow), f"other {layer}")


# Solver inputs
# The supply voltage, each cell's power, the layer resistances and the source boxes, as the solver's own
# script sets them
def read_solver_script(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set ::so::(volts|watts|ohms|sources)\s+(.*)$", line)
            if match:
                found[match.group(1)] = QUOTED.findall(match.group(2))
    missing = [name for name in ("volts", "watts", "ohms", "sources") if name not in found]
    if missing:
        raise CannotRun(f"{path}: no ::so::{', ::so::'.join(missing)}")
    words = found["volts"]
    if len(words) != 1 or finite(words[0], path) <= 0:
        raise CannotRun(f"{path}: supply voltage not understood: {words}")
    volts = float(words[0])
    words = found["watts"]
    if len(words) % 2:
        raise CannotRun(f"{path}: cell power list has an odd length")
    watts = {plain_name(name): finite(value, path) for name, value in zip(words[0::2], words[1::2])}
    words = found["ohms"]
    if len(words) % 2:
        raise CannotRun(f"{path}: resistance list has an odd length")
    ohms = {layer: finite(value, path) for layer, value in zip(words[0::2], words[1::2])}
    words = found["sources"]
    if not words or len(words) % 5:
        raise CannotRun(f"{path}: source list not understood")
    sources = [(words[index], tuple(int(value) for value in words[index + 1:index + 5]))
               for index in range(0, len(words), 5)]
    return volts, watts, ohms, sources


def read_solver_log(path):
    with open(path) as stream:
        fields = dict(re.findall(r"^(Corner|Total power|Supply voltage)\s*:\s*(\S+)", stream.read(), re.M))
    missing = [name for name in ("Corner", "Total power", "Supply voltage") if name not in fields]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    return fields["Corner"], finite(fields["Total power"], path), finite(fields["Supply voltage"], path)


def power_basis(run):
    """Text of the sign-off power check's total, which names the power figure, workload and corner."""
    path = os.path.join(run, "report.json")
    with open(path) as stream:
        report = json.load(stream)
    power = report.get("checks", {}).get("power", {})
    for item in power.get("items", []):
        if item.get("name") == "total" and re.search(r"\bcorner \S+", item.get("text", "")):
            return f"{item['text']} (power check: {power.get('status')})"
    raise CannotRun(f"{path}: the power check states no total with its corner")


class Terminals:
    """Cell supply terminals with their voltage and current, sorted by y."""

    def __init__(self, path, units, watts, volts):
        rows = []
        self.unpowered = 0
        with open(path) as stream:
            reader = csv.DictReader(stream)
            needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
            missing = needed - set(reader.fieldnames or [])
            if missing:
                raise CannotRun(f"{path}: no column {', '.join(sorted(missing))}")
            for row in reader:
                if None in row or None in row.values():
                    raise CannotRun(f"{path}: line {reader.line_num} not understood")
                name = plain_name(row["Instance"])
                if name not in watts:
                    self.unpowered += 1
                rows.append((round(finite(row["Y location"], path) * units), round(finite(row["X location"], path) * units),
                             row["Layer"], name, finite(row["Voltage"], path), 1e3 * watts.get(name, 0.0) / volts))
        if not rows:
            raise CannotRun(f"{path} has no terminals")
        rows.sort()
        self.rows = rows
        self.ys = [row[0] for row in rows]

    def between(self, y_low, y_high):
        return self.rows[bisect.bisect_left(self.ys, y_low):bisect.bisect_right(self.ys, y_high)]

    def current_near(self, point, radius):
        """Current of every cell terminal within the radius, on any layer. A cell with several terminals
        counts in full at each of them, so this bounds what the solver can attach to one node."""
        return sum(row[5] for row in self.between(point[1] - radius, point[1] + radius)
                   if math.hypot(row[1] - point[0], row[0] - point[1]) <= radius)


# Current balance
# Segments in series carry one current, so the test walks from an item's end node along any segment that
# carries the same current within the tolerance, and tests the node where that run of segments ends.
def balance_of(segment_ids, segments, adjacent, cells_near, fed, tolerance, steps=10000):
    """Worst shortfall at the ends of an item's solver segments, as (shortfall, node, current, other branches,
    cell current) in solved mA, or None where every end balances. A node inside a source box is fed from
    outside the grid and always balances."""
    worst = None
    for first in segment_ids:
        for node in segments[first][:2]:
            index = first
            current = segments[first][2]
            visited = {first}
            for _ in range(steps):
                if fed(node):
                    break
                others = [other for other in adjacent[node] if other != index]
                following = [other for other in others if other not in visited
                             and abs(segments[other][2] - current) <= tolerance * current]
                if following:
                    index = following[0]
                    visited.add(index)
                    current = segments[index][2]
                    start, end = segments[index][:2]
                    node = end if start == node else start
                    continue
                branches = sum(segments[other][2] for other in others)
                cells = cells_near(node)
                shortfall = current - branches - cells
                if shortfall > tolerance * current and (worst is None or shortfall > worst[0]):
                    worst = (shortfall, node, current, branches, cells)
                break
            else:
                raise CannotRun(f"no end found in {steps} segments of equal current from {node}")
    return worst


def solver_rail_figure(item, terminals, ohms, reach):
    """Rail current from the voltages of the nearest cell terminals on the same rail either side of the
    segment, in solved mA, with the two terminals' x. It inherits the solver's rail model, so it is shown only."""
    box = item["box"]
    (x0, y0), (x1, y1) = item["ends"]
    if y0 != y1 or item["layer"] not in ohms:
        return None
    centre = (box[1] + box[3]) / 2.0
    west = east = None
    for row in terminals.between(centre - reach, centre + reach):
        if row[2] != item["layer"] or not box[0] <= row[1] <= box[2]:
            continue
        if row[1] <= min(x0, x1) and (west is None or row[1] > west[1]):
            west = row
        if row[1] >= max(x0, x1) and (east is None or row[1] < east[1]):
            east = row
    if west is None or east is None:
        return None
    width = box[3] - box[1]
    resistance = ohms[item["layer"]] * (east[1] - west[1]) / width
    return 1e3 * abs(east[4] - west[4]) / resistance, west[1], east[1]


# Rail feeds
# A rail is fed only where a via stack of its net lands on it, so between two such feeds the rail is a plain
# resistor loaded by the cells on it. Any piece of that stretch then carries at most the current of those
# cells plus the current that the two feeds' voltage difference drives through the whole stretch.
def rail_feeds(placements, net, cut, box):
    """Via placements of the net on the cut above a rail whose pad covers the rail's centre line, as
    (x, pad west, pad east), sorted by x."""
    centre = (box[1] + box[3]) / 2.0
    feeds = {(via["at"][0], via["box"][0], via["box"][2]) for via in placements
             if via["net"] == net and via["cut"] == cut and via["box"][1] <= centre <= via["box"][3]
             and box[0] <= via["at"][0] <= box[2]}
    return sorted(feeds)


def stretch_bound(west, east, layer, box, terminals, ohms, reach, feed_reach, units):
    """Solved current bound of a rail stretch between two feeds, from the cells whose terminal lies on the rail
    within it and from the two feeds' voltages, taken at the cell terminals within reach of each feed's pad.
    Several terminals at a feed give the largest difference. A cell counts in full, although it shares its
    current with its other rail."""
    centre = (box[1] + box[3]) / 2.0
    on_rail = [row for row in terminals.between(centre - reach, centre + reach) if row[2] == layer]
    cells = {row[3]: row[5] for row in on_rail if west[1] <= row[1] <= east[2]}
    volts = []
    for feed in (west, east):
        found = [row[4] for row in on_rail if feed[1] - feed_reach <= row[1] <= feed[2] + feed_reach]
        if not found:
            raise CannotRun(f"no cell terminal within {feed_reach / units:g} um of the feed at x = {feed[0] / units:.4f}"
                            f" on the {layer} rail at y = {centre / units:.4f}, so its voltage is unknown")
        volts.append(found)
    step = max(max(volts[0]) - min(volts[1]), max(volts[1]) - min(volts[0]))
    resistance = ohms[layer] * (east[0] - west[0]) / (box[3] - box[1])
    through = 1e3 * step / resistance
    return {"west": west[0], "east": east[0], "cells": len(cells), "cell_ma": sum(cells.values()),
            "volts": (volts[0], volts[1]), "step": step, "ohms": resistance, "through_ma": through,
            "ma": sum(cells.values()) + through}


def stretches_of(item, feeds, net, units):
    """Pairs of neighbouring feeds whose stretch holds part of the item. An item reaching past the last feed
    on either side has a stretch with one feed only, and can't be bounded."""
    (x0, _), (x1, _) = item["ends"]
    low, high = min(x0, x1), max(x0, x1)
    xs = [feed[0] for feed in feeds]
    pairs = [(feeds[index], feeds[index + 1]) for index in range(len(feeds) - 1)
             if xs[index] < high and xs[index + 1] > low]
    if not pairs:
        pairs = [(feeds[index], feeds[index + 1]) for index in range(len(feeds) - 1)
                 if xs[index] <= low and xs[index + 1] >= high]
    if not feeds or low < xs[0] or high > xs[-1] or not pairs:
        side = "west" if not feeds or low < xs[0] else "east"
        raise CannotRun(f"{net} {item['layer']} rail segment ({low / units:.4f} to {high / units:.4f},"
                        f" {item['ends'][0][1] / units:.4f}) has no feed to its {side} on that rail")
    return pairs


def rail_gaps(segments, spans):
    """Whether the solver's segments along a rail's centre line leave a gap in each span (layer, y, west, east).
    At such a gap the solver took the rail through a cell pin's nodes instead, and its voltage can step."""
    wanted = {(layer, y) for layer, y, _, _ in spans}
    pieces = defaultdict(list)
    for start, end, _ in segments:
        if start[0] == end[0] and start[2] == end[2] and (start[0], start[2]) in wanted:
            pieces[(start[0], start[2])].append((min(start[1], end[1]), max(start[1], end[1])))
    gaps = []
    for layer, y, west, east in spans:
        reached = west
        for low, high in sorted(pieces[(layer, y)]):
            if low > reached or reached >= east:
                break
            reached = max(reached, high)
        gaps.append(reached < east)
    return gaps


def tap_currents(segments, sources):
    """Solved current in the segments that leave each source box, in mA."""
    by_layer = defaultdict(list)
    for index, (layer, box) in enumerate(sources):
        by_layer[layer].append((index, box))
    leaving = [0.0] * len(sources)
    for start, end, current in segments:
        for node, other in ((start, end), (end, start)):
            for index, box in by_layer.get(node[0], ()):
                if inside(node[1:], box) and not (other[0] == node[0] and inside(other[1:], box)):
                    leaving[index] += current
    return leaving


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder holding ir/NET.current.csv")
    parser.add_argument("--def", dest="def_file", help="layout of that run (default: RUN/layout/final.def)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--grid-settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                                "flow", "settings.tcl"),
                        help="flow settings holding the grid's wire widths")
    parser.add_argument("--power-run", help="sign-off output folder of the power check that gives the basis, where "
                        "power and ir ran apart (default: RUN)")
    parser.add_argument("--scale", type=float, default=1.25, help="peak current over the run's current")
    parser.add_argument("--derate", type=float, default=0.6, help="share of the LEF limit allowed")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="share of an item's current that its end nodes may fail to balance")
    parser.add_argument("--radius", type=float, default=1.0,
                        help="um around a node, and around a rail's centre line, in which cell terminals count")
    parser.add_argument("--feed-reach", type=float, default=1.0,
                        help="um around a feed's via pad in which cell terminals on the rail give its voltage")
    parser.add_argument("--min-margin", type=float, default=None,
                        help="least margin in percent of the derated limit that the thinnest item of every kind must keep")
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CannotRun, OSError, ValueError, OverflowError, IndexError, KeyError, StopIteration, ZeroDivisionError) as error:
        print(f"SUPPLY EM FAIL: cannot run: {error}")
        sys.exit(2)
    sys.exit(1 if failures else 0)


def um(value, units):
    return f"{value / units:.4f}"


def check(args):
    started = time.time()
    current_files = sorted(glob.glob(os.path.join(args.run, "ir", "*.current.csv")))
    if not current_files:
        raise CannotRun(f"no ir/*.current.csv in {args.run}")
    def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
    with open(def_file) as stream:
        units = next(int(match.group(1)) for line in stream
                     if (match := re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)))

    basis = power_basis(args.power_run or args.run)
    kinds = read_grid_kinds(args.grid_settings, units)
    layers, limits, fixed_vias = read_tech(args.tech_lef, units)
    order = [name for name, _ in layers]
    routing = [name for name, kind in layers if kind == "ROUTING"]
    cut_between = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "CUT" and 0 < index < len(layers) - 1 and layers[index - 1][1] == layers[index + 1][1] == "ROUTING":
            cut_between[(layers[index - 1][0], layers[index + 1][0])] = name
    cut_below = {upper: cut for (lower, upper), cut in cut_between.items()}
    cut_above = {lower: cut for (lower, upper), cut in cut_between.items()}
    rectangles, pins, placements = read_def(def_file, {name for name, kind in layers if kind == "CUT"}, fixed_vias)

    wires = Index()
    for (net, layer), boxes in rectangles.items():
        for box in boxes:
            wires.add((net, layer), box, None)
    # A via's metal pads hold its own nodes, so they are found on its cut layer and on both metals.
    via_index = Index()
    for via in placements:
        via_index.add((via["net"], via["cut"]), via["box"], via)
    radius = round(args.radius * units)
    feed_reach = round(args.feed_reach * units)

    os.makedirs(args.out, exist_ok=True)
    head = [
        f"run: {args.run}",
        f"layout: {def_file}",
        f"power: {basis}",
        f"current scaled by {args.scale:g}, limit {args.derate:g} x DCCURRENTDENSITY of {args.tech_lef}",
        "wires in mA per um of width, vias in mA per cut",
        f"balance: an item over the limit is unbalanced where one of its solver segments, followed through every"
        f" node at which another segment carries the same current, ends at a node whose other branches and cell"
        f" terminals within {args.radius:g} um take less than its current by over {100 * args.tolerance:g}% of"
        f" it; a cell's current is its power in ir/NET.tcl over the supply voltage",
        f"bound: an unbalanced rail segment lies in a stretch of its DEF rail between the nearest vias of the"
        f" net on the rail either side (feeds), and carries at most the current of every cell whose terminal"
        f" lies on the rail (within {args.radius:g} um of its centre line) in that stretch, counted in full, plus"
        f" the feeds' voltage difference over the stretch's resistance (layer resistance of ir/NET.tcl times"
        f" length over the rail's DEF width), both at the scale",
        f"feed voltage: ir/NET.current.csv holds unsigned currents and no node voltage, so it is read from the"
        f" cell terminals on the rail within {args.feed_reach:g} um of the feed's via pad in ir/NET.voltage.csv,"
        f" taking the largest difference where there are several",
        "solver's figure: the voltage difference of the nearest cell terminals either side of the"
        " segment over the rail between them, marked gap where the solver's rail centre line breaks in that"
        " span; shown, not judged",
        "",
    ]
    solver_lines = [f"{'net':<8} {'corner':<10} {'power W':>9} {'rail V':>7} {'cells mA':>9}"]
    drop_lines = [f"{'net':<8} {'terminals':>9} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} {'mean %':>7}  at"]
    tap_lines = [f"{'net':<8} {'layer':<10} {'pin box (um)':<40} {'mA':>8}"]
    layer_lines = [f"{'net':<8} {'layer':<10} {'items':>8} {'worst mA':>10} {'density':>9} {'limit':>7} "
                   f"{'margin':>8}  at (um)"]
    kind_margins = []
    kind_lines = [f"{'net':<8} {'kind':<20} {'items':>8} {'worst mA':>10} {'density':>9} {'limit':>7} "
                  f"{'margin':>8}  at (um)"]
    over_lines = [f"{'net':<5} {'kind':<16} {'from (um)':<20} {'to (um)':<20} {'mA':>7} {'density':>8} {'margin':>7} "
                  f"{'balance':<10} {'others':>8} {'cells':>8} {'bound':>8} {'density':>8} {'margin':>7} "
                  f"{'feeds x (um)':>15} {'solver':>8}"]
    stretch_lines = [f"{'net':<5} {'layer':<7} {'y (um)':>8} {'west x':>9} {'east x':>9} {'ohm':>7} {'cells':>5} "
                     f"{'cell mA':>8} {'west mV':>17} {'east mV':>17} {'thru mA':>8} {'mA':>7} {'density':>8} "
                     f"{'margin':>7} {'items':>5}"]
    stretches = {}
    notes = []
    balanced_over = 0
    unbalanced_over = []
    for path in current_files:
        net = os.path.basename(path)[:-len(".current.csv")]
        volts, watts, ohms, sources = read_solver_script(os.path.join(args.run, "ir", f"{net}.tcl"))
        feeds_of = {}
        corner, total_power, rail_volts = read_solver_log(os.path.join(args.run, "ir", f"{net}.log"))
        terminals = Terminals(os.path.join(args.run, "ir", f"{net}.voltage.csv"), units, watts, volts)
        net_pins = {(layer, box) for (pin_net, layer), boxes in pins.items() if pin_net == net for box in boxes}
        for source in sources:
            if source not in net_pins:
                raise CannotRun(f"source {source[0]} {source[1]} of ir/{net}.tcl is no pin of {net} in {def_file}")

        # Solver segments and the current summed at each node
        segments = []
        adjacent = defaultdict(list)
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if len(header) != 7 or "Current" not in header[6]:
                raise CannotRun(f"{path}: unexpected header {header}")
            for row in reader:
                if len(row) != 7:
                    raise CannotRun(f"{path}: row not understood: {row}")
                start = (row[0], round(float(row[1]) * units), round(float(row[2]) * units))
                end = (row[3], round(float(row[4]) * units), round(float(row[5]) * units))
                current = abs(float(row[6])) * 1e3
                if not math.isfinite(current):
                    raise CannotRun(f"{path}: current not a number: {row}")
                if start == end:
                    continue
                adjacent[start].append(len(segments))
                adjacent[end].append(len(segments))
                segments.append((start, end, current))

        # Items of the grid
        items = []
        in_pads = 0
        unmatched = defaultdict(lambda: [0, 0.0])
        for index, (start, end, current) in enumerate(segments):
            if start[0] != end[0]:
                pair = tuple(sorted((start[0], end[0]), key=routing.index))
                cut = cut_between.get(pair)
                if cut is None:
                    raise CannotRun(f"{path}: no cut layer between {pair}")
                via = next((item for point in (start[1:], end[1:]) for _, item in via_index.holding((net, cut), point)),
                           None)
                if via is None:
                    unmatched[cut][0] += 1
                    unmatched[cut][1] = max(unmatched[cut][1], current * args.scale)
                else:
                    via["current"] += current
                    via["segments"] += 1
                    via.setdefault("segment_ids", []).append(index)
                continue
            layer = start[0]
            best = None
            for box, _ in wires.holding((net, layer), start[1:], end[1:]):
                if start[2] == end[2]:
                    width = box[3] - box[1]
                elif start[1] == end[1]:
                    width = box[2] - box[0]
                else:
                    width = min(box[2] - box[0], box[3] - box[1])
                if best is None or width > best[0]:
                    best = (width, box)
            if best:
                on_pin = any(inside(point, pin) for point in (start[1:], end[1:]) for pin in pins.get((net, layer), ()))
                narrow = min(best[1][2] - best[1][0], best[1][3] - best[1][1])
                items.append({"kind": kind_of(layer, narrow, on_pin, kinds), "layer": layer,
                              "ends": (start[1:], end[1:]), "current": current * args.scale,
                              "size": best[0] / units, "box": best[1], "segment_ids": [index]})
                continue
            pad = any(True for cut in (cut_below.get(layer), cut_above.get(layer)) if cut
                      for _ in via_index.holding((net, cut), start[1:], end[1:]))
            if pad:
                in_pads += 1
            else:
                unmatched[layer][0] += 1
                unmatched[layer][1] = max(unmatched[layer][1], current * args.scale)

        idle_vias = 0
        for via in placements:
            if via["net"] == net and via["segments"] == 0:
                idle_vias += 1
            elif via["net"] == net:
                items.append({"kind": f"via array {via['cut']}", "layer": via["cut"], "ends": (via["at"], via["at"]),
                              "current": via["current"] * args.scale, "size": via["cuts"], "box": None,
                              "segment_ids": via["segment_ids"]})
        if not items:
            raise CannotRun(f"{path}: no segment matched the grid of {def_file}")

        # Limits, then balance and rail bound for the items over them
        def fed(node):
            return any(layer == node[0] and inside(node[1:], box) for layer, box in sources)

        def cells_near(node):
            return terminals.current_near(node[1:], radius)

        for item in items:
            if item["layer"] not in limits:
                raise CannotRun(f"{args.tech_lef}: no DCCURRENTDENSITY for {item['layer']}")
            item["density"] = item["current"] / item["size"]
            item["limit"] = args.derate * limits[item["layer"]]
            item["margin"] = 100.0 * (1.0 - item["density"] / item["limit"])
            item["balance"] = "within"
            if item["density"] <= item["limit"]:
                continue
            short = balance_of(item["segment_ids"], segments, adjacent, cells_near, fed, args.tolerance)
            item["short"] = short
            if short is None:
                item["balance"] = "balanced"
                balanced_over += 1
                continue
            item["balance"] = "unbalanced"
            unbalanced_over.append(item)
            if item["kind"] != "rail":
                continue
            if item["layer"] not in ohms:
                raise CannotRun(f"ir/{net}.tcl: no resistance for {item['layer']}")
            cut = cut_above.get(item["layer"])
            rail = (item["layer"], item["box"])
            if rail not in feeds_of:
                feeds_of[rail] = rail_feeds(placements, net, cut, item["box"])
            worst = None
            for west, east in stretches_of(item, feeds_of[rail], net, units):
                key = (net, item["layer"], item["box"], west, east)
                if key not in stretches:
                    stretches[key] = stretch_bound(west, east, item["layer"], item["box"], terminals, ohms, radius,
                                                   feed_reach, units)
                    stretches[key]["items"] = 0
                    stretches[key]["limit"] = item["limit"]
                stretches[key]["items"] += 1
                if worst is None or stretches[key]["ma"] > worst["ma"]:
                    worst = stretches[key]
            current = worst["ma"] * args.scale
            density = current / item["size"]
            item["bound"] = (current, density, 100.0 * (1.0 - density / item["limit"]), worst)
            figure = solver_rail_figure(item, terminals, ohms, radius)
            if figure:
                current = figure[0] * args.scale
                density = current / item["size"]
                item["solver_rail"] = (current, density, figure[1], figure[2])

        shown = [item for item in items if "solver_rail" in item]
        spans = [(item["layer"], item["ends"][0][1], item["solver_rail"][2], item["solver_rail"][3]) for item in shown]
        for item, gap in zip(shown, rail_gaps(segments, spans)):
            item["solver_rail"] += (gap,)

        items.sort(key=lambda item: item["margin"])
        report_path = os.path.join(args.out, f"{net}.em.csv")
        with open(report_path, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(["kind", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "current_ma", "width_um_or_cuts",
                             "density", "limit", "margin_pct", "balance", "short_node_um", "other_branches_ma",
                             "cell_ma", "bound_ma", "bound_density", "bound_margin_pct", "feed_west_x_um",
                             "feed_east_x_um", "stretch_cell_ma", "stretch_through_ma", "solver_rail_ma",
                             "solver_rail_density", "solver_rail_from_x_um", "solver_rail_to_x_um",
                             "solver_rail_over_gap"])
            for item in items:
                (x0, y0), (x1, y1) = item["ends"]
                row = [item["kind"], item["layer"], um(x0, units), um(y0, units), um(x1, units), um(y1, units),
                       f"{item['current']:.5g}", f"{item['size']:g}", f"{item['density']:.5g}", f"{item['limit']:g}",
                       f"{item['margin']:.1f}", item["balance"]]
                short = item.get("short")
                if short:
                    row += [f"{short[1][0]} ({um(short[1][1], units)} {um(short[1][2], units)})",
                            f"{short[3] * args.scale:.5g}", f"{short[4] * args.scale:.5g}"]
                else:
                    row += ["", "", ""]
                bound = item.get("bound")
                if bound:
                    stretch = bound[3]
                    row += [f"{bound[0]:.5g}", f"{bound[1]:.5g}", f"{bound[2]:.1f}", um(stretch["west"], units),
                            um(stretch["east"], units), f"{stretch['cell_ma'] * args.scale:.5g}",
                            f"{stretch['through_ma'] * args.scale:.5g}"]
                else:
                    row += [""] * 7
                figure = item.get("solver_rail")
                if figure:
                    row += [f"{figure[0]:.5g}", f"{figure[1]:.5g}", um(figure[2], units), um(figure[3], units),
                            "yes" if figure[4] else "no"]
                else:
                    row += [""] * 5
                writer.writerow(row)

        # Worst per layer and per kind
        for key, lines in (("layer", layer_lines), ("kind", kind_lines)):
            worst = {}
            counts = defaultdict(int)
            for item in items:
                counts[item[key]] += 1
                if item[key] not in worst:
                    worst[item[key]] = item
            if key == "kind":
                for name, item in worst.items():
                    kind_margins.append((item["margin"], net, name))
            for name in sorted(worst, key=lambda name: (order.index(worst[name]["layer"]), name)):
                item = worst[name]
                x, y = item["ends"][0]
                lines.append(f"{net:<8} {name:<{10 if key == 'layer' else 20}} {counts[name]:>8} "
                             f"{item['current']:>10.4g} {item['density']:>9.4g} {item['limit']:>7.3g} "
                             f"{item['margin']:>7.1f}%  ({um(x, units)}, {um(y, units)})")

        for item in items:
            if item["balance"] == "within":
                break
            (x0, y0), (x1, y1) = item["ends"]
            short = item.get("short")
            bound = item.get("bound")
            figure = item.get("solver_rail")
            line = (f"{net:<5} {item['kind']:<16} {'(' + um(x0, units) + ', ' + um(y0, units) + ')':<20} "
                    f"{'(' + um(x1, units) + ', ' + um(y1, units) + ')':<20} {item['current']:>7.4g} "
                    f"{item['density']:>8.4g} {item['margin']:>6.1f}% {item['balance']:<10}")
            if short:
                line += f" {short[3] * args.scale:>8.3g} {short[4] * args.scale:>8.3g}"
                if bound:
                    stretch = f"{bound[3]['west'] / units:.2f}-{bound[3]['east'] / units:.2f}"
                    line += f" {bound[0]:>8.3g} {bound[1]:>8.3g} {bound[2]:>6.1f}% {stretch:>15}"
                else:
                    line += f" {'none':>8} {'':>8} {'':>7} {'':>15}"
                if figure:
                    line += f" {figure[1]:>8.3g}{' gap' if figure[4] else ''}"
            over_lines.append(line)

        for key, stretch in sorted(stretches.items(), key=lambda entry: entry[0][1:]):
            if key[0] != net:
                continue
            layer, box = key[1], key[2]
            current = stretch["ma"] * args.scale
            density = current / ((box[3] - box[1]) / units)
            west_mv, east_mv = (f"{1e3 * min(volts):.3f}" + (f"-{1e3 * max(volts):.3f}" if max(volts) > min(volts) else "")
                                for volts in stretch["volts"])
            stretch_lines.append(
                f"{net:<5} {layer:<7} {(box[1] + box[3]) / 2 / units:>8.3f} {stretch['west'] / units:>9.2f} "
                f"{stretch['east'] / units:>9.2f} {stretch['ohms']:>7.2f} {stretch['cells']:>5} "
                f"{stretch['cell_ma'] * args.scale:>8.4f} {west_mv:>17} {east_mv:>17} "
                f"{stretch['through_ma'] * args.scale:>8.4f} {current:>7.4f} {density:>8.4f} "
                f"{100.0 * (1.0 - density / stretch['limit']):>6.1f}% {stretch['items']:>5}")

        # Solver basis, static drop and taps
        solver_lines.append(f"{net:<8} {corner:<10} {total_power:>9.4g} {rail_volts:>7g} "
                            f"{1e3 * sum(watts.values()) / volts * args.scale:>9.4g}")
        drops = [(abs(row[4] - rail_volts) * args.scale, row) for row in terminals.rows]
        worst_drop, worst_row = max(drops, key=lambda entry: entry[0])
        mean_drop = sum(drop for drop, _ in drops) / len(drops)
        drop_lines.append(f"{net:<8} {len(drops):>9} {1e3 * worst_drop:>9.2f} {100 * worst_drop / volts:>8.3f} "
                          f"{1e3 * mean_drop:>8.2f} {100 * mean_drop / volts:>7.3f}  {worst_row[3]} "
                          f"({um(worst_row[1], units)}, {um(worst_row[0], units)})")
        leaving = tap_currents(segments, sources)
        for (layer, box), current in zip(sources, leaving):
            position = f"({um(box[0], units)}, {um(box[1], units)})-({um(box[2], units)}, {um(box[3], units)})"
            tap_lines.append(f"{net:<8} {layer:<10} {position:<40} {current * args.scale:>8.3f}")
        tap_lines.append(f"{net:<8} {'together':<51} {sum(leaving) * args.scale:>8.3f}")

        notes.append(f"{net}: {in_pads} segments inside via pads, counted with their vias")
        if idle_vias:
            notes.append(f"{net}: {idle_vias} vias met by no solver segment, so they carry no current")
        for layer, (count, largest) in sorted(unmatched.items(), key=lambda entry: order.index(entry[0])):
            notes.append(f"{net}: {count} segments on {layer} on no grid wire, pin or via (cell and macro pins),"
                         f" largest {largest:.3g} mA, not judged")
        others = sum(1 for item in items if item["kind"].startswith("other"))
        if others:
            notes.append(f"{net}: {others} wires of no width that the grid script draws, listed as other")
        if terminals.unpowered:
            notes.append(f"{net}: {terminals.unpowered} terminals of cells with no power in ir/{net}.tcl, taken at 0 mA")
        over = sum(1 for item in items if item["balance"] != "within")
        if over:
            notes.append(f"{net}: {over} items over the limit, see {report_path}")

    # Verdict
    over = balanced_over + len(unbalanced_over)
    bounds = [item for item in unbalanced_over if "bound" in item]
    shown = [item["solver_rail"] for item in unbalanced_over if "solver_rail" in item]
    lines = head
    lines += ["solver inputs (cells: every cell's power over the supply, at the scale)"] + solver_lines + [""]
    lines += [f"static IR drop of the cell terminals at {args.scale:g} x"] + drop_lines + [""]
    lines += [f"tap currents at {args.scale:g} x (solved current leaving each source box)"] + tap_lines + [""]
    lines += ["worst item per layer"] + layer_lines + [""]
    lines += ["worst item per kind"] + kind_lines + [""]
    lines += notes + [""]
    if over:
        lines += [f"items over the limit, worst first (mA at {args.scale:g} x; others and cells at the short node;"
                  f" bound in mA with its density and margin; solver's figure in mA/um)"]
        lines += over_lines + [""]
    if stretches:
        lines += [f"rail stretches between feeds (mA at {args.scale:g} x; feed voltages of the terminals near each)"]
        lines += stretch_lines + [""]
    lines.append(f"balanced items over the limit: {balanced_over}")
    lines.append(f"unbalanced items over the limit: {len(unbalanced_over)}, {len(bounds)} of them rail segments"
                 f" with a bound")
    lines.append("")
    lines.append(f"SUPPLY EM {'FAIL' if over else 'PASS'}: {over} items over the limit "
                 f"({balanced_over} balanced, {len(unbalanced_over)} unbalanced)")
    if unbalanced_over:
        if not balanced_over:
            lines.append("every item over the limit is unbalanced: the solver's currents break current balance there")
        missing = len(unbalanced_over) - len(bounds)
        if bounds:
            worst = max(bounds, key=lambda item: item["bound"][1])
            current, density, margin, _ = worst["bound"]
            verdict = "PASS" if not missing and all(item["bound"][2] >= 0 for item in bounds) else "FAIL"
            text = (f"bound from the rail feeds: worst {density:.3g} mA/um against {worst['limit']:g}"
                    f" ({current:.3g} mA, margin {margin:.1f}%), {verdict}")
        else:
            text = "bound from the rail feeds: none, FAIL"
        if missing:
            text += f", {missing} unbalanced items are no rail segment and have no bound"
        lines.append(text)
        if shown:
            gapped = [figure[1] for figure in shown if figure[4]]
            lines.append(f"solver's figure from instance voltages, not judged: worst {max(figure[1] for figure in shown):.3g}"
                         f" mA/um, {len(gapped)} of {len(shown)} spans across a gap in the solver's rail centre line")
    thin = []
    if args.min_margin is not None:
        thin = sorted(entry for entry in kind_margins if entry[0] < args.min_margin)
        if not kind_margins:
            raise CannotRun("no item of any kind to judge the margin on")
        lines.append("")
        lines.append(f"thinnest margin of each kind against {args.min_margin:g}%: "
                     + ", ".join(f"{net} {name} {margin:.1f}%" for margin, net, name in sorted(kind_margins)[:6]))
        if thin:
            lines.append(f"SUPPLY EM MARGIN FAIL: {len(thin)} kinds thinner than {args.min_margin:g}%: "
                         + ", ".join(f"{net} {name} {margin:.1f}%" for margin, net, name in thin))
        else:
            lines.append(f"SUPPLY EM MARGIN PASS: every kind keeps {args.min_margin:g}% or more")
    lines.append(f"run time {time.time() - started:.0f} s")
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return over + len(thin)


if __name__ == "__main__":
    main()
