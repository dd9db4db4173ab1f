#!/usr/bin/env python3
"""Write the patch stage's removed cells into the ECO's sign-off configuration as [frozen] except."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="the patch stage's eco_removed.txt: one cell and its master a line")
    parser.add_argument("config", help="sign-off configuration to rewrite in place")
    args = parser.parse_args()

    names = sorted(line.split()[0] for line in open(args.removed) if line.strip())
    if not names:
        raise SystemExit(f"error: {args.removed} lists no cell")
    text = open(args.config).read()
    lines = ",\n".join(f'  "{name}"' for name in names)
    new, count = re.subn(r"(?ms)^except = \[.*?^\]\n", f"except = [\n{lines},\n]\n", text)
    if count != 1:
        raise SystemExit(f"error: {args.config} has no single multi-line 'except = [' list under [frozen]")
    open(args.config, "w").write(new)
    print(f"eco-frozen-except: {len(names)} removed cells listed in {args.config}")


if __name__ == "__main__":
    main()
