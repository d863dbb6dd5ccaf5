#!/usr/bin/python3
"""Chain lengths for the scan shift testbench, read from the stitching report."""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) domain (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$")
MEMBER = re.compile(r"^  (\S+)$")


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                index, domain, length, port_in, port_out = header.groups()
                if not (int(index) == int(port_in) == int(port_out) == len(chains)):
                    sys.exit(f"{path}:{number}: chain {index} is out of order or on other ports")
                chains.append({"domain": domain, "length": int(length), "members": []})
                continue
            member = MEMBER.match(line)
            if member and chains:
                chains[-1]["members"].append(member.group(1))
                continue
            sys.exit(f"{path}:{number}: unexpected line: {line!r}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="chain report of the stitching step")
    parser.add_argument("output", help="hex file, one chain length a line")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    chains = read_chains(args.report)
    if len(chains) != args.chains:
        sys.exit(f"{args.report}: {len(chains)} chains, expected {args.chains}")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["members"]) or chain["length"] == 0:
            sys.exit(f"{args.report}: chain {index} states length {chain['length']} "
                     f"but lists {len(chain['members'])} flops")

    with open(args.output, "w") as output:
        for chain in chains:
            output.write(f"{chain['length']:04x}\n")
    total = sum(chain["length"] for chain in chains)
    longest = max(chain["length"] for chain in chains)
    print(f"scan chains: {len(chains)}, {total} flops, longest {longest}")


if __name__ == "__main__":
    main()
