#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan plan."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

FLOW = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_settings(level):
    settings = {}
    for path in (os.path.join(FLOW, "common.tcl"), os.path.join(FLOW, level, "setup.tcl")):
        for line in open(path):
            match = re.match(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value.split() if " " in value else value
    return settings


def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = words[1]
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"direction": "", "rect": None}
        elif words[0] == "DIRECTION" and pin:
            masters[name]["pins"][pin]["direction"] = words[1]
        elif words[0] == "RECT" and pin and masters[name]["pins"][pin]["rect"] is None:
            masters[name]["pins"][pin]["rect"] = tuple(float(word) for word in words[1:5])
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "directions": {}, "nets": defaultdict(list), "blockages": [],
              "rows": 0.0, "special_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"] += count_x * step_x / units * 0.270 * count_y
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        design["components"][match.group(1)] = (match.group(2), location)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", block)
        if not name or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        design["directions"][name.group(1)] = direction.group(1) if direction else ""
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            design["pins"][name.group(1)] = (layer.group(1) if layer else "", int(place.group(1)) / units,
                                             int(place.group(2)) / units)
        else:
            design["pins"][name.group(1)] = None
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1), re.S):
            design["blockages"].append((match.group(1), *[int(value) / units for value in match.groups()[1:]]))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special.group(1)))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
        for connection in re.finditer(r"\( (\S+) (\S+) \)", match.group(2)):
            design["nets"][match.group(1)].append((connection.group(1), connection.group(2)))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def edge_of(pin, die):
    layer, x, y = pin
    if abs(y - die[1]) < 0.5:
        return "south"
    if abs(y - die[3]) < 0.5:
        return "north"
    if abs(x - die[0]) < 0.5:
        return "west"
    if abs(x - die[2]) < 0.5:
        return "east"
    return "inside"


def box(masters, component):
    master, (x, y, orient) = component
    width, height = masters[master]["size"]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def synchronizer_flops(components):
    wrappers = [{"meta", "q"}, {"meta", "synced", "stage_1", "stage_2"}]
    groups = defaultdict(list)
    for name, (master, _) in components.items():
        if re.match(r"^(DFF|SDF)", master):
            plain = unescape(name)
            cut = plain.rfind(".")
            leaf = re.match(r"[A-Za-z0-9_]+", plain[cut + 1:]).group(0)
            groups[plain[:cut]].append((name, leaf))
    stages = set()
    for members in groups.values():
        leaves = {leaf for _, leaf in members}
        if "meta" in leaves and any(leaves <= allowed for allowed in wrappers):
            stages.update(name for name, _ in members)
    return stages


