#!/usr/bin/env python3
"""Scan port and length of every chain of the top, from the layout flow's chain reports."""

import argparse
import re
import sys

LINE = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops")


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line)
            if match:
                chains[int(match.group(1))] = int(match.group(3))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="chain report of the top")
    parser.add_argument("--partition", required=True, help="chain report of the partition")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--ports", type=int, default=60, help="scan ports of the top")
    parser.add_argument("output")
    args = parser.parse_args()

    top = read_report(args.top)
    partition = read_report(args.partition)
    per_copy = len(partition)
    lengths = {}
    for copy in range(args.copies):
        for chain, length in partition.items():
            lengths[copy * per_copy + chain] = length
    for port, length in top.items():
        if port in lengths:
            print(f"FAIL top chain {port} takes a partition's scan port")
            return 1
        lengths[port] = length

    missing = [port for port in range(args.ports) if port not in lengths]
    if missing or not per_copy:
        print(f"FAIL no chain on scan ports {missing}")
        return 1
    with open(args.output, "w") as output:
        for port in sorted(lengths):
            output.write(f"{port} {lengths[port]}\n")
    print(f"{len(lengths)} chains, {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
