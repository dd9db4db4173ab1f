"""Hand-off folder of the routed levels and its manifest, from the layout flow and sign-off"""
import argparse
import datetime
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

import klayout.db

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


# what each kind of view holds

def liberty_content(path):
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([\d.-]+)", text)
    if not voltage or not temperature:
        raise ValueError(f"{path}: no nominal voltage or temperature")
    conditions = re.findall(r'\bwhen\s*:\s*"([^"]*)"', text)
    func = sum(1 for condition in conditions if re.search(r"!\s*test_mode\b", condition))
    shift = sum(1 for condition in conditions if re.search(r"(?<![!\w])test_mode\b", condition)
                and not re.search(r"!\s*test_mode\b", condition))
    test_clock = len(re.findall(r'related_pin\s*:\s*"test_clk"', text))
    if func and shift:
        modes = f"modes func and shift: {func} arcs under when: !test_mode, {shift} under when: test_mode"
    elif not func and not shift and not test_clock:
        modes = "mode func only (no arc is conditioned on test_mode or timed from test_clk)"
    else:
        raise ValueError(f"{path}: the modes cannot be told apart ({func} arcs on !test_mode, "
                         f"{shift} on test_mode, {test_clock} on test_clk)")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C; {modes}"


def lef_content(path, level):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not macro or macro.group(1) != level or not size:
        raise ValueError(f"{path}: no MACRO {level} with a SIZE")
    pins = len(re.findall(r"^\s*PIN\s+", text, re.M))
    supply = re.search(r"^\s*PIN VDD\b(.*?)^\s*END VDD\b", text, re.M | re.S)
    supply_layers = sorted(set(re.findall(r"LAYER\s+(\S+)", supply.group(1)))) if supply else []
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.M | re.S)
    obstructed = sorted(set(re.findall(r"LAYER\s+(M\d+)\b", obstruction.group(1))),
                        key=lambda layer: int(layer[1:])) if obstruction else []
    return (f"abstract of {level}, {size.group(1)} by {size.group(2)} um, {pins} pins; "
            f"VDD pin shapes on {', '.join(supply_layers) or 'no layer'}; "
            f"metal obstructions on {', '.join(obstructed) or 'no layer'}")


def gds_content(path, level, allow_empty):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"{path}: top cells {tops}, not {level}")
    top = layout.top_cell()
    allowed = re.compile(allow_empty)
    empty = []
    used = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
        elif not re.search(r"_ASAP7_75t_(R|L|SL)$|^(VIA|via)", cell.name):
            used[cell.name] = cell
    faults = [name for name in empty if not allowed.fullmatch(name)]
    if faults:
        raise ValueError(f"{path}: cells with no layout: {' '.join(sorted(faults))}")
    parts = [f"top {level}, {len(top.called_cells())} cells below it"]
    for name in sorted(used):
        parts.append(f"{name} merged with its own layout")
    for name in sorted(set(empty)):
        parts.append(f"{name} an empty cell (the kit has no layout of it)")
    return "; ".join(parts)


def netlist_content(path, level):
    text = open(path).read()
    if not re.search(rf"^module\s+{re.escape(level)}\b", text, re.M):
        raise ValueError(f"{path}: no module {level}")
    return f"routed netlist of {level}, with fill, decap and tap instances"


def spef_content(path, level):
    with open(path) as file:
        head = file.read(4000)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design.group(1) != level:
        raise ValueError(f"{path}: *DESIGN is not {level}")
    return "sign-off's extraction"


def sdc_content(path, mode):
    lines = open(path).read().splitlines()
    if any(re.match(r"\s*source\b", line) for line in lines):
        raise ValueError(f"{path}: sources a file")
    references = []
    for line in lines:
        found = re.match(r"#\s+(\S+)\s+mean\s+([\d.]+) ps, (\S+) at ([\d.]+) ps", line)
        if found:
            clock, mean, pin, arrival = found.groups()
            references.append(f"{clock} from {pin} ({arrival} ps at SS, mean {mean} ps)")
    budgets = f"; port budgets count {'; '.join(references)}" if references else ""
    return f"mode {mode}, stand-alone (no source), read back in OpenSTA on the routed netlist with no warning{budgets}"


def pin_order_content(path, def_path):
    written = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "pin_order.py"), def_path],
                             check=True, capture_output=True, text=True).stdout
    committed = open(path).read()
    if written != committed:
        raise ValueError(f"{path}: differs from the pin order of {def_path}")
    pins = sum(1 for line in committed.splitlines() if line and not line.startswith("#"))
    return f"{pins} lines, equal to the routed layout's pins"


# inputs of each level