def check_level(level, design, masters, settings, checker):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = {name: value for name, value in design["components"].items() if value[1]}
    centre = width / 2
    blocks = {name: value for name, value in components.items() if masters[value[0]]["class"] == "BLOCK"}
    cells = {name: value for name, value in components.items() if name not in blocks}
    cell_area = sum(masters[value[0]]["size"][0] * masters[value[0]]["size"][1] for value in cells.values())
    print(f"{level}: die {width:.3f} x {height:.3f} um, {len(cells)} cells, {len(blocks)} blocks")

    # utilization
    if level == "chan":
        target = 100 * float(settings["target_utilization"])
        utilization = 100 * cell_area / (width * height)
        checker.check(target - 1 <= utilization <= target + 8,
                      f"utilization {utilization:.1f}% against a start of {target:.0f}%, repair allowed 8 points")
    else:
        density = 100 * cell_area / design["rows"] if design["rows"] else 100.0
        checker.check(density <= 70, f"strip rows {density:.1f}% full, at most 70%")
        aspect = width / height
        checker.check(3.8 <= aspect <= 4.2, f"die aspect {aspect:.2f}, about 4:1")

    # keep-outs
    # At the top the port band lies in the keep-out below the partitions, so the cells that the band
    # may hold are left to its own rules there.
    band = port_band(design, masters, settings, blocks, cells) if level == "lichen" else None
    halo = float(settings["macro_halo"])
    intruders = 0
    for block_name, block_value in blocks.items():
        x1, y1, x2, y2 = box(masters, block_value)
        for name, value in cells.items():
            if band and name in band["allowed"] and block_value[0] == settings["partition_master"]:
                continue
            cx1, cy1, cx2, cy2 = box(masters, value)
            if cx1 < x2 + halo - 0.001 and cx2 > x1 - halo + 0.001 and cy1 < y2 + halo - 0.001 and cy2 > y1 - halo + 0.001:
                intruders += 1
    checker.check(intruders == 0, f"{intruders} cells inside a block's {halo} um keep-out")

    # routing layers
    top = settings["max_routing_layer"]
    high = [name for name, pin in design["pins"].items() if pin and LAYERS.index(pin[0]) > LAYERS.index(top)]
    checker.check(not high, f"signal pins on {top} or below ({len(high)} above)")
    if level == "chan":
        supply = settings["supply_pin_layer"]
        above = [layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(supply)]
        checker.check(not above, f"supply wiring on {supply} or below")
    else:
        checker.check({"M8", "M9"} <= design["special_layers"], "supply straps on M8 and M9")

    pins = {unescape(name): pin for name, pin in design["pins"].items()}
    unplaced = [name for name, pin in pins.items() if pin is None]
    checker.check(not unplaced, f"every port placed ({len(unplaced)} not)")

    def side(pattern, edge, condition=None, text=""):
        names = [name for name in pins if re.match(pattern, name) and pins[name]]
        wrong = [name for name in names if edge_of(pins[name], die) != edge or (condition and not condition(pins[name]))]
        checker.check(names and not wrong, f"{len(names)} ports {pattern} on the {edge} edge{text}"
                      + (f", not {wrong[:3]}" if wrong else ""))

    if level == "chan":
        gap = float(settings["clock_gap"])
        side(r"^phy_", "south")
        side(r"^(rx|tx)_(clk|rst_n)$", "south", lambda pin: abs(pin[1] - centre) <= gap, " at the centre")
        side(r"^(txc|rxc|peer|deliver|chan_id|lane_locked|rx_(aligned|crc|seq|cell)|core_)", "north")
        test = [name for name in pins if re.match(r"^(scan_|test_)", name) and pins[name]]
        wrong = [name for name in test if edge_of(pins[name], die) not in ("north", "west")]
        checker.check(test and not wrong, f"{len(test)} test ports on the north or west edge")
        lanes = []
        for lane in range(4):
            xs = [pins[f"phy_{kind}_data[{bit}]"][1] for kind in ("rx", "tx") for bit in range(32 * lane, 32 * lane + 32)]
            xs.append(pins[f"phy_rx_valid[{lane}]"][1])
            lanes.append((min(xs), max(xs)))
        ordered = all(lanes[lane][1] < lanes[lane + 1][0] for lane in range(3))
        checker.check(ordered, "lanes west to east, each lane's receive and transmit pins together")
    else:
        check_top(design, masters, settings, checker, pins, blocks, centre, side, band)

    check_chains(design, masters, settings, checker, components)


