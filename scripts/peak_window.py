#!/usr/bin/env python3
"""Peak window of the workload run, from the cycles that tests/peak_window/srs_peak_window.sv prints.

The window runs from the clk edge that takes the first header of the second tile to the edge that takes the
last output beat of the last tile. The bench counts one cycle at each falling edge (the n-th at n periods),
and the rising edge that takes a beat comes half a period later. With --config, the window must equal the
[power] from_ns and to_ns of that sign-off configuration (or of a file that it includes).
"""
import argparse
import re
import sys
import tomllib

LINE = re.compile(r"^PEAK_WINDOW (header|last) (\d+) cycle (\d+)$")


def fail(message):
    print(f"PEAK WINDOW FAIL: {message}")
    sys.exit(1)


def power_section(path, seen=()):
    """The [power] table of a sign-off configuration, from the file itself or from the files it includes
    (paths from the project root, which is the working folder)."""
    if path in seen:
        fail(f"{path} includes itself")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if "power" in config:
        return config["power"]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        power = power_section(name, seen + (path,))
        if power:
            return power
    return {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="output of the wrapped workload run")
    parser.add_argument("--period-ns", type=float, default=6.25)
    parser.add_argument("--tiles", type=int, default=4, help="tiles the workload run holds")
    parser.add_argument("--config", help="sign-off configuration whose [power] window must match")
    args = parser.parse_args()

    events = {"header": {}, "last": {}}
    passed = False
    try:
        with open(args.log) as handle:
            for line in handle:
                line = line.strip()
                if line == "BENCH PASS":
                    passed = True
                match = LINE.match(line)
                if match:
                    events[match.group(1)][int(match.group(2))] = int(match.group(3))
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if not passed:
        fail("the run did not end in BENCH PASS")
    for kind in ("header", "last"):
        if sorted(events[kind]) != list(range(args.tiles)):
            fail(f"{len(events[kind])} {kind} cycles for {args.tiles} tiles")
    half = args.period_ns / 2
    start = events["header"][1] * args.period_ns + half
    end = events["last"][args.tiles - 1] * args.period_ns + half
    if end <= start:
        fail(f"the window ends at {end} ns, before its start at {start} ns")
    print(f"header of tile 1 taken at cycle {events['header'][1]}, last beat of tile {args.tiles - 1} at cycle "
          f"{events['last'][args.tiles - 1]}")
    print(f"from_ns = {start}")
    print(f"to_ns = {end}")
    if args.config:
        power = power_section(args.config)
        stated = (power.get("from_ns"), power.get("to_ns"))
        if stated != (start, end):
            fail(f"{args.config} states the window {stated[0]} to {stated[1]} ns, the run gives {start} to {end} ns")
        print(f"PEAK WINDOW PASS: {args.config} states this window")


if __name__ == "__main__":
    main()
