#!/usr/bin/python3
"""Core utilization of a layout: cell and macro area over core area, from a DEF and its LEFs."""

import argparse
import re
import sys


class CannotRun(Exception):
    pass


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"\bCLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append(tuple(int(v) for v in match.groups()[1:]))
    row_lines = len(re.findall(r"^ROW\s", text, re.M))
    if not rows or len(rows) != row_lines:
        raise CannotRun(f"{path}: {len(rows)} of {row_lines} rows understood")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: {len(components)} components understood, {section.group(1)} declared")
    return units, rows, components


def core_box(rows, site_height):
    """Core as the box around the rows; rows are cut around macros, but reach every core edge."""
    x1 = min(r[0] for r in rows)
    y1 = min(r[1] for r in rows)
    x2 = max(r[0] + r[2] * r[4] for r in rows)
    y2 = max(r[1] for r in rows) + site_height
    return x1, y1, x2, y2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--site-height", type=float, default=3.78)
    parser.add_argument("--core", nargs=4, type=float, help="core box in um, when rows do not reach every edge")
    parser.add_argument("--min", type=float, help="fail below this utilization in percent")
    parser.add_argument("--max", type=float, help="fail above this utilization in percent")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        units, rows, components = read_def(args.def_path)
    except (CannotRun, OSError) as error:
        print(f"FAIL cannot run: {error}")
        return 2
    if args.core:
        x1, y1, x2, y2 = args.core
    else:
        x1, y1, x2, y2 = (v / units for v in core_box(rows, args.site_height * units))
    core_area = (x2 - x1) * (y2 - y1)

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    missing = set()
    for _, master in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
        else:
            cell_area += width * height
            cells += 1
    if missing:
        print(f"FAIL no LEF size for {', '.join(sorted(missing))}")
        return 2

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core_um        {x2 - x1:.2f} x {y2 - y1:.2f}")
    print(f"core_area_um2  {core_area:.0f}")
    print(f"cells          {cells}")
    print(f"cell_area_um2  {cell_area:.0f}")
    print(f"macro_area_um2 {macro_area:.0f}")
    print(f"utilization    {utilization:.2f} %")
    if args.min is not None and utilization < args.min:
        print(f"FAIL utilization {utilization:.2f} % below {args.min} %")
        return 1
    if args.max is not None and utilization > args.max:
        print(f"FAIL utilization {utilization:.2f} % above {args.max} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
