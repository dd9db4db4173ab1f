#!/usr/bin/env python3
"""Static IR drop of the partition and the top added up, from each level's sign-off report."""

import argparse
import json
import math
import sys


def level_drop(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    figures = dict(report.get("checks", {}).get("ir", {}).get("figures", {}))
    figures.update(report.get("figures", {}))
    value = figures.get("ir_drop_pct")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        return None, f"{path} has no ir_drop_pct figure"
    return float(value), report.get("name", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="report.json of the partition")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--limit", type=float, default=3.0, help="largest sum in percent of the supply")
    args = parser.parse_args()

    failed = False
    drops = []
    for level, path in (("partition", args.partition), ("top", args.top)):
        drop, name = level_drop(path)
        if drop is None:
            print(f"FAIL {level}: {name}")
            failed = True
            continue
        print(f"{level:9s} {name:10s} {drop:6.3f}%")
        drops.append(drop)
    if failed:
        return 1

    total = sum(drops)
    print(f"{'sum':20s} {total:6.3f}%")
    if total > args.limit:
        print(f"FAIL static IR drop over both levels is {total:.3f}%, over {args.limit:g}%")
        return 1
    print(f"PASS static IR drop over both levels is {total:.3f}%, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
