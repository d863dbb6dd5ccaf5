#!/usr/bin/env python3
"""Congestion map of a global route: a PNG of the die and the overflow of each macro channel."""

import argparse
import re
import struct
import sys
import zlib

TILE_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO_SIZES = {TILE_MACRO: (596.48, 118.78), BANK_MACRO: (702.83, 136.97)}


def read_macros(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(RM_\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        w, h = MACRO_SIZES[master]
        x, y = int(x) / units, int(y) / units
        macros.append((name, master, orient, (x, y, x + w, y + h)))
    return die, macros


def read_congestion(path):
    """Boxes of congested global-route cells, with the layer and the overflow when the report gives them."""
    boxes = []
    text = open(path).read()
    for block in re.split(r"\n(?=violation type:)", text):
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", block)
        if not box:
            continue
        layer = re.search(r"on Layer (\S+)", block)
        overflow = re.search(r"overflow[^\d-]*(-?\d+)", block, re.I)
        boxes.append((tuple(float(v) for v in box.groups()),
                      layer.group(1) if layer else "-",
                      int(overflow.group(1)) if overflow else 1))
    return boxes


def channels(macros):
    """Channel boxes between facing macros: an N macro directly above an FS macro of the same column."""
    found = []
    uppers = [m for m in macros if m[2] == "N"]
    lowers = [m for m in macros if m[2] == "FS"]
    for name, master, _, up in uppers:
        below = [m for m in lowers if abs(m[3][0] - up[0]) < 1 and m[3][3] <= up[1] and up[1] - m[3][3] < 200]
        if below:
            low = max(below, key=lambda m: m[3][3])[3]
            kind = "tile" if master == TILE_MACRO else "bank"
            found.append((kind, name, (up[0], low[3], up[2], up[1])))
    return found


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
    args = parser.parse_args()

    die, macros = read_macros(args.def_path)
    boxes = read_congestion(args.congestion)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    heat = [[0] * width for _ in range(height)]
    for (x1, y1, x2, y2), _, overflow in boxes:
        for py in range(max(0, int(y1 / args.scale)), min(height, int(y2 / args.scale) + 1)):
            row = heat[py]
            for px in range(max(0, int(x1 / args.scale)), min(width, int(x2 / args.scale) + 1)):
                row[px] += max(1, overflow)
    peak = max((max(r) for r in heat), default=0) or 1

    pixels = []
    for py in range(height - 1, -1, -1):
        y = py * args.scale
        line = bytearray()
        for px in range(width):
            x = px * args.scale
            value = heat[py][px] / peak
            colour = [24, 24, 40]
            for _, _, _, (mx1, my1, mx2, my2) in macros:
                if mx1 <= x <= mx2 and my1 <= y <= my2:
                    edge = min(x - mx1, mx2 - x, y - my1, my2 - y) < args.scale * 1.5
                    colour = [200, 200, 200] if edge else [70, 90, 70]
                    break
            if value > 0:
                colour = [int(255 * min(1, 0.4 + value)), int(200 * (1 - value)), 0]
            line.extend(colour)
        pixels.append(line)
    write_png(args.png, width, height, pixels)

    print(f"congested cells {len(boxes)}")
    print(f"{'channel':8} {'above':40} {'congested':>9}")
    for kind, name, (x1, y1, x2, y2) in channels(macros):
        inside = [b for b in boxes if b[0][0] < x2 and b[0][2] > x1 and b[0][1] < y2 and b[0][3] > y1]
        print(f"{kind:8} {name:40} {len(inside):9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
