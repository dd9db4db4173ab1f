#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, counted through its own hierarchy."""

import argparse
import re
import sys

THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
# Taps, fillers and decaps carry no logic, so they stay out of the share.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+" + NAME)
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+(?:#\s*\(.*?\)\s*)?" + NAME + r"\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule", "parameter"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if current is None or line.lstrip().startswith("endmodule"):
                if line.lstrip().startswith("endmodule"):
                    current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append(match.group(1))
    return modules


def count(modules, name, totals, others, memo):
    if name in memo:
        for key, value in memo[name][0].items():
            totals[key] = totals.get(key, 0) + value
        for key, value in memo[name][1].items():
            others[key] = others.get(key, 0) + value
        return
    own_totals = {}
    own_others = {}
    for master in modules[name]:
        if master in modules:
            count(modules, master, own_totals, own_others, memo)
            continue
        match = CELL_NAME.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavour = THRESHOLDS[match.group(1)]
            own_totals[flavour] = own_totals.get(flavour, 0) + 1
        else:
            own_others[master] = own_others.get(master, 0) + 1
    memo[name] = (own_totals, own_others)
    count(modules, name, totals, others, memo)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module of the level; default: the one no other module instantiates")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if not modules:
        print(f"FAIL {args.netlist}: no module")
        return 1
    top = args.top
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            print(f"FAIL {args.netlist}: give --top, the roots are {roots}")
            return 1
        top = roots[0]
    if top not in modules:
        print(f"FAIL {args.netlist}: no module {top}")
        return 1

    totals = {}
    others = {}
    count(modules, top, totals, others, {})
    cells = sum(totals.values())
    if cells == 0:
        print(f"FAIL {top}: no standard cell in {args.netlist}")
        return 1
    share = {flavour: 100.0 * totals.get(flavour, 0) / cells for flavour in ("SLVT", "LVT", "RVT")}
    print(f"{top}: {cells} cells, " + ", ".join(f"{flavour} {totals.get(flavour, 0)} ({share[flavour]:.1f}%)"
                                                for flavour in ("SLVT", "LVT", "RVT")))
    left_out = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
    if left_out:
        print(f"{top}: not counted: {left_out}")
    if share["SLVT"] > args.limit:
        print(f"FAIL {top}: SLVT {share['SLVT']:.1f}% is over {args.limit:g}%")
        return 1
    print(f"PASS {top}: SLVT {share['SLVT']:.1f}%, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
