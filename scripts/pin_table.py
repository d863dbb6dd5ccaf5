#!/usr/bin/env python3
"""Pin and supply tap tables of a routed DEF, as reStructuredText for the integration notes."""

import argparse
import collections
import csv
import re
import sys

# A bus that leaves a gap this wide along its edge is listed in parts
CLUSTER_GAP_UM = 100.0

EDGES = ("north", "east", "south", "west")
FRACTIONS = ("W/10", "3W/10", "W/2", "7W/10", "9W/10")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
PIN_LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_DIRECTION = re.compile(r"\+ DIRECTION (\w+)")


class TableError(Exception):
    pass


def read_def(path):
    """Die size in um and every pin shape as (name, direction, layer, x1, y1, x2, y2) in um."""
    units = None
    die = None
    pins = []
    declared = None
    in_pins = False
    text = ""
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise TableError(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA")
    if declared is None:
        raise TableError(f"{path}: no PINS section")

    blocks = [block for block in text.split(";\n") if block.strip()]
    for block in blocks:
        start = PIN_START.search(block)
        direction = PIN_DIRECTION.search(block)
        if not start or not direction:
            raise TableError(f"unparsed pin: {block.strip()[:120]}")
        name = start.group(1)
        ports = block.split("+ PORT")[1:] or [block]
        for port in ports:
            layers = PIN_LAYER.findall(port)
            places = PIN_PLACE.findall(port)
            if len(layers) != 1 or len(places) != 1:
                raise TableError(f"pin {name}: a port without exactly one shape and one placement")
            layer, x1, y1, x2, y2 = layers[0]
            x, y, orientation = places[0]
            if orientation != "N":
                raise TableError(f"pin {name}: orientation {orientation} is not handled")
            x, y = int(x), int(y)
            pins.append((name, direction.group(1).lower(), layer,
                         (x + int(x1)) / units, (y + int(y1)) / units,
                         (x + int(x2)) / units, (y + int(y2)) / units))
    names = {pin[0] for pin in pins}
    if len(names) != declared:
        raise TableError(f"{path}: {declared} pins declared, {len(names)} read")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return width, height, pins


def edge_of(shape, width, height):
    _, _, _, x1, y1, x2, y2 = shape
    touching = []
    if y2 >= height:
        touching.append("north")
    if x2 >= width:
        touching.append("east")
    if y1 <= 0:
        touching.append("south")
    if x1 <= 0:
        touching.append("west")
    if len(touching) != 1:
        raise TableError(f"pin {shape[0]} at ({x1}, {y1}) touches {len(touching)} die edges")
    return touching[0]


def bit_ranges(bits):
    if bits == [None]:
        return ""
    bits = sorted(bits)
    parts = []
    first = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        parts.append(str(first) if first == previous else f"{first}-{previous}")
        if bit is not None:
            first = previous = bit
    return ", ".join(parts)


def signal_rows(pins, width, height):
    """Per edge, one row per bus or part of a bus, by name: bus, span, bits, direction, layer, count."""
    groups = collections.defaultdict(list)
    for shape in pins:
        name, direction, layer = shape[:3]
        if name in ("VDD", "VSS"):
            continue
        edge = edge_of(shape, width, height)
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        along = (shape[3], shape[5]) if edge in ("north", "south") else (shape[4], shape[6])
        groups[(edge, bus, direction, layer)].append((along, bit))

    rows = collections.defaultdict(list)
    for (edge, bus, direction, layer), members in groups.items():
        members.sort()
        parts = [[members[0]]]
        for member in members[1:]:
            if member[0][0] - parts[-1][-1][0][1] > CLUSTER_GAP_UM:
                parts.append([member])
            else:
                parts[-1].append(member)
        for part in parts:
            bits = [bit for _, bit in part]
            rows[edge].append((bus, part[0][0][0], part[-1][0][1], bit_ranges(bits), direction, layer, len(part)))
    for edge in rows:
        rows[edge].sort()
    return rows


def read_currents(folder, net, sources):
    """Current into the grid at each source point, summed over the solver's resistors that end on it."""
    path = f"{folder}/{net}.current.csv"
    current = dict.fromkeys(sources, 0.0)
    touched = collections.Counter()
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6].strip() != "Current":
            raise TableError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                ends = ((row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                        (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000)))
                amps = float(row[6])
            except (ValueError, IndexError):
                raise TableError(f"{path} line {number}: unparsed {row}")
            for end in ends:
                if end in current:
                    current[end] += amps
                    touched[end] += 1
    missing = [source for source in sources if not touched[source]]
    if missing:
        raise TableError(f"{path}: no resistor ends on the tap points {missing}")
    return current


