#!/usr/bin/env python3
"""Sign-off power of the partition, the top and the whole block, by the flow step that added each cell."""

import argparse
import csv
import json
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_count  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "leakage_power_mw", "macro_power_mw")
# Half of the last printed digit
TOLERANCE_MW = 0.005
LEAKAGE_TOLERANCE_MW = 0.0005

MEMORY_LIBERTY = "memories, from their Liberty"
MEMORY_COUNTED = "memories, counted by the top"
PARTITION_TABLE = "partitions, in the top's table"
PARTITION_COUNTED = "partitions, counted by the top"
PHYSICAL = "taps, decaps and fill"
SHARED_CLASSES = list(cell_count.PLACED_KINDS) + [PHYSICAL]
TOP_CLASSES = [MEMORY_LIBERTY, MEMORY_COUNTED, PARTITION_TABLE, PARTITION_COUNTED]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        text = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        header = text.readline().rstrip("\r\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = {}
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            record = dict(zip(header, fields))
            try:
                watts = {column: float(record[column]) for column in POWER_COLUMNS}
            except ValueError:
                fail(f"{path} line {number}: a power column is not a number")
            if not all(math.isfinite(value) for value in watts.values()):
                fail(f"{path} line {number}: a power column is not finite")
            name = record["instance"]
            if name in rows:
                fail(f"{path} line {number}: instance {name} is listed twice")
            rows[name] = (record["cell"], watts["total_w"] * 1e3, watts["leakage_w"] * 1e3)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no {name} figure")
    if not report.get("top"):
        fail(f"{path} names no top module")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    run = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    return {"design": report["top"], "verdict": report.get("verdict", "no verdict"), "run": run,
            **{name: float(figures[name]) for name in FIGURES}}


def macro_power(path, seen=()):
    """The [power] macro_mw table of a sign-off configuration, its includes followed."""
    if path in seen:
        fail(f"{path} includes itself")
    try:
        with open(path, "rb") as text:
            config = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    counted = {}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        counted.update(macro_power(include, seen + (path,)))
    counted.update(config.get("power", {}).get("macro_mw", {}))
    return counted


def kind_of(name, master, synthesized):
    """The kind of one placed cell, in the order that cell_count.classify tries them."""
    if any(pattern.match(master) for _, pattern in cell_count.PHYSICAL):
        return PHYSICAL
    if name in synthesized:
        return "logic from synthesis"
    for kind, pattern in cell_count.ADDED:
        if pattern.search(name) or (kind == "tie cells" and pattern.match(master)):
            return kind
    return "other"


def level(label, table_path, report_path, netlist_path):
    if not os.path.isfile(netlist_path):
        fail(f"cannot read {netlist_path}: no such file")
    table = read_table(table_path)
    report = read_report(report_path)
    synthesized, blocks = cell_count.read_netlist(netlist_path, report["design"])
    missing = sorted(set(blocks) - set(table))
    if missing:
        fail(f"{table_path} has no row for {len(missing)} macros of the netlist, {missing[0]} first")

    power = dict.fromkeys(SHARED_CLASSES, 0.0)
    leakage = dict.fromkeys(SHARED_CLASSES, 0.0)
    counts = dict.fromkeys(SHARED_CLASSES, 0)
    macros = {}
    others = []
    for name, (master, total, leak) in table.items():
        if name in blocks:
            macros[name] = (master, total, leak)
            continue
        kind = kind_of(name, master, synthesized)
        power[kind] += total
        leakage[kind] += leak
        counts[kind] += 1
        if kind == "other":
            others.append(name)
    for name in others[:5]:
        print(f"{label}: unclassified {name}", file=sys.stderr)

    # cell_count's own tally of the same rows must give the same counts
    reference, _, _ = cell_count.classify([(name, row[0]) for name, row in table.items()], synthesized, blocks)
    reference[PHYSICAL] = sum(reference.pop(kind) for kind, _ in cell_count.PHYSICAL)
    agrees = reference == counts and sum(counts.values()) + len(macros) == len(table)

    return {"report": report, "power": power, "leakage": leakage, "counts": counts,
            "macros": macros, "instances": len(table), "agrees": agrees,
            "table_leakage": sum(row[2] for row in table.values())}


def top_macros(top, partition, counted_mw):
    """The top's memories and partitions, as its table gives them and as its total counts them."""
    design = partition["report"]["design"]
    memories = [row for row in top["macros"].values() if row[0] != design]
    copies = sum(1 for row in top["macros"].values() if row[0] == design)
    if copies == 0:
        fail(f"the top holds no instance of {design}")
    missing = sorted({row[0] for row in memories} - set(counted_mw))
    if missing:
        print(f"note: the configuration counts nothing extra for {', '.join(missing)}", file=sys.stderr)
    # The partition's timing view carries no power, so sign-off adds each copy's own run to the top's
    # total unless the configuration gives a figure for it.
    each = counted_mw.get(design, partition["report"]["power_mw"])
    power = {
        MEMORY_LIBERTY: sum(row[1] for row in memories),
        MEMORY_COUNTED: sum(counted_mw.get(row[0], 0.0) for row in memories),
        PARTITION_TABLE: sum(row[1] for row in top["macros"].values() if row[0] == design),
        PARTITION_COUNTED: copies * each,
    }
    leakage = {
        MEMORY_LIBERTY: sum(row[2] for row in memories),
        MEMORY_COUNTED: None,
        PARTITION_TABLE: sum(row[2] for row in top["macros"].values() if row[0] == design),
        PARTITION_COUNTED: None,
    }
    return power, leakage, copies, len(memories), sorted({row[0] for row in memories})


def build_rows(top, partition, copies, top_power, top_leakage):
    rows = []
    for kind in TOP_CLASSES:
        rows.append((kind, top_power[kind], top_leakage[kind], None, None,
                     top_power[kind] if kind.startswith("memories") or kind == PARTITION_TABLE else None,
                     top_leakage[kind] if kind.startswith("memories") or kind == PARTITION_TABLE else None))
    for kind in SHARED_CLASSES:
        rows.append((kind, top["power"][kind], top["leakage"][kind], partition["power"][kind],
                     partition["leakage"][kind], top["power"][kind] + copies * partition["power"][kind],
                     top["leakage"][kind] + copies * partition["leakage"][kind]))
    totals = [sum(row[column] or 0.0 for row in rows) for column in range(1, 7)]
    rows.append(("total", *totals))
    return rows


def cell(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-table", required=True, help="power/instances.tsv of the partition's sign-off")
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off")
    parser.add_argument("--partition-netlist", required=True, help="synthesized netlist of the partition")
    parser.add_argument("--top-table", required=True, help="power/instances.tsv of the top's sign-off")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--top-netlist", required=True, help="synthesized netlist of the top")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the power it adds per macro")
    parser.add_argument("--label", default="", help="text after each level in the table's heading, such as a run")
    output = parser.add_mutually_exclusive_group()
    output.add_argument("--csv", action="store_true", help="the table as CSV")
    output.add_argument("--rst", action="store_true", help="the table as reStructuredText list-tables")
    args = parser.parse_args()

    partition = level("partition", args.partition_table, args.partition_report, args.partition_netlist)
    top = level("top", args.top_table, args.top_report, args.top_netlist)
    top_power, top_leakage, copies, memory_count, memory_masters = top_macros(top, partition, macro_power(args.config))
    rows = build_rows(top, partition, copies, top_power, top_leakage)
    totals = rows[-1]
    top_name = top["report"]["design"]
    partition_name = partition["report"]["design"]

    top_macro = sum(row[1] for row in top["macros"].values()) + top_power[MEMORY_COUNTED] + top_power[PARTITION_COUNTED]
    own_copies = copies * partition["report"]["power_mw"]
    checks = [
        (partition["agrees"], f"{partition_name}: {partition['instances']:,} instances, each in one class as cell_count gives it"),
        (top["agrees"], f"{top_name}: {top['instances']:,} instances, each in one class as cell_count gives it"),
        (abs(totals[3] - partition["report"]["power_mw"]) <= TOLERANCE_MW,
         f"{partition_name}: classes add up to {totals[3]:.2f} mW, sign-off gives {partition['report']['power_mw']:.2f} mW"),
        (abs(partition["table_leakage"] - partition["report"]["leakage_power_mw"]) <= LEAKAGE_TOLERANCE_MW,
         f"{partition_name}: leakage adds up to {partition['table_leakage']:.3f} mW, "
         f"sign-off gives {partition['report']['leakage_power_mw']:.3f} mW"),
        (abs(totals[1] - top["report"]["power_mw"]) <= TOLERANCE_MW,
         f"{top_name}: classes add up to {totals[1]:.2f} mW, sign-off gives {top['report']['power_mw']:.2f} mW"),
        (abs(top["table_leakage"] - top["report"]["leakage_power_mw"]) <= LEAKAGE_TOLERANCE_MW,
         f"{top_name}: leakage adds up to {top['table_leakage']:.3f} mW, "
         f"sign-off gives {top['report']['leakage_power_mw']:.3f} mW"),
        (abs(top_macro - top["report"]["macro_power_mw"]) <= TOLERANCE_MW,
         f"{top_name}: memories and partitions add up to {top_macro:.2f} mW, "
         f"sign-off gives {top['report']['macro_power_mw']:.2f} mW for its macros"),
        (abs(totals[5] - top["report"]["power_mw"]) <= TOLERANCE_MW,
         f"block: {top_name} with {copies} x {partition_name} by class adds up to {totals[5]:.2f} mW, "
         f"sign-off gives {top['report']['power_mw']:.2f} mW"),
    ]
    failed = [text for passed, text in checks if not passed]

    heading = [f"{name}{', ' + args.label if args.label else ''}" for name in (top_name, partition_name, "block")]
    notes = sys.stderr if args.csv or args.rst else sys.stdout
    if args.csv:
        writer = csv.writer(sys.stdout, lineterminator="\n")
        writer.writerow(["class"] + [f"{name} {unit}" for name in heading for unit in ("mW", "leakage mW")])
        for row in rows:
            writer.writerow([row[0]] + [cell(value, 3 if column % 2 else 2) for column, value in enumerate(row[1:])])
    elif args.rst:
        for title, columns, digits in (("Power (mW)", (1, 3, 5), 2), ("Leakage (mW)", (2, 4, 6), 3)):
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            print(f"   * - {title}")
            for name in heading:
                print(f"     - {name}")
            for row in rows:
                print(f"   * - {row[0][0].upper() + row[0][1:]}")
                for column in columns:
                    print(f"     - {cell(row[column], digits)}".rstrip())
            print()
    else:
        for name, report in ((partition_name, partition["report"]), (top_name, top["report"])):
            print(f"{name}: sign-off {report['verdict']}, {report['run'] or 'no run stated'}")
        print()
        print(f"{'class (mW)':<32}" + "".join(f"{name:>12}{'leakage':>9}" for name in heading))
        for row in rows:
            print(f"{row[0]:<32}" + "".join(f"{cell(row[column], 2):>12}{cell(row[column + 1], 3):>9}"
                                             for column in (1, 3, 5)))
        print(f"{'sign-off':<32}{top['report']['power_mw']:>12.2f}{top['report']['leakage_power_mw']:>9.3f}"
              f"{partition['report']['power_mw']:>12.2f}{partition['report']['leakage_power_mw']:>9.3f}")

    print(file=notes)
    print(f"memories: {memory_count} x {', '.join(memory_masters) or 'none'}", file=notes)
    print(f"partitions as the top sees them: {top_power[PARTITION_TABLE]:.2f} mW in its table from the timing view, "
          f"{top_power[PARTITION_COUNTED]:.2f} mW counted in its total; own sign-off {copies} x "
          f"{partition['report']['power_mw']:.2f} = {own_copies:.2f} mW", file=notes)
    for passed, text in checks:
        print(f"{'PASS' if passed else 'FAIL'} {text}", file=notes)
    if failed:
        if notes is not sys.stdout:
            print(f"FAIL {len(failed)} of {len(checks)} checks")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
