"""Map of the spare clusters on a placed or routed DEF, as a PNG; with --used, the spares that a metal-only
change takes are drawn in their own colour, and --area draws a part of the die."""

import argparse
import re
import struct
import zlib

import numpy as np

COLOURS = {
    "background": (16, 16, 16),
    "core": (40, 40, 48),
    "cells": (90, 110, 150),
    "macro": (150, 150, 150),
    "spare": (240, 60, 40),
    "used": (80, 250, 80),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    body = text[start:text.index("END COMPONENTS", start)]
    cells = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in pattern.finditer(body):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"spare map: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / units, int(y) / units, width, height))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--used", help="list of spares in use (CSV, instance name first)")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as handle:
            next(handle)
            used = {line.split(",")[0] for line in handle if line.strip()}
    die, cells = read_def(args.def_path, lef_sizes(args.lef))
    missing = used - {name for name, *_ in cells}
    if missing:
        raise SystemExit(f"spare map: spares in use not in the DEF: {sorted(missing)[:5]}")
    margin = 2.0
    if args.area:
        margin *= (args.area[2] - args.area[0]) / (die[2] - die[0])
        die = args.area
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]
    density = np.zeros((height, args.width))

    def box(x, y, w, h):
        x0 = int((x - die[0]) * scale)
        y0 = height - 1 - int((y + h - die[1]) * scale)
        x1 = max(x0 + 1, int((x + w - die[0]) * scale))
        y1 = max(y0 + 1, height - 1 - int((y - die[1]) * scale))
        if x1 <= 0 or y1 <= 0 or x0 >= args.width or y0 >= height:
            return slice(0, 0), slice(0, 0)
        return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, args.width))

    spares = []
    for name, master, x, y, w, h in cells:
        if master.startswith("RM_"):
            image[box(x, y, w, h)] = COLOURS["macro"]
        elif name.startswith("spare_"):
            spares.append((x, y, w, h, name in used))
        elif "fill" not in master and "decap" not in master:
            density[box(x, y, w, h)] += w * h * scale * scale / max(1, int(w * scale) * int(h * scale) or 1)
    shade = np.clip(density / max(density.max(), 1e-9), 0, 1)[..., None]
    open_area = np.all(image == COLOURS["background"], axis=2)[..., None]
    cell_colour = np.array(COLOURS["cells"]) * shade + np.array(COLOURS["core"]) * (1 - shade)
    image = np.where(open_area, cell_colour, image).astype(np.uint8)
    for x, y, w, h, in_use in sorted(spares, key=lambda spare: spare[4]):
        image[box(x - margin, y - margin, w + 2 * margin, h + 2 * margin)] = COLOURS["used" if in_use else "spare"]
    write_png(args.png, image)
    print(f"spare map: {len(spares)} spare cells of {len(cells)} placed, "
          f"{sum(1 for spare in spares if spare[4])} in use, {args.png}")


if __name__ == "__main__":
    main()