def tap_rows(pins, width, height, ir_folder):
    taps = collections.defaultdict(list)
    for shape in pins:
        if shape[0] in ("VDD", "VSS"):
            taps[shape[0]].append(shape)
    if set(taps) != {"VDD", "VSS"}:
        raise TableError("the DEF lacks a VDD or VSS pin")
    rows = []
    for net in ("VDD", "VSS"):
        by_tap = collections.defaultdict(list)
        for shape in taps[net]:
            centre = (shape[3] + shape[5]) / 2
            fraction = round(centre / width * 10)
            if fraction not in (1, 3, 5, 7, 9):
                raise TableError(f"{net} pin at x {centre:.2f} is near no tap position")
            by_tap[fraction].append(shape)
        if sorted(by_tap) != [1, 3, 5, 7, 9]:
            raise TableError(f"{net} has taps at {sorted(by_tap)} tenths of the width, not five")
        currents = None
        if ir_folder:
            points = [("TopMetal1", round((s[3] + s[5]) / 2 * 1000), round((s[4] + s[6]) / 2 * 1000))
                      for s in taps[net] if s[2] == "TopMetal1"]
            currents = read_currents(ir_folder, net, points)
        for fraction in sorted(by_tap):
            shapes = by_tap[fraction]
            edges = {edge_of(shape, width, height) for shape in shapes}
            layers = {shape[2] for shape in shapes}
            if len(edges) != 1 or len(layers) != 1:
                raise TableError(f"{net} tap at {fraction}/10 lies on several edges or layers")
            row = [net, FRACTIONS[(fraction - 1) // 2], edges.pop(), layers.pop(),
                   min(s[3] for s in shapes), max(s[5] for s in shapes),
                   min(s[4] for s in shapes), max(s[6] for s in shapes), len(shapes)]
            if currents is not None:
                row.append(sum(currents[("TopMetal1", round((s[3] + s[5]) / 2 * 1000),
                                         round((s[4] + s[6]) / 2 * 1000))] for s in shapes))
            rows.append(row)
    return rows


def list_table(header, rows, caption=""):
    lines = [f".. list-table::{' ' + caption if caption else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--ir", help="folder with VDD.current.csv and VSS.current.csv of a static grid solve")
    parser.add_argument("--run", help="name of the run, added to each table's caption")
    arguments = parser.parse_args()
    try:
        width, height, pins = read_def(arguments.def_path)
        rows = signal_rows(pins, width, height)
        taps = tap_rows(pins, width, height, arguments.ir)
    except TableError as error:
        print(f"PIN TABLE FAIL: {error}", file=sys.stderr)
        return 1

    suffix = f", {arguments.run}" if arguments.run else ""
    print(f"die {width:.2f} x {height:.2f} um, {len({pin[0] for pin in pins})} pins, from {arguments.def_path}\n")
    for edge in EDGES:
        if not rows[edge]:
            continue
        coordinate = "x" if edge in ("north", "south") else "y"
        body = [[f"``{bus}``", bits, direction, layer, count, f"{low:.2f} to {high:.2f}"]
                for bus, low, high, bits, direction, layer, count in rows[edge]]
        print(list_table(["Port", "Bits", "Dir", "Layer", "Pins", f"Span in {coordinate} (um)"], body,
                         f"{edge.capitalize()} edge{suffix}"))

    header = ["Net", "Tap", "Edge", "Layer", "x (um)", "y (um)", "Shapes"]
    body = []
    for row in taps:
        cells = [row[0], row[1], row[2], row[3], f"{row[4]:.2f} to {row[5]:.2f}", f"{row[6]:.2f} to {row[7]:.2f}",
                 row[8]]
        if arguments.ir:
            cells.append(f"{row[9] * 1000:.1f}")
        body.append(cells)
    if arguments.ir:
        header.append("Current (mA)")
    print(list_table(header, body, f"Supply taps{suffix}"))
    if arguments.ir:
        for net in ("VDD", "VSS"):
            total = sum(row[9] for row in taps if row[0] == net)
            print(f"{net} taps {total * 1000:.1f} mA in all, from {arguments.ir}/{net}.current.csv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
