#!/usr/bin/env python3
"""Repair buffers, hold buffers and tie cells of one level, by the stage that added them and the
paths that they stand on."""

import argparse
import os
import re
import statistics
import struct
import sys
import zlib
from collections import Counter, defaultdict

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split|clkgate_enable|slew_buffer)(\d*)$")
HOLD = re.compile(r"^(hold\d+|eco_hold_\d+)$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^port_buffer\d*$|_port_buffer\d*$|^scan_out_\d+_buffer$|^scan_en_buffer\d*$")
NUMBERED = re.compile(r"^(\D+)(\d+)$")
CLOCK = re.compile(r"^(clkbuf_|clock_|test_clock_)|_clock_buffer$|_test_delay_")

# Repair commands by the names of their buffers, and the limit behind each. The repair inside
# timing-driven global placement names its buffers rebuffer, as repair_timing does, so rebuffer cells
# of the first stage that adds any repair buffer are counted as the placer's.
FIXES = {
    "load_slew": "slew",
    "max_cap": "capacitance",
    "max_length": "wire length",
    "wire": "wire length",
    "split": "fanout (load split)",
    "clkgate_enable": "clock gate enable",
    "slew_buffer": "slew at the far loads, by sign-off's timer",
}
PLACER_REPAIR = ("global_placement -timing_driven", "slew, capacitance and fanout on early estimates")


def command_of(prefix, placement_stage):
    if prefix == "rebuffer":
        return PLACER_REPAIR if placement_stage else ("repair_timing -setup", "setup")
    if prefix == "split":
        return "repair_timing -setup", FIXES[prefix]
    if prefix == "clkgate_enable":
        return "clock tree stage", FIXES[prefix]
    if prefix == "slew_buffer":
        return "ECO slew repair", FIXES[prefix]
    return "repair_design", FIXES[prefix]


def fail(message):
    sys.exit(f"error: {message}")


# LEF views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        port_done = False
        box = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", 0.0, 0.0]
                    port_done = False
                    box = None
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and key == "RECT" and not port_done:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    box = [x1, y1, x2, y2] if box is None else [min(box[0], x1), min(box[1], y1),
                                                                max(box[2], x2), max(box[3], y2)]
                elif pin is not None and key == "END" and len(words) == 1:
                    if box is not None:
                        port_done = True
                        master.pins[pin][1] = (box[0] + box[2]) / 2
                        master.pins[pin][2] = (box[1] + box[3]) / 2
                elif key == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        fail("no macros in the LEF files")
    return masters


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.wiring = {}


def unescape(name):
    return name.replace("\\", "")


def statements(text, end_marker):
    """DEF statements of one section, each joined onto one line."""
    buffer = []
    for line in text:
        if line.startswith(end_marker):
            return
        stripped = line.strip()
        if not stripped:
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    fail(f"no {end_marker}")


PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


ROUTING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s")


