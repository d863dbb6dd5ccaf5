#!/usr/bin/python3
"""Removes the *D_NET section of one loaded net from a SPEF file, which leaves that net without parasitics."""

import argparse
import os
import sys


def resolve(name, name_map, delimiter):
    """Plain name of a net, port or instance pin, written as instance/pin."""
    if name.startswith("*") and delimiter in name:
        instance, pin = name.split(delimiter, 1)
        return f"{name_map.get(instance, instance)}/{pin}"
    return name_map.get(name, name)


def connections(section):
    """(kind, name, direction) of each line of the *CONN part of a section."""
    found = []
    inside = False
    for line in section:
        words = line.split()
        if not words:
            continue
        if words[0] == "*CONN":
            inside = True
        elif inside and words[0] in ("*P", "*I") and len(words) >= 3:
            found.append((words[0], words[1], words[2]))
        elif inside:
            break
    return found


def net_facts(conns):
    """Loads (cell inputs and output ports), cell input loads alone, and the driving cell pin or None."""
    cell_loads = sum(1 for kind, _, direction in conns if kind == "*I" and direction in ("I", "B"))
    port_loads = sum(1 for kind, _, direction in conns if kind == "*P" and direction in ("O", "B"))
    drivers = [name for kind, name, direction in conns if kind == "*I" and direction == "O"]
    return cell_loads + port_loads, cell_loads, drivers[0] if drivers else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("--net", help="net to remove, as the design names it; by default the first net "
                        "from a cell's output to another cell's input")
    args = parser.parse_args()

    name_map = {}
    delimiter = ":"
    dropped = None
    section = None
    in_map = False
    after_drop = False
    temporary = args.spef_out + ".new"
    with open(args.spef_in) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if after_drop:
                after_drop = False
                if not words:
                    continue
            if section is not None:
                section.append(line)
                if words and words[0] == "*END":
                    net = resolve(section[0].split()[1], name_map, delimiter)
                    loads, cell_loads, driver = net_facts(connections(section))
                    if args.net is not None:
                        chosen = net.replace("\\", "") == args.net.replace("\\", "")
                    else:
                        chosen = driver is not None and cell_loads > 0
                    if dropped is None and chosen and loads > 0:
                        driver_name = resolve(driver, name_map, delimiter) if driver else "a port"
                        dropped = (net, driver_name, loads, len(section))
                        after_drop = True
                    else:
                        target.writelines(section)
                    section = None
                continue
            if words and words[0] == "*D_NET":
                in_map = False
                section = [line]
                continue
            if words and words[0] == "*DELIMITER" and len(words) > 1:
                delimiter = words[1]
            if words and words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and len(words) == 2 and words[0][1:].isdigit():
                name_map[words[0]] = words[1]
            elif in_map and words and words[0].startswith("*"):
                in_map = False
            target.write(line)
    if section is not None:
        os.remove(temporary)
        sys.exit(f"{args.spef_in}: the last *D_NET section has no *END")
    if dropped is None:
        os.remove(temporary)
        wanted = f"no loaded net {args.net}" if args.net else "no net from a cell's output to another cell's input"
        sys.exit(f"{args.spef_in}: {wanted}")
    os.replace(temporary, args.spef_out)
    net, driver, loads, lines = dropped
    print(f"removed the *D_NET section of {net} ({lines} lines, driver {driver}, {loads} loads)")


if __name__ == "__main__":
    main()