def port_band(design, masters, settings, blocks, cells):
    die = design["die"]
    partition = settings["partition_master"]
    partitions = [value for value in blocks.values() if value[0] == partition]
    top = min((value[1][1] for value in partitions), default=die[1])
    rows_top = die[1] + int(settings["port_rows"]) * float(settings["row_height"])
    kinds = {"rx_clk": settings["receive_clock_port_buffer"], "tx_clk": settings["transmit_clock_port_buffer"],
             "INPUT": settings["port_input_buffer"], "OUTPUT": settings["port_buffer"]}

    # A buffer is asked for at its pin's x and legalized into one of the two rows. Where the pins are
    # densest (six in 2 um) three buffers share a row, so one can be pushed aside by a neighbour's
    # width (0.378 um for HB4xp67). 0.5 um allows that and two sites.
    tolerance = 0.5

    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    joins = {}
    for net, connections in design["nets"].items():
        for component, port in connections:
            if component != "PIN" or not re.match(r"^(phy_|rx_clk|tx_clk|rx_rst|tx_rst)", unescape(port)):
                continue
            direction = design["directions"].get(port, "")
            inward = "A" if direction == "INPUT" else "Y"
            outward = "Y" if direction == "INPUT" else "A"
            join = {"buffer": None, "offset": 0.0, "fault": ""}
            joins[port] = join
            others = [connection for connection in connections if connection != ("PIN", port)]
            position = design["pins"][port]
            if not position or edge_of(position, die) != "south":
                join["fault"] = "not on the south edge"
                continue
            if len(others) != 1 or others[0][1] != inward or not re.match(r"^port_buffer\d*$", others[0][0]) \
                    or others[0][0] not in cells:
                join["fault"] = f"meets {[unescape(name) for name, _ in others[:3]]}, not one port buffer"
                continue
            buffer = others[0][0]
            master = cells[buffer][0]
            kind = kinds["rx_clk" if port.startswith("rx_clk") else "tx_clk" if port.startswith("tx_clk") else direction]
            inner = [connection for connection in design["nets"].get(pin_net.get((buffer, outward)), [])
                     if connection != (buffer, outward)]
            if len(inner) != 1 or inner[0][0] not in blocks or blocks[inner[0][0]][0] != partition:
                join["fault"] = f"buffer {buffer} meets {[unescape(name) for name, _ in inner[:3]]}, not one partition pin"
                continue
            component, pin = inner[0]
            rect = masters[partition]["pins"].get(unescape(pin), {}).get("rect")
            x1, y1, x2, y2 = box(masters, cells[buffer])
            join["buffer"] = buffer
            join["offset"] = max(x1 - position[1], position[1] - x2, 0.0)
            if not rect or abs(blocks[component][1][0] + (rect[0] + rect[2]) / 2 - position[1]) > 0.06:
                join["fault"] = f"not below {unescape(component)}/{unescape(pin)}"
            elif master != kind:
                join["fault"] = f"buffer {buffer} is {master}, not {kind}"
            elif join["offset"] > tolerance or y2 > rows_top + 0.001:
                join["fault"] = f"buffer {buffer} at ({x1:.3f}, {y1:.3f}), {join['offset']:.3f} um aside"

    # band contents
    fillers = settings["filler_cells"] if isinstance(settings["filler_cells"], list) else [settings["filler_cells"]]
    buffers = {join["buffer"] for join in joins.values() if join["buffer"] and not join["fault"]}
    inside = [name for name, value in cells.items() if box(masters, value)[1] < top - 0.001]
    allowed = set()
    for name in inside:
        master = cells[name][0]
        permitted = name in buffers or master == settings["tap_cell"] or any(fnmatch.fnmatchcase(master, pattern) for pattern in fillers)
        if permitted and box(masters, cells[name])[3] <= rows_top + 0.001:
            allowed.add(name)
    strays = sorted(set(inside) - allowed)
    return {"top": top, "joins": joins, "tolerance": tolerance, "allowed": allowed, "strays": strays,
            "count": len(inside)}