def wire_lengths(statement):
    lengths = Counter()
    start = ROUTING.search(statement)
    if start is None:
        return lengths
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+", statement[start.start():])[1:]:
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT" or token == "VIRTUAL":
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    fail(f"unparsed wire point in: {statement[:120]}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
                continue
            if token in ("+", ";"):
                break
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            lengths[layer] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


def read_def(path, nets=True, wiring=False):
    design = Design()
    seen = set()
    with open(path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                design.name = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("COMPONENTS "):
                seen.add("COMPONENTS")
                for statement in statements(text, "END COMPONENTS"):
                    words = statement.split()
                    match = PLACEMENT.search(statement)
                    x, y, orient = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else (0, 0, None)
                    design.components[unescape(words[1])] = (words[2], x, y, orient)
            elif line.startswith("PINS "):
                seen.add("PINS")
                for statement in statements(text, "END PINS"):
                    if "+ SPECIAL" in statement:
                        continue
                    name = unescape(statement.split()[1])
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    if direction is None:
                        fail(f"port {name} of {path} has no direction")
                    match = PLACEMENT.search(statement)
                    x, y = (int(match.group(1)), int(match.group(2))) if match else (None, None)
                    design.ports[name] = (direction.group(1), x, y)
            elif line.startswith("NETS ") and nets:
                seen.add("NETS")
                for statement in statements(text, "END NETS"):
                    head = statement.split(" + ", 1)[0]
                    name = unescape(head.split()[1])
                    terms = []
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        terms.append((None if instance == "PIN" else unescape(instance), unescape(pin)))
                    design.nets[name] = terms
                    if wiring:
                        design.wiring[name] = wire_lengths(statement)
    if "COMPONENTS" not in seen or not design.components:
        fail(f"no components in {path}")
    if nets and "NETS" not in seen:
        fail(f"no nets in {path}")
    if wiring and not design.wiring:
        fail(f"no routed wires in {path}")
    return design


# Netlist of the final DEF

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        missing = {master for master, *_ in design.components.values() if master not in masters}
        if missing:
            fail(f"{len(missing)} masters have no LEF view, such as {sorted(missing)[0]}")
        for net, terms in design.nets.items():
            for instance, pin in terms:
                if instance is None:
                    if pin not in design.ports:
                        fail(f"net {net} names port {pin}, which is not among the pins")
                    if design.ports[pin][0] == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                if instance not in design.components:
                    fail(f"net {net} names {instance}, which is no component")
                self.pins[instance][pin] = net
                master = masters[design.components[instance][0]]
                if pin not in master.pins:
                    fail(f"net {net} names pin {pin} of {instance}, which {master.name} does not have")
                if master.pins[pin][0] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def is_buffer(self, instance):
        if instance is None:
            return False
        if not (REPAIR.match(instance) or HOLD.match(instance) or PORT_BUFFER.search(instance)):
            return False
        master = self.master(instance)
        signal = [pin for pin in self.pins[instance] if master.pins.get(pin, ["INOUT"])[0] in ("INPUT", "OUTPUT")]
        return len(signal) == 2

    def output_nets(self, instance):
        master = self.master(instance)
        return [net for pin, net in self.pins[instance].items() if master.pins.get(pin, ["INPUT"])[0] == "OUTPUT"]

    def input_nets(self, instance):
        master = self.master(instance)
        return [net for pin, net in self.pins[instance].items() if master.pins.get(pin, ["OUTPUT"])[0] == "INPUT"]

    def position(self, term):
        instance, pin = term
        units = self.design.units
        if instance is None:
            _, x, y = self.design.ports[pin]
            if x is None:
                fail(f"port {pin} is not placed")
            return x / units, y / units
        name, x, y, orient = self.design.components[instance]
        if orient is None:
            fail(f"{instance} is not placed")
        master = self.masters[name]
        offset_x, offset_y = master.pins.get(pin, [None, master.width / 2, master.height / 2])[1:]
        width, height = master.width, master.height
        placed = {"N": (offset_x, offset_y), "S": (width - offset_x, height - offset_y),
                  "FN": (width - offset_x, offset_y), "FS": (offset_x, height - offset_y),
                  "W": (height - offset_y, offset_x), "E": (offset_y, width - offset_x),
                  "FW": (offset_y, offset_x), "FE": (height - offset_y, width - offset_x)}[orient]
        return x / units + placed[0], y / units + placed[1]


def end_kind(netlist, units, term, depth=4):
    """What a padded end is, followed through gates of one load to the register or block that it feeds."""
    for _ in range(depth):
        instance, pin = term
        if instance is None:
            return "output port", units.of(term)
        master = netlist.master(instance)
        if master.is_block():
            return f"{master.name} pin", units.of(term) or master.name
        if "CLK" in master.pins:
            return f"register {pin}", units.of(term) or "register"
        outputs = netlist.output_nets(instance)
        following = [load for net in outputs for load in netlist.loads[net]]
        if len(following) != 1:
            break
        term = following[0]
    return "gate input", units.of(term) or "logic"


def buffer_trees(netlist, wanted):
    """Trees of buffers below each driver that is not a buffer, for the trees holding a buffer that
    `wanted` accepts: driver, loads, nets and buffers."""
    trees = []
    for net, driver in netlist.driver.items():
        if netlist.is_buffer(driver[0]):
            continue
        if not any(netlist.is_buffer(instance) for instance, _ in netlist.loads[net]):
            continue
        nets, buffers, loads = [], [], []
        todo = [net]
        while todo:
            current = todo.pop()
            nets.append(current)
            for term in netlist.loads[current]:
                if netlist.is_buffer(term[0]):
                    buffers.append(term[0])
                    todo.extend(netlist.output_nets(term[0]))
                else:
                    loads.append(term)
        if any(wanted(name) for name in buffers):
            trees.append({"driver": driver, "loads": loads, "nets": nets, "buffers": buffers})
    return trees


def hpwl(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Units and path classes of the top

UNITS = [
    (re.compile(r"^u_top_tx\.u_store\."), "retransmit store"),
    (re.compile(r"^u_top_tx\.u_read_xbar\."), "read crossbar"),
    (re.compile(r"^u_top_tx\.(u_input|u_segmenter)\."), "segmenter"),
    (re.compile(r"^u_top_tx\."), "transmit control"),
    (re.compile(r"^u_top_rx\.u_write_xbar\."), "write crossbar"),
    (re.compile(r"^u_top_rx\.u_reorder_store\."), "reorder store"),
    (re.compile(r"^u_top_rx\.u_delivery\."), "delivery"),
    (re.compile(r"^u_top_rx\."), "receive control"),
    (re.compile(r"^u_top_regs\."), "registers"),
    (re.compile(r"^u_chan_\d+$"), "partition"),
]
CLASSES = [
    ("north ports to the retransmit store", {"north port", "segmenter"}, {"segmenter", "retransmit store"}),
    ("retransmit store through the read crossbar to the partitions", {"retransmit store", "read crossbar"},
     {"read crossbar", "partition", "retransmit store"}),
    ("partitions through the write crossbar to the reorder store", {"partition", "write crossbar"},
     {"write crossbar", "reorder store"}),
    ("reorder store to north ports", {"reorder store", "delivery"}, {"delivery", "north port", "reorder store"}),
]
OTHER = "other"
BANDS = [25, 50, 100, 200, 400, float("inf")]
CLASS_NAMES = [name for name, _, _ in CLASSES] + [OTHER]
SHORT = {CLASS_NAMES[0]: "ports to store", CLASS_NAMES[1]: "store to partitions",
         CLASS_NAMES[2]: "partitions to store", CLASS_NAMES[3]: "store to ports", OTHER: "other"}


class Units:
    def __init__(self, netlist):
        self.netlist = netlist
        design = netlist.design
        self.edges = {}
        left, bottom, right, top = design.die
        for name, (_, x, y) in design.ports.items():
            if x is None:
                continue
            distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
            self.edges[name] = min(distances, key=distances.get)

    def of(self, term):
        instance, pin = term
        if instance is None:
            return f"{self.edges.get(pin, 'unplaced')} port"
        if CLOCK.search(instance):
            return "clock tree"
        if self.netlist.master(instance).name.startswith("TIE"):
            return "tie"
        for pattern, unit in UNITS:
            if pattern.match(instance):
                return unit
        if instance.startswith("_") or REPAIR.match(instance) or HOLD.match(instance) or "." not in instance:
            return None
        return instance.split(".")[0]

    def reach(self, terms, forward, depth=8, limit=400):
        """Units of the named ends that a cone of unnamed gates leads to."""
        found = Counter()
        visited = set()
        frontier = list(terms)
        for _ in range(depth):
            following = []
            for term in frontier:
                unit = self.of(term)
                if unit is not None:
                    found[unit] += 1
                    continue
                instance = term[0]
                if instance in visited or len(visited) > limit:
                    continue
                visited.add(instance)
                if forward:
                    for net in self.netlist.output_nets(instance):
                        following.extend(self.netlist.loads[net])
                else:
                    for net in self.netlist.input_nets(instance):
                        if net in self.netlist.driver:
                            following.append(self.netlist.driver[net])
            frontier = following
            if not frontier:
                break
        return found

    def classify(self, tree):
        """Path class of a tree, by the units that most of its starts and most of its ends belong to."""
        starts = self.reach([tree["driver"]], forward=False)
        ends = self.reach(tree["loads"], forward=True)
        start = starts.most_common(1)[0][0] if starts else "unknown"
        end = ends.most_common(1)[0][0] if ends else "unknown"
        for name, start_units, end_units in CLASSES:
            if start in start_units and end in end_units:
                return name, f"{start} to {end}"
        return OTHER, f"{start} to {end}"


# Wire values of the kit for the placement estimates

def read_wire_values(path):
    layers = {}
    signal = None
    with open(path) as text:
        for line in text:
            resistance = re.search(r"-resistance\s+(\S+)", line)
            capacitance = re.search(r"-capacitance\s+(\S+)", line)
            if not resistance or not capacitance:
                continue
            values = (float(resistance.group(1)), float(capacitance.group(1)))
            layer = re.search(r"set_layer_rc\s+-layer\s+(\S+)", line)
            if layer:
                layers[layer.group(1)] = values
            elif re.search(r"set_wire_rc\s+-signal", line):
                signal = values
    if signal is None or not layers:
        fail(f"no signal wire values or layer values in {path}")
    return signal, layers


# Picture

COLOURS = {CLASS_NAMES[0]: (31, 119, 180), CLASS_NAMES[1]: (214, 39, 40), CLASS_NAMES[2]: (44, 160, 44),
           CLASS_NAMES[3]: (148, 103, 189), OTHER: (150, 150, 150)}
PALETTE = [(255, 255, 255), (40, 40, 40), (90, 90, 90), (245, 235, 215)] + list(COLOURS.values())


def write_png(path, width, height, pixels, comment):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    rows = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        image.write(chunk(b"PLTE", palette))
        image.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def draw_picture(path, netlist, placed, scale, comment):
    design = netlist.design
    units = design.units
    left, bottom, right, top = design.die
    width = int((right - left) / units * scale) + 1
    height = int((top - bottom) / units * scale) + 1
    pixels = bytearray(width * height)

    def box(x1, y1, x2, y2, colour, outline=None):
        columns = (max(0, int((x1 - left / units) * scale)), min(width - 1, int((x2 - left / units) * scale)))
        rows = (max(0, int((top / units - y2) * scale)), min(height - 1, int((top / units - y1) * scale)))
        for row in range(rows[0], rows[1] + 1):
            start = row * width
            if outline is not None and row in rows:
                pixels[start + columns[0]:start + columns[1] + 1] = bytes([outline]) * (columns[1] - columns[0] + 1)
                continue
            pixels[start + columns[0]:start + columns[1] + 1] = bytes([colour]) * (columns[1] - columns[0] + 1)
            if outline is not None:
                pixels[start + columns[0]] = outline
                pixels[start + columns[1]] = outline

    box(left / units, bottom / units, right / units, top / units, 0, outline=1)
    for instance, (name, x, y, orient) in design.components.items():
        master = netlist.masters[name]
        if not master.is_block():
            continue
        across, up = (master.height, master.width) if orient in ("W", "E", "FW", "FE") else (master.width, master.height)
        fill = 3 if instance.startswith("u_chan_") else 2
        box(x / units, y / units, x / units + across, y / units + up, fill, outline=1)
    dot = max(1, int(scale * 0.6))
    for name in CLASS_NAMES[::-1]:
        colour = PALETTE.index(COLOURS[name])
        for x, y in placed[name]:
            box(x - dot / scale / 2, y - dot / scale / 2, x + dot / scale / 2, y + dot / scale / 2, colour)
    write_png(path, width, height, pixels, comment)


# Report

def percent(part, whole):
    return f"{100.0 * part / whole:.0f}%" if whole else "-"


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[index]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    print("\n".join("  " + line for line in lines))


def net_lengths(netlist):
    """Placed length of every signal net that is not a clock net, or None before placement."""
    components = netlist.design.components
    if sum(1 for *_, orient in components.values() if orient is not None) < len(components) / 2:
        return None
    lengths = []
    for net, driver in netlist.driver.items():
        if driver[0] is not None and (CLOCK.search(driver[0]) or "CLK" in netlist.master(driver[0]).pins
                                      and netlist.master(driver[0]).name.startswith("ICG")):
            continue
        terms = [driver] + netlist.loads[net]
        if len(terms) < 2 or any(instance is not None and components[instance][3] is None for instance, _ in terms):
            continue
        lengths.append(hpwl([netlist.position(term) for term in terms]))
    return lengths


def stage_cells(stages, final, masters):
    """Repair and hold buffers first seen at each stage. Repair buffers come with how many of them
    the final DEF still holds, hold buffers in rounds of consecutive numbers."""
    first_seen = {}
    added = []
    rounds = []
    long_nets = []
    placement_done = False
    for label, path in stages:
        design = read_def(path)
        components = design.components
        long_nets.append((label, net_lengths(Netlist(design, masters))))
        new = [name for name in components if (REPAIR.match(name) or HOLD.match(name)) and name not in first_seen]
        for name in new:
            first_seen[name] = label
        repair = [name for name in new if REPAIR.match(name)]
        counts = Counter(REPAIR.match(name).group(1) for name in repair)
        for prefix, count in sorted(counts.items(), key=lambda item: -item[1]):
            command, fix = command_of(prefix, not placement_done)
            survived = sum(1 for name in repair if REPAIR.match(name).group(1) == prefix and name in final.components)
            added.append((label, prefix, command, fix, count, survived))
        placement_done = placement_done or bool(repair)

        # The tool numbers every buffer that it names from one counter, so a hold repair's buffers
        # run in one unbroken sequence and another command's buffers or a later round break it.
        numbers = sorted((NUMBERED.match(name).group(1), int(NUMBERED.match(name).group(2)), name)
                         for name in new if HOLD.match(name))
        for prefix, number, name in numbers:
            if rounds and rounds[-1]["stage"] == label and rounds[-1]["prefix"] == prefix and rounds[-1]["last"] == number - 1:
                rounds[-1]["last"] = number
                rounds[-1]["names"].append(name)
            else:
                rounds.append({"stage": label, "prefix": prefix, "first": number, "last": number, "names": [name]})
    missing = [name for name in final.components if (REPAIR.match(name) or HOLD.match(name)) and name not in first_seen]
    return first_seen, added, rounds, long_nets, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("LABEL", "DEF"), required=True,
                        help="DEF after a stage, in flow order; the first is taken before any repair")
    parser.add_argument("--final", required=True, help="routed final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the technology, cells, macros and partition")
    parser.add_argument("--wire-values", help="the kit's set_wire_rc and set_layer_rc script")
    parser.add_argument("--label", default="", help="run label for the report and the picture")
    parser.add_argument("--picture", help="PNG of where the repair buffers stand, coloured by path class")
    parser.add_argument("--scale", type=float, default=3.0, help="picture pixels per um")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    final = read_def(args.final, wiring=True)
    netlist = Netlist(final, masters)
    label = f" ({args.label})" if args.label else ""
    print(f"{final.name}{label}: {args.final}")

    # Repair buffers by stage and command
    first_seen, added, rounds, long_nets, missing = stage_cells(args.stage + [("final", args.final)], final, masters)
    if missing:
        fail(f"{len(missing)} buffers of the final DEF are in no stage DEF, such as {missing[0]}")
    total = sum(1 for name in final.components if REPAIR.match(name))
    print(f"\nRepair buffers by the stage and command that added them ({total:,} in the final DEF)")
    rows = [[stage, prefix, command, fix, f"{count:,}", f"{survived:,}"]
            for stage, prefix, command, fix, count, survived in added]
    table(rows, ["stage", "name", "command", "fixes", "added", "final"])
    by_command = Counter()
    for stage, prefix, command, fix, count, survived in added:
        by_command[command] += survived
    for command, count in by_command.most_common():
        print(f"  {command}: {count:,} in the final DEF ({percent(count, total)})")

    masters_used = Counter(final.components[name][0] for name in final.components if REPAIR.match(name))
    print("  cells: " + ", ".join(f"{master} {count:,}" for master, count in masters_used.most_common(6)))

    print("\nSignal nets longer than a placed length (HPWL, um) after each stage")
    limits = [25, 40, 50, 100, 200]
    table([[label, f"{len(lengths):,}"] + [f"{sum(1 for length in lengths if length > limit):,}" for limit in limits]
           for label, lengths in long_nets if lengths is not None],
          ["stage", "nets"] + [f"> {limit}" for limit in limits])

    # Path classes
    trees = buffer_trees(netlist, lambda name: bool(REPAIR.match(name)))
    units = Units(netlist)
    placed = defaultdict(list)
    summary = defaultdict(lambda: {"trees": 0, "buffers": 0, "lengths": [], "layers": Counter(),
                                   "stages": Counter(), "fanout": []})
    pairs = Counter()
    bands = defaultdict(lambda: {"trees": 0, "buffers": 0, "layers": Counter()})
    partitions = defaultdict(Counter)
    in_trees = 0
    for tree in trees:
        name, pair = units.classify(tree)
        repair = [buffer for buffer in tree["buffers"] if REPAIR.match(buffer)]
        in_trees += len(repair)
        entry = summary[name]
        entry["trees"] += 1
        entry["buffers"] += len(repair)
        points = [netlist.position(tree["driver"])] + [netlist.position(term) for term in tree["loads"]]
        length = hpwl(points)
        entry["lengths"].append(length)
        band = next(limit for limit in BANDS if length < limit)
        bands[band]["trees"] += 1
        bands[band]["buffers"] += len(repair)
        partition = Counter(instance for instance, _ in [tree["driver"]] + tree["loads"]
                            if instance is not None and netlist.master(instance).is_block()
                            and units.of((instance, None)) == "partition")
        if partition:
            partitions[name][partition.most_common(1)[0][0]] += len(repair)
        entry["fanout"].append(len(tree["loads"]))
        for net in tree["nets"]:
            entry["layers"].update(final.wiring.get(net, {}))
            bands[band]["layers"].update(final.wiring.get(net, {}))
        for buffer in repair:
            stage = first_seen[buffer]
            entry["stages"][f"{stage} {REPAIR.match(buffer).group(1)}"] += 1
            _, x, y, _ = final.components[buffer]
            master = netlist.master(buffer)
            placed[name].append((x / final.units + master.width / 2, y / final.units + master.height / 2))
        if name == OTHER:
            pairs[pair] += len(repair)
    if in_trees != total:
        fail(f"buffer trees hold {in_trees:,} repair buffers against {total:,} in the DEF")

    has_classes = any(summary[name]["trees"] for name in CLASS_NAMES[:-1])
    if has_classes:
        print(f"\nRepair buffers by path class ({len(trees):,} buffer trees)")
        rows = []
        for name in CLASS_NAMES:
            entry = summary[name]
            lengths = sorted(entry["lengths"]) or [0.0]
            rows.append([name, f"{entry['trees']:,}", f"{entry['buffers']:,}", percent(entry["buffers"], total),
                         f"{statistics.median(lengths):.0f}", f"{lengths[int(0.9 * (len(lengths) - 1))]:.0f}",
                         f"{lengths[-1]:.0f}", f"{statistics.median(entry['fanout'] or [0]):.0f}"])
        table(rows, ["class", "trees", "buffers", "share", "HPWL median um", "p90", "max", "fanout"])

        print("\nRepair buffers of each class by the stage and name that added them")
        columns = [column for column, _ in Counter(
            key for name in CLASS_NAMES for key in summary[name]["stages"].elements()).most_common()]
        rows = [[SHORT[name]] + [f"{summary[name]['stages'][column]:,}" for column in columns] for name in CLASS_NAMES]
        table(rows, ["class"] + columns)

        print("\nRouted length of the buffered nets by layer")
        layers = sorted({layer for name in CLASS_NAMES for layer in summary[name]["layers"]},
                        key=lambda layer: (len(layer), layer))
        rows = []
        for name in CLASS_NAMES:
            lengths = summary[name]["layers"]
            whole = sum(lengths.values())
            rows.append([SHORT[name], f"{whole / final.units / 1000:.1f}"] + [percent(lengths[layer], whole) for layer in layers])
        table(rows, ["class", "total mm"] + layers)

        print("\nRepair buffers by the placed length of their tree, with the routed length by layer")
        rows = []
        lower = 0
        for limit in BANDS:
            entry = bands[limit]
            whole = sum(entry["layers"].values())
            span = f"{lower}-{limit}" if limit != float("inf") else f"{lower} up"
            rows.append([span, f"{entry['trees']:,}", f"{entry['buffers']:,}",
                         f"{entry['buffers'] / max(1, entry['trees']):.1f}"] + [percent(entry["layers"][layer], whole) for layer in layers])
            lower = limit
        table(rows, ["HPWL um", "trees", "buffers", "per tree"] + layers)

        print("\nRepair buffers on trees that meet a partition pin, by partition")
        names = sorted({instance for counter in partitions.values() for instance in counter})
        table([[SHORT[name]] + [f"{partitions[name][instance]:,}" for instance in names] for name in CLASS_NAMES],
              ["class"] + names)

        if args.wire_values:
            signal, layer_values = read_wire_values(args.wire_values)
            print(f"\nWire values: placement estimates take r {signal[0]:.4g}, c {signal[1]:.4g} per um "
                  f"for every signal net; on the routed layers of each class")
            rows = []
            for name in CLASS_NAMES:
                lengths = summary[name]["layers"]
                whole = sum(lengths[layer] for layer in lengths if layer in layer_values)
                if not whole:
                    continue
                resistance = sum(lengths[layer] * layer_values[layer][0] for layer in lengths if layer in layer_values) / whole
                capacitance = sum(lengths[layer] * layer_values[layer][1] for layer in lengths if layer in layer_values) / whole
                rows.append([SHORT[name], f"{resistance:.4g}", f"{capacitance:.4g}", f"{signal[0] / resistance:.2f}",
                             f"{signal[0] * signal[1] / (resistance * capacitance):.2f}"])
            table(rows, ["class", "r routed", "c routed", "r estimate / routed", "rc estimate / routed"])

        print(f"\nOther repair buffers by first start and end unit (of {summary[OTHER]['buffers']:,})")
        table([[pair, f"{count:,}"] for pair, count in pairs.most_common(10)], ["start to end", "buffers"])

    # Hold buffers by what they pad
    hold_trees = buffer_trees(netlist, lambda name: bool(HOLD.match(name)))
    ends = defaultdict(Counter)
    paths = Counter()
    hold_total = sum(1 for name in final.components if HOLD.match(name))
    round_of = {name: index for index, entry in enumerate(rounds) for name in entry["names"]}
    for tree in hold_trees:
        holds = Counter(round_of[buffer] for buffer in tree["buffers"] if HOLD.match(buffer))
        starts = units.reach([tree["driver"]], forward=False)
        start = starts.most_common(1)[0][0] if starts else "unknown"
        for term in tree["loads"]:
            kind, unit = end_kind(netlist, units, term)
            share = sum(holds.values()) / len(tree["loads"])
            for index, count in holds.items():
                ends[index][kind] += count / len(tree["loads"])
            paths[(start, unit, kind)] += share
    kinds = [kind for kind, _ in sum(ends.values(), Counter()).most_common()]
    print(f"\nHold buffers by round and by the end that they pad ({hold_total:,} in the final DEF)")
    rows = []
    for index, entry in enumerate(rounds):
        survived = sum(1 for name in entry["names"] if name in final.components)
        if not survived:
            continue
        names = f"{entry['prefix']}{entry['first']}-{entry['last']}"
        rows.append([entry["stage"], names, f"{len(entry['names']):,}", f"{survived:,}"]
                    + [f"{ends[index][kind]:,.0f}" for kind in kinds])
    table(rows, ["stage", "names", "added", "final"] + kinds)
    if abs(sum(sum(counter.values()) for counter in ends.values()) - hold_total) > 0.5:
        fail(f"hold trees hold fewer hold buffers than the {hold_total:,} of the DEF")
    print("\nHold buffers by the unit that starts the padded path and the unit that ends it")
    table([[start, unit, kind, f"{count:,.0f}", percent(count, hold_total)]
           for (start, unit, kind), count in paths.most_common(10)], ["start", "end", "end pin", "buffers", "share"])

    # Tie cells
    first_label, first_path = args.stage[0]
    first = read_def(first_path)
    first_netlist = Netlist(first, masters)
    for title, source in ((first_label, first_netlist), ("final", netlist)):
        ties = [name for name, (master, *_) in source.design.components.items() if master.startswith("TIE")]
        driven = Counter()
        for tie in ties:
            for net in source.output_nets(tie):
                for instance, pin in source.loads[net]:
                    owner = "port" if instance is None else source.master(instance).name
                    driven[(owner, re.sub(r"\[\d+\]$", "", pin))] += 1
        pins = sum(driven.values())
        print(f"\nTie cells at {title}: {len(ties):,} driving {pins:,} pins ({pins / max(1, len(ties)):.1f} a cell)")
        table([[owner, pin, f"{count:,}"] for (owner, pin), count in driven.most_common(8)], ["cell", "pin", "pins"])

    if args.picture:
        if not has_classes:
            fail("no path classes in this design, so no picture")
        comment = (f"Repair buffers of {final.name}{label} by path class, drawn by scripts/buffer_report.py "
                   f"from {os.path.basename(args.final)}")
        draw_picture(args.picture, netlist, placed, args.scale, comment)
        print(f"\npicture: {args.picture}")


if __name__ == "__main__":
    main()
