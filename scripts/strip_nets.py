#!/usr/bin/env python3
"""Signal trees of one level by placed length, with the buffers that a repeater spacing asks for."""

import argparse
import re
from collections import Counter

from buffer_report import REPAIR, CLOCK, Netlist, fail, hpwl, read_def, read_lef, table

CLOCK_PINS = re.compile(r"^(CLK|wclk|rclk|\w*_clk)$")
BANDS = [25, 50, 100, 200, 400, float("inf")]


def is_clock_load(netlist, term):
    instance, pin = term
    if instance is None:
        return False
    return bool(CLOCK_PINS.match(pin)) or bool(CLOCK.search(instance))


def signal_trees(netlist):
    """Every driver that is not a buffer, with its loads behind any repair, hold or port buffers.
    Clock nets, tie nets and unloaded outputs are left out."""
    trees = []
    skipped = Counter()
    for net, driver in netlist.driver.items():
        instance = driver[0]
        if netlist.is_buffer(instance):
            continue
        if instance is not None:
            master = netlist.master(instance)
            if master.name.startswith("TIE"):
                skipped["tie"] += 1
                continue
            if CLOCK.search(instance) or "GCLK" in master.pins:
                skipped["clock"] += 1
                continue
        loads, buffers = [], 0
        todo = [net]
        while todo:
            current = todo.pop()
            for term in netlist.loads[current]:
                if netlist.is_buffer(term[0]):
                    buffers += 1 if REPAIR.match(term[0]) else 0
                    todo.extend(netlist.output_nets(term[0]))
                else:
                    loads.append(term)
        if not loads:
            skipped["no load"] += 1
            continue
        if any(is_clock_load(netlist, term) for term in loads):
            skipped["clock"] += 1
            continue
        length = hpwl([netlist.position(term) for term in [driver] + loads])
        trees.append((length, len(loads), buffers))
    return trees, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the technology, cells, macros and partition")
    parser.add_argument("--spacing", type=float, action="append", default=[],
                        help="repeater spacing in um; a tree takes one repeater for each whole spacing of its length")
    parser.add_argument("--driver-limit", type=float,
                        help="length in um above which a tree also takes a buffer beside its driver")
    parser.add_argument("--label", default="", help="run label for the report")
    args = parser.parse_args()
    if any(spacing <= 0 for spacing in args.spacing):
        fail("a spacing must be positive")
    if args.driver_limit is not None and not args.spacing:
        fail("--driver-limit needs a --spacing")

    masters = read_lef(args.lef)
    design = read_def(args.def_path)
    unplaced = [name for name, (*_, orient) in design.components.items() if orient is None]
    if unplaced:
        fail(f"{len(unplaced):,} components of {args.def_path} are not placed, such as {unplaced[0]}")
    netlist = Netlist(design, masters)
    trees, skipped = signal_trees(netlist)
    if not trees:
        fail(f"no signal trees in {args.def_path}")

    label = f" ({args.label})" if args.label else ""
    print(f"{design.name}{label}: {args.def_path}")
    print(f"{len(trees):,} signal trees, buffers taken out; left out: "
          + ", ".join(f"{count:,} {kind}" for kind, count in sorted(skipped.items())))

    rows = []
    lower = 0
    allowances = Counter()
    for limit in BANDS:
        band = [tree for tree in trees if lower <= tree[0] < limit]
        span = f"{lower}-{limit}" if limit != float("inf") else f"{lower} up"
        fanout = sorted(loads for _, loads, _ in band)
        row = [span, f"{len(band):,}", f"{sum(length for length, _, _ in band) / 1000:.1f}",
               f"{fanout[len(fanout) // 2] if fanout else 0}", f"{sum(buffers for *_, buffers in band):,}"]
        for spacing in args.spacing:
            repeaters = sum(int(length // spacing) for length, _, _ in band)
            if args.driver_limit is not None:
                repeaters += sum(1 for length, _, _ in band if length > args.driver_limit)
            allowances[spacing] += repeaters
            row.append(f"{repeaters:,}")
        rows.append(row)
        lower = limit
    rows.append(["all", f"{len(trees):,}", f"{sum(length for length, _, _ in trees) / 1000:.1f}", "",
                 f"{sum(buffers for *_, buffers in trees):,}"] + [f"{allowances[spacing]:,}" for spacing in args.spacing])
    print("\nSignal trees by placed length (HPWL of the driver and its loads)")
    if args.driver_limit is not None:
        print(f"buffers: one beside the driver of each tree over {args.driver_limit:g} um, "
              f"and one repeater for each whole spacing")
    table(rows, ["HPWL um", "trees", "total mm", "median loads", "repair buffers in DEF"]
          + [f"buffers at {spacing:g} um" for spacing in args.spacing])


if __name__ == "__main__":
    main()