def check_top(design, masters, settings, checker, pins, blocks, centre, side, band):
    die = design["die"]
    partitions = sorted((value[1][0], name, value) for name, value in blocks.items()
                        if value[0] == settings["partition_master"])
    checker.check(len(partitions) == 4, f"{len(partitions)} partitions")
    names = [unescape(name) for _, name, _ in partitions]
    indices = [int(re.search(r"(\d+)\D*$", name).group(1)) for name in names]
    checker.check(indices == sorted(indices), f"partitions west to east: {names}")
    port_band_limit = float(settings["port_band"])
    rows_height = int(settings["port_rows"]) * float(settings["row_height"])
    height = band["top"] - die[1]
    checker.check(all(value[1][2] == "N" and abs(value[1][1] - band["top"]) < 0.001 for _, _, value in partitions)
                  and rows_height - 0.001 <= height <= port_band_limit + 0.001,
                  f"partitions in R0 on a port band {height:.3f} um high, {rows_height:.2f} to {port_band_limit} um")
    channels = [box(masters, partitions[i + 1][2])[0] - box(masters, partitions[i][2])[2] for i in range(len(partitions) - 1)]
    channel = float(settings["partition_channel"])
    checker.check(all(channel - 0.5 <= gap <= 12.0 for gap in channels),
                  "channels " + ", ".join(f"{gap:.2f}" for gap in channels) + " um, at most 12")
    strip_bottom = max(box(masters, value)[3] for _, _, value in partitions) if partitions else 0

    memories = [(name, value) for name, value in blocks.items() if value[0] == settings["memory_master"]]
    checker.check(len(memories) == 18, f"{len(memories)} memories")
    retransmit = [(name, value) for name, value in memories if fnmatch.fnmatchcase(unescape(name), settings["retransmit_pattern"])]
    reorder = [(name, value) for name, value in memories if fnmatch.fnmatchcase(unescape(name), settings["reorder_pattern"])]
    checker.check(len(retransmit) == 9 and all(box(masters, value)[2] <= centre for _, value in retransmit),
                  "nine retransmit memories west of the centre")
    checker.check(len(reorder) == 9 and all(box(masters, value)[0] >= centre for _, value in reorder),
                  "nine reorder memories east of the centre")
    checker.check(all(box(masters, value)[1] >= strip_bottom for _, value in memories), "memories in the strip")
    ordered = sorted(memories, key=lambda item: item[1][1][0])
    pair_channel = float(settings["pair_channel"])
    paired = len(ordered) % 2 == 0
    pairs = []
    for index in range(0, len(ordered) - 1, 2):
        west, east = ordered[index][1], ordered[index + 1][1]
        gap = box(masters, east)[0] - box(masters, west)[2]
        pairs.append((ordered[index][0], ordered[index + 1][0], gap))
        if west[1][2] != "FN" or east[1][2] != "N":
            paired = False
            print(f"      pair {unescape(ordered[index][0])} {west[1][2]} / {unescape(ordered[index + 1][0])} {east[1][2]}")

    # The two descriptor banks face each other across the central channel, which is as wide as the
    # gaps between pairs. Every other pair faces its own narrow channel.
    def descriptor(name):
        return fnmatch.fnmatchcase(unescape(name), settings["descriptor_pattern"])

    central = [pair for pair in pairs if box(masters, blocks[pair[0]])[2] <= centre <= box(masters, blocks[pair[1]])[0]]
    between = [box(masters, ordered[index + 1][1])[0] - box(masters, ordered[index][1])[2] for index in range(1, len(ordered) - 1, 2)]
    for west_name, east_name, gap in pairs:
        if (west_name, east_name, gap) in central:
            good = descriptor(west_name) and descriptor(east_name) and between and all(abs(gap - value) <= 0.5 for value in between)
        else:
            good = not descriptor(west_name) and not descriptor(east_name) and abs(gap - pair_channel) <= 0.5
        if not good:
            paired = False
            print(f"      pair {unescape(west_name)} / {unescape(east_name)}, channel {gap:.2f} um")
    checker.check(paired and len(central) == 1,
                  f"memories in facing pairs, MY west of R0, {pair_channel} um channel, the descriptor banks across the central channel"
                  + (f" ({central[0][2]:.2f} um)" if len(central) == 1 else ""))

    retransmit_west = min((box(masters, value)[0] for _, value in retransmit), default=0)
    reorder_east = max((box(masters, value)[2] for _, value in reorder), default=0)
    side(r"^sw_tx_", "north", lambda pin: retransmit_west - 1 <= pin[1] <= centre, " over the retransmit store")
    side(r"^sw_rx_", "north", lambda pin: centre <= pin[1] <= reorder_east + 1, " over the reorder store")
    side(r"^core_clk$", "north", lambda pin: abs(pin[1] - centre) <= 2, " at the centre")
    side(r"^(cfg_|test_|scan_)", "west")

    # PHY ports through their buffers
    count = len(band["joins"])
    wrong = [port for port, join in band["joins"].items() if join["fault"]]
    for port in wrong[:3]:
        print(f"      {unescape(port)}: {band['joins'][port]['fault']}")
    offsets = [join["offset"] for join in band["joins"].values() if not join["fault"]]
    checker.check(count and not wrong,
                  f"{count} PHY ports on the south edge below their partition pins, each through one port buffer "
                  f"within {band['tolerance']} um of it (" + (f"worst {max(offsets):.3f} um, " if offsets else "")
                  + f"{len(wrong)} not)")
    strays = band["strays"]
    checker.check(not strays, f"{band['count']} cells in the port band, all port buffers, taps or fillers in its "
                  f"{settings['port_rows']} lower rows" + (f", not {[unescape(name) for name in strays[:3]]}" if strays else ""))

    # chip-level bus stripes
    stripes = sorted(blockage for blockage in design["blockages"] if blockage[0] == settings["fabric_layer"])
    stripe_width = float(settings["fabric_stripe_width"])
    pitch = float(settings["fabric_stripe_pitch"])
    good = bool(stripes)
    for index, (_, x1, y1, x2, y2) in enumerate(stripes):
        full = abs(x2 - x1 - stripe_width) < 0.01 or abs(x2 - die[2]) < 0.01
        good = good and full and y1 <= die[1] + 0.01 and y2 >= die[3] - 0.01
        if index:
            good = good and abs(x1 - stripes[index - 1][1] - pitch) < 0.01
    covered = sum(x2 - x1 for _, x1, _, x2, _ in stripes) / (die[2] - die[0])
    checker.check(good and stripes[0][1] <= pitch and stripes[-1][3] >= die[2] - pitch,
                  f"{len(stripes)} {settings['fabric_layer']} stripes {stripe_width} um wide every {pitch} um over the die")
    checker.check(0.30 <= covered <= 0.36, f"{100 * covered:.1f}% of {settings['fabric_layer']} reserved, about a third")


