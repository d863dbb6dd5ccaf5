#!/usr/bin/python3
"""Point a patched copy of the design at its own files.

Sign-off and the simulator read paths from the project's root, so every path in the copy's design.json that
names a file of the copy gets the copy's folder in front, and so does the bench's folder of test cases.
"""

import argparse
import json
import os
import sys


def relocate(value, root, prefix):
    if isinstance(value, str):
        if os.path.exists(os.path.join(root, value)):
            return f"{prefix}/{value}"
        return value
    if isinstance(value, list):
        return [relocate(item, root, prefix) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, root, prefix) if key != "top" else item for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", help="the copy's folder, relative to the project's root")
    parser.add_argument("--cases", default="tests/cases/", help="folder of test cases that the bench opens")
    args = parser.parse_args()

    path = os.path.join(args.copy, "design.json")
    design = json.load(open(path))
    moved = relocate(design, args.copy, args.copy.rstrip("/"))
    with open(path, "w") as out:
        json.dump(moved, out, indent=2)
        out.write("\n")

    bench_files = moved["bench"]["files"]
    changed = 0
    for name in bench_files:
        text = open(name).read()
        if f'"{args.cases}' in text:
            text = text.replace(f'"{args.cases}', f'"{args.copy.rstrip("/")}/{args.cases}')
            with open(name, "w") as out:
                out.write(text)
            changed += 1
    if changed == 0:
        sys.exit(f"no bench file of {args.copy} opens {args.cases}")
    print(f"relocated {path} and {changed} bench file(s)")


if __name__ == "__main__":
    main()
