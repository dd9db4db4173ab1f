#!/usr/bin/env python3
"""Placed cells of the partition and the top by the flow step that added them."""

import argparse
import re
import sys

PLANNED_BLOCK = 133176

# Kinds by master, then by the instance names that the flow scripts and the tools give
PHYSICAL = [("taps and end caps", re.compile(r"^TAPCELL")), ("decaps", re.compile(r"^DECAP")),
            ("fill", re.compile(r"^FILLER"))]
ADDED = [
    ("scan output inverters", re.compile(r"_inverter$")),
    ("hold buffers", re.compile(r"^(hold\d+|eco_hold_\d+)$")),
    ("clock tree", re.compile(r"^(clkbuf_|clock_(trunk|partitions|branch_delay_\d+$)|clock_port_\d+$|clone_\d+_.*clock_mux)"
                              r"|_clock_buffer$|_copy\d+$|_test_delay_\d+$|^test_clock_")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^port_buffer\d*$|_port_buffer\d*$|^scan_out_\d+_buffer$|^scan_en_buffer\d*$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|clkgate_enable)\d+$|^slew_buffer\d*$")),
    ("restructured gates", re.compile(r"^(remap|clone)\d+$")),
    ("tie cells", re.compile(r"^TIE")),
]
PLACED_KINDS = ["logic from synthesis"] + [kind for kind, _ in ADDED] + ["other"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_components(path):
    design = None
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not components:
        sys.exit(f"error: no components in {path}")
    return design, components


def read_netlist(path, module):
    """Standard-cell instances of one module, by name, and the other instances by master."""
    cells = set()
    blocks = {}
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["module"]:
                inside = re.match(r"module\s+\\?([\w$]+)", line.strip()).group(1) == module
            elif words[:1] == ["endmodule"]:
                inside = False
            elif inside:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                    master, name = match.group(1), match.group(2).lstrip("\\")
                    if "_ASAP7_" in master:
                        cells.add(name)
                    else:
                        blocks[name] = master
    if not cells:
        sys.exit(f"error: no cells of module {module} in {path}")
    return cells, blocks


def classify(components, synthesized, blocks):
    counts = dict.fromkeys(PLACED_KINDS + [kind for kind, _ in PHYSICAL], 0)
    others = []
    placed_logic = set()
    for name, master in components:
        if name in blocks:
            continue
        physical = [kind for kind, pattern in PHYSICAL if pattern.match(master)]
        if physical:
            counts[physical[0]] += 1
            continue
        if name in synthesized:
            counts["logic from synthesis"] += 1
            placed_logic.add(name)
            continue
        added = [kind for kind, pattern in ADDED if pattern.search(name) or (kind == "tie cells" and pattern.match(master))]
        if added:
            counts[added[0]] += 1
        else:
            counts["other"] += 1
            others.append(name)
    return counts, others, len(synthesized - placed_logic)


def level(label, def_path, netlist_path):
    design, components = read_components(def_path)
    synthesized, blocks = read_netlist(netlist_path, design)
    counts, others, removed = classify(components, synthesized, blocks)
    placed = sum(counts[kind] for kind in PLACED_KINDS)
    for name in others[:5]:
        print(f"{label}: unclassified {name}", file=sys.stderr)
    return {"design": design, "counts": counts, "placed": placed, "synthesized": len(synthesized),
            "removed": removed, "blocks": blocks}


HOLD = re.compile(r"^(hold\d+|eco_hold_\d+)$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


def hold_stages(stages):
    """Hold buffers first seen at each stage, from the stage DEFs in order."""
    seen = set()
    found = []
    for label, path in stages:
        _, components = read_components(path)
        names = {name for name, _ in components if HOLD.match(name)}
        found.append((label, len(names - seen)))
        seen |= names
    return found


def hold_loads(netlist_path, module):
    """What each chain of hold buffers pads: the pin it ends on, and the register's group, as
    (group, pin) with the number of hold buffers, shared out where a chain ends on several pins."""
    with open(netlist_path) as text:
        body = text.read()
    start = re.search(rf"module\s+\\?{re.escape(module)}\b", body)
    if not start:
        sys.exit(f"error: no module {module} in {netlist_path}")
    body = body[start.end():body.index("endmodule", start.end())]
    cells = {}
    driver = {}
    loads = {}
    for master, name, connections in CELL.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        pins = [(pin, net.strip()) for pin, net in CONNECTION.findall(connections)]
        cells[name] = pins
        for pin, net in pins:
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    groups = {}
    for name, pins in cells.items():
        if not HOLD.match(name):
            continue
        inputs = [net for pin, net in pins if pin == "A"]
        if inputs and HOLD.match(driver.get(inputs[0], "")):
            continue
        chain, ends, todo = 0, [], [name]
        while todo:
            cell = todo.pop()
            chain += 1
            for net in [net for pin, net in cells[cell] if pin == "Y"]:
                for load, pin in loads.get(net, []):
                    (todo if HOLD.match(load) else ends).append(load if HOLD.match(load) else (load, pin))
        for load, pin in ends:
            group = ".".join(re.sub(r"\[\d+\]", "[]", load).split(".")[:3])
            groups[(group, pin)] = groups.get((group, pin), 0) + chain / len(ends)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-netlist", required=True, help="synthesized netlist of the partition")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--partition-stage", nargs=2, action="append", default=[], metavar=("STAGE", "DEF"),
                        help="the partition's DEF after a stage, in order, for its hold buffers by stage")
    parser.add_argument("--partition-routed-netlist", help="routed netlist of the partition, for what its hold buffers pad")
    args = parser.parse_args()

    partition = level("partition", args.partition_def, args.partition_netlist)
    top = level("top", args.top_def, args.top_netlist)
    copies = sum(1 for master in top["blocks"].values() if master == partition["design"])
    if copies == 0:
        sys.exit(f"error: the top holds no instance of {partition['design']}")

    print(f"{'kind':<26} {partition['design']:>9} {top['design'] + ' own':>11}")
    for kind in PLACED_KINDS:
        if partition["counts"][kind] or top["counts"][kind]:
            print(f"{kind:<26} {partition['counts'][kind]:>9,} {top['counts'][kind]:>11,}")
    print(f"{'placed':<26} {partition['placed']:>9,} {top['placed']:>11,}")
    print(f"{'at synthesis':<26} {partition['synthesized']:>9,} {top['synthesized']:>11,}")
    print(f"{'  removed after synthesis':<26} {partition['removed']:>9,} {top['removed']:>11,}")
    for kind, _ in PHYSICAL:
        print(f"{kind:<26} {partition['counts'][kind]:>9,} {top['counts'][kind]:>11,}")

    total = copies * partition["placed"] + top["placed"]
    synthesized = copies * partition["synthesized"] + top["synthesized"]
    print()
    print(f"block placed: {copies} x {partition['placed']:,} + {top['placed']:,} = {total:,} "
          f"({total / PLANNED_BLOCK:.0%} of the planned {PLANNED_BLOCK:,}, which the requirements put at about 123,000); at synthesis {synthesized:,}")

    if args.partition_stage:
        print()
        print(f"{partition['design']} hold buffers by the stage that added them")
        stages = hold_stages(args.partition_stage + [["final", args.partition_def]])
        for label, count in stages:
            print(f"  {label:<24} {count:>9,}")
        if sum(count for _, count in stages) != partition["counts"]["hold buffers"]:
            sys.exit("error: the stages' hold buffers do not add up to the final count")
    if args.partition_routed_netlist:
        groups = hold_loads(args.partition_routed_netlist, partition["design"])
        total_hold = sum(groups.values())
        by_pin = {}
        for (group, pin), count in groups.items():
            by_pin[pin] = by_pin.get(pin, 0) + count
        print()
        print(f"{partition['design']} hold buffers by the pin they pad ({total_hold:,.0f})")
        for pin, count in sorted(by_pin.items(), key=lambda item: -item[1]):
            print(f"  {pin:<24} {count:>9,.0f}")
        print(f"{partition['design']} hold buffers, the largest groups")
        for (group, pin), count in sorted(groups.items(), key=lambda item: -item[1])[:8]:
            print(f"  {count:>6,.0f}  {pin:<3} {group}")


if __name__ == "__main__":
    main()