def check_chains(design, masters, settings, checker, components):
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            direction = masters[components[component][0]]["pins"].get(pin, {}).get("direction", "") if component in components else ""
            if direction == "OUTPUT":
                drivers[net] = component
            else:
                loads[net].append((component, pin))

    def clock_root(net):
        while net in drivers and re.match(r"^(BUF|INV|HB|ICG)", components[drivers[net]][0]):
            cell = drivers[net]
            net = pin_net.get((cell, "CLK" if components[cell][0].startswith("ICG") else "A"))
        return net

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    ports = [int(port) for port in settings["scan_ports"]]
    limit = int(settings["scan_chain_limit"])
    seen = set()
    lengths = []
    mixed = 0
    broken = 0
    for port in ports:
        net = pin_net.get(("PIN", f"scan_in[{port}]"))
        chain = []
        while net is not None:
            # The next scan input or the port, through buffers and inverters that repair added.
            # A long wire to a scan output on the west edge can take a dozen or more.
            frontier = [net]
            visited = {net}
            found = None
            while frontier and not found:
                following = []
                for candidate in frontier:
                    if ("PIN", f"scan_out[{port}]") in design["nets"][candidate]:
                        found = ("port", candidate)
                        break
                    flops = [component for component, pin in loads[candidate] if pin == "SI" and component in scan_flops]
                    if flops:
                        found = ("flop", flops[0])
                        break
                    following += [pin_net.get((component, "Y")) for component, pin in loads[candidate]
                                  if re.match(r"^(BUF|INV|HB)", components[component][0])]
                frontier = [candidate for candidate in following if candidate and candidate not in visited]
                visited.update(frontier)
            if found is None or (found[0] == "flop" and found[1] in seen):
                net = None
            elif found[0] == "port":
                break
            else:
                seen.add(found[1])
                chain.append(found[1])
                net = pin_net.get((found[1], "QN"))
        if net is None:
            broken += 1
        lengths.append(len(chain))
        if len({clock_root(pin_net.get((flop, "CLK"))) for flop in chain}) > 1:
            mixed += 1
    checker.check(broken == 0, f"{len(ports)} chains from scan_in to scan_out ({broken} broken)")
    checker.check(all(0 < length <= limit for length in lengths),
                  f"chain lengths {min(lengths, default=0)} to {max(lengths, default=0)}, at most {limit}")
    checker.check(mixed == 0, f"each chain in one clock domain ({mixed} mixed)")
    checker.check(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    plain = {name for name, (master, _) in components.items() if master.startswith("DFF")}
    stray = plain - synchronizer_flops(components)
    checker.check(not stray, f"{len(plain)} plain flops, all synchronizer stages"
                  + (f", not {sorted(stray)[:3]}" if stray else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["chan", "lichen"])
    parser.add_argument("def_file")
    parser.add_argument("--partition-lef")
    arguments = parser.parse_args()

    masters = {}
    for lef in CELL_LEFS:
        read_lef(os.path.join(PLATFORM, lef), masters)
    if arguments.partition_lef:
        read_lef(arguments.partition_lef, masters)
    settings = read_settings(arguments.level)
    design = read_def(arguments.def_file)
    checker = Checker()
    check_level(arguments.level, design, masters, settings, checker)
    print(f"{arguments.level}: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
