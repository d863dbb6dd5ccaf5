#!/usr/bin/env python3
"""Footprint of two abstracts: the macro's SIZE and its PIN sections, compared.

Each PIN section is compared by name and place in the pin order, DIRECTION, USE and the layers and
rectangles of its PORTs. Antenna figures are read but not compared: they describe the wiring inside the
block, which a new layout changes without changing the footprint. OBS is not compared either.
"""
import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} MACRO sections, expected one")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        ports = []
        for port in re.finditer(r"PORT\n(.*?)\n\s*END", body, re.S):
            layer = None
            shapes = []
            for line in port.group(1).splitlines():
                line = line.strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith("RECT"):
                    shapes.append((layer, tuple(round(float(value), 3) for value in line.split()[1:5])))
                elif line:
                    raise Unreadable(f"{path}: pin {name}: unread PORT line '{line}'")
            ports.append(tuple(shapes))
        if not ports:
            raise Unreadable(f"{path}: pin {name} has no PORT")
        pins.append((name, direction.group(1) if direction else None, use.group(1) if use else None, ports))
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins) or not pins:
        raise Unreadable(f"{path}: {declared} PIN lines, {len(pins)} sections read")
    return macros[0], (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="abstract of the release to replace")
    parser.add_argument("candidate", help="new abstract")
    args = parser.parse_args()
    try:
        ref_name, ref_size, ref_pins = read_abstract(args.reference)
        new_name, new_size, new_pins = read_abstract(args.candidate)
    except Unreadable as error:
        print(f"LEF COMPARE FAIL: cannot run: {error}")
        sys.exit(2)

    faults = []
    if ref_name != new_name:
        faults.append(f"macro {new_name}, reference {ref_name}")
    if ref_size != new_size:
        faults.append(f"SIZE {new_size[0]} BY {new_size[1]}, reference {ref_size[0]} BY {ref_size[1]}")
    ref_order = [pin[0] for pin in ref_pins]
    new_order = [pin[0] for pin in new_pins]
    if ref_order != new_order:
        missing = sorted(set(ref_order) - set(new_order))
        added = sorted(set(new_order) - set(ref_order))
        faults.append(f"pin order differs; missing {missing[:5]}, added {added[:5]}")
    reference = {pin[0]: pin for pin in ref_pins}
    shapes = 0
    for name, direction, use, ports in new_pins:
        if name not in reference:
            continue
        _, ref_direction, ref_use, ref_ports = reference[name]
        if (direction, use) != (ref_direction, ref_use):
            faults.append(f"pin {name}: {direction} {use}, reference {ref_direction} {ref_use}")
        if sorted(ports) != sorted(ref_ports):
            faults.append(f"pin {name}: port shapes differ")
        shapes += sum(len(port) for port in ports)

    print(f"reference {args.reference}: {ref_name}, SIZE {ref_size[0]} BY {ref_size[1]}, {len(ref_pins)} pins")
    print(f"candidate {args.candidate}: {new_name}, SIZE {new_size[0]} BY {new_size[1]}, {len(new_pins)} pins, "
          f"{shapes} port shapes")
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"LEF COMPARE FAIL: {len(faults)} differences in SIZE and PIN sections")
        sys.exit(1)
    print("LEF COMPARE PASS: SIZE, pin order, directions, uses and port shapes are equal")


if __name__ == "__main__":
    main()
