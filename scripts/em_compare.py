#!/usr/bin/python3
"""Supply EM margins of two runs of make supply-em, item by item.

Items are the same where kind, layer and both ends agree. Every item of either run goes into the CSV with
its margin before and after, and the summary gives the worst margins by net and kind, the items that lost
the most, and any item over the limit after.
"""

import argparse
import csv
import glob
import os
import sys


def read(folder):
    items = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.em.csv")))
    if not paths:
        sys.exit(f"no *.em.csv in {folder}")
    for path in paths:
        net = os.path.basename(path)[:-len(".em.csv")]
        with open(path) as stream:
            for row in csv.DictReader(stream):
                key = (net, row["kind"], row["layer"], row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
                items[key] = float(row["margin_pct"])
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="supply-em folder of the start database")
    parser.add_argument("after", help="supply-em folder of the changed database")
    parser.add_argument("--csv", required=True, help="every item, before and after")
    parser.add_argument("--show", type=int, default=12)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)
    keys = sorted(set(before) | set(after))
    with open(args.csv, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["net", "kind", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "margin_before_pct",
                         "margin_after_pct", "change_pct"])
        for key in keys:
            old = before.get(key)
            new = after.get(key)
            change = f"{new - old:.1f}" if old is not None and new is not None else ""
            writer.writerow(list(key) + ["" if old is None else f"{old:.1f}", "" if new is None else f"{new:.1f}",
                                         change])

    both = [key for key in keys if key in before and key in after]
    print(f"items: {len(before)} before, {len(after)} after, {len(both)} in both, "
          f"{len(set(before) - set(after))} only before, {len(set(after) - set(before))} only after")
    print(f"{'net':<5} {'kind':<10} {'items':>8} {'worst before %':>15} {'worst after %':>14}")
    groups = sorted({(key[0], key[1]) for key in keys})
    for net, kind in groups:
        old = [value for key, value in before.items() if key[0] == net and key[1] == kind]
        new = [value for key, value in after.items() if key[0] == net and key[1] == kind]
        print(f"{net:<5} {kind:<10} {len(new):>8} {min(old) if old else float('nan'):>15.1f} "
              f"{min(new) if new else float('nan'):>14.1f}")
    changes = sorted(both, key=lambda key: after[key] - before[key])
    print(f"\nlargest losses of margin (points)")
    for key in changes[:args.show]:
        print(f"  {' '.join(key[:3])} ({key[3]} {key[4]})-({key[5]} {key[6]}): "
              f"{before[key]:.1f} -> {after[key]:.1f}")
    over = [key for key in after if after[key] < 0]
    print(f"\nitems over the limit after: {len(over)}")
    for key in sorted(over, key=lambda key: after[key])[:args.show]:
        print(f"  {' '.join(key[:3])} ({key[3]} {key[4]})-({key[5]} {key[6]}): {after[key]:.1f}")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