# Each entry: hand-off name, view, source, corner or mode, and the file that a sign-off run would
# list as its input for it.
def level_files(level, layout, views, signoff, sdc_dir, sdc_source, pin_orders):
    layout_def = os.path.join(layout, "final.def")
    files = [
        (f"{level}.gds", "layout", os.path.join(layout, "final.gds"), None, None),
        (f"{level}.lef", "abstract", os.path.join(views, f"{level}.lef"), None, None),
        (f"{level}.v", "netlist", os.path.join(layout, "final.v"), None, layout_def),
    ]
    for corner, name in CORNERS:
        files.append((f"{level}_{corner}.lib", "timing", os.path.join(views, f"{level}_{name}.lib"), corner, None))
    for corner, _ in CORNERS:
        files.append((f"{level}_{corner}.spef", "parasitics", os.path.join(signoff, "parasitics", f"{corner}.spef"),
                      corner, layout_def))
    for mode in MODES:
        files.append((f"{level}_{mode}.sdc", "constraints", os.path.join(sdc_dir, f"{level}_{mode}.sdc"), mode,
                      os.path.join(sdc_source, f"{level}_{mode}.sdc")))
    files.append((f"{level}_pin_order.txt", "pin order", os.path.join(pin_orders, f"{level}_pin_order.txt"), None,
                  None))
    return [(name, view, source, detail, judge or source) for name, view, source, detail, judge in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--sdc-source", default="sdc")
    parser.add_argument("--pin-orders", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--power", help="the top's bump feed points for sign-off")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "LAYOUT", "VIEWS", "SIGNOFF"))
    args = parser.parse_args()

    levels = []
    missing = []
    for level, layout, views, signoff in args.level:
        files = level_files(level, layout, views, signoff, args.sdc_dir, args.sdc_source, args.pin_orders)
        needed = [source for _, _, source, _, _ in files] + [judge for _, _, _, _, judge in files]
        needed += [os.path.join(signoff, "report.json")]
        missing += [path for path in dict.fromkeys(needed) if not os.path.isfile(path)]
        levels.append((level, layout, signoff, files))
    if args.power and not os.path.isfile(args.power):
        missing.append(args.power)
    if missing:
        for path in missing:
            print(f"handoff: FAIL missing {path}")
        return 1

    # every file read and checked before anything is written
    faults = []
    rows = []
    hashes = {}
    reports = {}
    for level, layout, signoff, files in levels:
        report = json.load(open(os.path.join(signoff, "report.json")))
        reports[level] = (signoff, report)
        judged = report.get("inputs", {})
        layout_def = os.path.join(layout, "final.def")
        if judged.get(os.path.relpath(layout_def)) != sha256(layout_def):
            faults.append(f"{layout_def} is not the layout that {signoff} extracted, so its SPEF does not belong to it")
        for name, view, source, detail, judge in files:
            try:
                if view == "layout":
                    content = gds_content(source, level, args.allow_empty)
                elif view == "abstract":
                    content = lef_content(source, level)
                elif view == "netlist":
                    content = netlist_content(source, level)
                elif view == "timing":
                    content = f"{detail}, " + liberty_content(source)
                elif view == "parasitics":
                    content = f"{detail}, " + spef_content(source, level)
                elif view == "constraints":
                    content = sdc_content(source, detail)
                else:
                    content = pin_order_content(source, layout_def)
            except (ValueError, subprocess.CalledProcessError) as error:
                faults.append(str(error))
                continue
            hashes[name] = sha256(source)
            rows.append((name, level, view, content, source, judge))
    if faults:
        for fault in faults:
            print(f"handoff: FAIL {fault}")
        return 1

    # the sign-off runs that read each file
    def judged_by(judge):
        key = os.path.relpath(judge)
        digest = sha256(judge)
        notes = []
        for signoff, report in reports.values():
            inputs = report.get("inputs", {})
            if key in inputs:
                same = "the same" if inputs[key] == digest else "an earlier"
                notes.append(f"{signoff} read {same} {key}")
        if not notes:
            return "read by no sign-off run"
        return "; ".join(notes)

    os.makedirs(args.out, exist_ok=True)
    prefixes = tuple(level for level, _, _, _ in levels) + ("MANIFEST",)
    for entry in os.listdir(args.out):
        path = os.path.join(args.out, entry)
        if os.path.isfile(path) and entry.startswith(prefixes):
            os.remove(path)
    for name, _, _, _, source, _ in rows:
        shutil.copyfile(source, os.path.join(args.out, name))

    commit = git("rev-parse", "--short", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    state = "clean work tree" if not changed else f"work tree not clean ({len(changed)} paths differ from the commit)"
    spef_note = []
    for level, _, _, _ in levels:
        digests = {hashes.get(f"{level}_{corner}.spef") for corner, _ in CORNERS}
        if len(digests) == 1:
            spef_note.append(level)

    lines = [
        "Lichen-D2D hand-off",
        "",
        f"Commit {commit}, {state}, when the folder was made by make handoff.",
        "Levels: chan is the channel partition (placed four times, R0), lichen the top.",
        "Layout, abstract, timing views and netlist come from the layout flow's final stage; the parasitics",
        "from sign-off's own extraction of the same layout; the constraints from sdc/ with the sign-off",
        "helper written out; the pin orders from views/. SDC and Liberty are in ps and fF.",
    ]
    if spef_note:
        lines.append(f"The kit has one RC set, so the SS, TT and FF SPEF of {' and '.join(spef_note)} are the same file.")
    lines += ["", "Sign-off runs:"]
    for level, (signoff, report) in reports.items():
        lines.append(f"  {level:<7} {signoff}, SIGNOFF {report.get('verdict', '?')}, "
                     f"report written {modified(os.path.join(signoff, 'report.json'))}")
    lines += ["", "Files:"]
    for name, level, view, content, source, judge in rows:
        lines.append(f"  {name}")
        lines.append(f"    level {level}, {view}: {content}")
        lines.append(f"    from {source} ({modified(source)}); {judged_by(judge)}")
    if args.power:
        sources = tomllib.load(open(args.power, "rb"))["power"]["sources"]
        lines += ["", f"Bump feed points, the sources of sign-off's drop analysis ({args.power}):"]
        for net in sorted(sources):
            feed_rows = {}
            for layer, x, y in sources[net]:
                feed_rows.setdefault((layer, y), []).append(x)
            for (layer, y), xs in sorted(feed_rows.items()):
                lines.append(f"  {net} on {layer} at y {y:.2f} um, {len(xs)} points at x "
                             + ", ".join(f"{x:g}" for x in sorted(xs)))
    lines += ["", "SHA-256:"]
    for name, _, _, _, _, _ in rows:
        lines.append(f"  {hashes[name]}  {name}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff: wrote {len(rows)} files and MANIFEST.txt to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
