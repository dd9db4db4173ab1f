#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

Registers, macros and ports keep their names through synthesis and layout. A register, clock gate,
macro input or output port whose input function differs between the frozen and the patched
synthesis is a changed end. Functions are compared by simulating both netlists on the same random
values at the registers, macros and ports, so an end whose values differ has surely changed, and
one that has changed without showing it is left to the equivalence check. The changed ends' new
input cones are copied from the patched netlist, except where a net of a cone already exists in the
routed netlist with the same structure: the same cell functions back to registers, macros, ports
and ties, with buffers passed through and drive strength and threshold left out. The result is a
Tcl file of database edits for the layout's patch stage.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

CELL_RE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
FUNCTION_RE = re.compile(r"^(.+?)x(?:p?\d)")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
COMMUTATIVE = ("AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NOR2", "NOR3",
               "XOR2", "XNOR2", "MAJ")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
FILL = ("FILLER", "DECAP", "TAPCELL")
ARITHMETIC = ("FA", "HA", "MAJ")


def pin_connections(text):
    """(pin, connection text) pairs of an instance's port list."""
    result = []
    at = 0
    while True:
        start = text.find(".", at)
        if start < 0:
            return result
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        for end in range(open_at, len(text)):
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
                if depth == 0:
                    break
        inner = text[open_at + 1:end].strip()
        if inner:
            result.append((pin, inner))
        at = end + 1


def expand(text, widths):
    """Bit nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    result = []
    for element in re.findall(r"\\\S+|[^,\s]+", text):
        element = clean(element)
        constant = re.fullmatch(r"(\d+)'b([01]+)", element)
        range_match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", element)
        if constant:
            result.extend(f"1'b{bit}" for bit in constant.group(2).zfill(int(constant.group(1))))
        elif range_match:
            name, high, low = range_match.group(1), int(range_match.group(2)), int(range_match.group(3))
            step = -1 if high >= low else 1
            result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        elif element in widths:
            result.extend(f"{element}[{bit}]" for bit in reversed(widths[element]))
        else:
            result.append(element)
    return result


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def function(master):
    match = FUNCTION_RE.match(master)
    return match.group(1) if match else master


def read_lef_directions(paths):
    """Output pins of every macro in the LEF files."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    def __init__(self, path, outputs, macros):
        self.cells = {}
        self.inputs = set()
        self.outputs_ports = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.macros = macros
        self.widths = {}
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement)
                continue
            if head == "wire":
                self.declare(head, statement)
                continue
            if head in ("module", "assign"):
                if head == "assign":
                    raise SystemExit(f"error: {path}: assign statements are not handled: {statement[:80]}")
                continue
            match = CELL_RE.match(statement)
            if not match:
                raise SystemExit(f"error: {path}: statement not understood: {statement[:80]}")
            master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
            connections = {}
            for pin, text in pin_connections(pins):
                elements = expand(text, self.widths)
                if len(elements) == 1 and not text.strip().startswith("{"):
                    connections[pin] = elements[0]
                else:
                    for index, net in enumerate(reversed(elements)):
                        connections[f"{pin}[{index}]"] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    if net in self.driver:
                        raise SystemExit(f"error: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        self.outputs = outputs

    def declare(self, kind, statement):
        words = statement.replace(",", " ").split()[1:]
        width = None
        if words and words[0].startswith("["):
            high, low = map(int, words[0][1:-1].split(":"))
            width = range(min(high, low), max(high, low) + 1)
            words = words[1:]
        for word in words:
            word = clean(word)
            if width:
                self.widths[word] = width
            if kind == "wire":
                continue
            names = [f"{word}[{bit}]" for bit in width] if width else [word]
            (self.inputs if kind == "input" else self.outputs_ports).update(names)

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.macros:
            return "macro"
        if function(master).startswith(SEQUENTIAL):
            return "register"
        if master.startswith(FILL):
            return "fill"
        if master.startswith("TIEHI"):
            return "tie1"
        if master.startswith("TIELO"):
            return "tie0"
        return "logic"

    def ends(self):
        """Register, clock-gate and macro inputs other than clocks and scan, and output ports."""
        result = {}
        for name, (master, connections) in self.cells.items():
            if self.kind(name) not in ("register", "macro"):
                continue
            for pin, net in connections.items():
                if pin in self.outputs.get(master, ()) or pin in ("CLK", "SE", "SI", "SN", "RN"):
                    continue
                if self.kind(name) == "macro" and pin in ("clk", "core_clk", "rx_clk", "tx_clk", "test_clk", "clk_rd", "clk_wr"):
                    continue
                result[(name, pin)] = net
        for port in self.outputs_ports:
            result[("", port)] = port
        return result


class Values:
    """Values of every net over many random cycles at once, one bit a cycle."""

    WIDTH = 4096

    def __init__(self, functions):
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}

    def leaf(self, *name):
        return random.Random(repr(name)).getrandbits(self.WIDTH)

    def value(self, netlist, net):
        key = (id(netlist), net)
        if key in self.memo:
            return self.memo[key]
        if net in ("1'b0", "1'b1"):
            return self.mask if net == "1'b1" else 0
        if net not in netlist.driver:
            raise SystemExit(f"error: net {net} has no driver")
        inst, pin = netlist.driver[net]
        if inst == "":
            result = self.leaf("port", pin)
        else:
            kind = netlist.kind(inst)
            master, connections = netlist.cells[inst]
            if kind in ("register", "macro"):
                result = self.leaf(inst, pin)
            elif kind == "tie1":
                result = self.mask
            elif kind == "tie0":
                result = 0
            else:
                expression = self.functions.get(master, {}).get(pin)
                if expression is None:
                    raise SystemExit(f"error: no function for {master}/{pin}")
                inputs = {p: self.value(netlist, n) for p, n in connections.items()
                          if p not in netlist.outputs.get(master, ())}
                result = eval(expression, {}, inputs) & self.mask
        self.memo[key] = result
        return result


class Exact:
    """Whole truth tables of nets over a small set of registers, macros and ports."""

    LIMIT = 20

    def __init__(self, functions):
        self.functions = functions
        self.supports = {}

    def leaf_key(self, netlist, net):
        if net in ("1'b0", "1'b1"):
            return None
        inst, pin = netlist.driver[net]
        if inst == "":
            return ("port", pin)
        kind = netlist.kind(inst)
        if kind in ("register", "macro"):
            return (inst, pin)
        if kind in ("tie0", "tie1"):
            return None
        return False

    def support(self, netlist, net):
        key = (id(netlist), net)
        if key in self.supports:
            return self.supports[key]
        leaf = self.leaf_key(netlist, net)
        if leaf is None:
            result = frozenset()
        elif leaf is not False:
            result = frozenset([leaf])
        else:
            inst, pin = netlist.driver[net]
            master, connections = netlist.cells[inst]
            result = frozenset()
            for cell_pin, cell_net in connections.items():
                if cell_pin not in netlist.outputs.get(master, ()):
                    result |= self.support(netlist, cell_net)
                    if len(result) > self.LIMIT:
                        break
        self.supports[key] = result
        return result

    def table(self, netlist, net, order, memo):
        if net in memo:
            return memo[net]
        size = 1 << len(order)
        mask = (1 << size) - 1
        leaf = self.leaf_key(netlist, net)
        if leaf is None:
            result = mask if net == "1'b1" or (net not in ("1'b0",) and netlist.kind(netlist.driver[net][0]) == "tie1") else 0
        elif leaf is not False:
            index = order.index(leaf)
            chunk = 1 << index
            block = ((1 << chunk) - 1) << chunk
            result = block * (mask // ((1 << (2 * chunk)) - 1))
        else:
            inst, pin = netlist.driver[net]
            master, connections = netlist.cells[inst]
            inputs = {p: self.table(netlist, n, order, memo) for p, n in connections.items()
                      if p not in netlist.outputs.get(master, ())}
            result = eval(self.functions[master][pin], {}, inputs) & mask
        memo[net] = result
        return result

    def equal(self, first, first_net, second, second_net):
        support = self.support(first, first_net)
        if len(support) > self.LIMIT or support != self.support(second, second_net):
            return False
        order = sorted(support)
        return self.table(first, first_net, order, {}) == self.table(second, second_net, order, {})


class Logic:
    """Logic names of the nets of one netlist, as integers shared between netlists."""

    def __init__(self, table):
        self.table = table
        self.memo = {}

    def name(self, netlist, net, stack=()):
        key = (id(netlist), net)
        if key in self.memo:
            return self.memo[key]
        if net in ("1'b0", "1'b1"):
            value = ("const", int(net[-1]))
        elif net not in netlist.driver:
            value = ("undriven", net)
        else:
            inst, pin = netlist.driver[net]
            if inst == "":
                value = ("port", pin)
            else:
                kind = netlist.kind(inst)
                master, connections = netlist.cells[inst]
                if kind in ("register", "macro"):
                    value = ("leaf", inst, pin)
                elif kind == "tie1":
                    value = ("const", 1)
                elif kind == "tie0":
                    value = ("const", 0)
                else:
                    cell = function(master)
                    inputs = sorted(p for p in connections if p not in netlist.outputs.get(master, ()))
                    if cell.startswith(TRANSPARENT) and len(inputs) == 1:
                        self.memo[key] = self.name(netlist, connections[inputs[0]], stack)
                        return self.memo[key]
                    if net in stack:
                        raise SystemExit(f"error: combinational loop through {net}")
                    names = [self.name(netlist, connections[p], stack + (net,)) for p in inputs]
                    if cell in COMMUTATIVE:
                        names = sorted(names)
                    value = ("cell", cell, pin, tuple(names))
        number = self.table.setdefault(value, len(self.table))
        self.memo[key] = number
        return number


def read_liberty_functions(paths):
    """Boolean functions of every cell's outputs, as Python expressions on integers."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        output = False
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    output = False
                    continue
                if re.match(r"\s*direction\s*:\s*output", line):
                    output = True
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and output:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def read_def_places(path):
    """Lower-left corners of the placed components of a DEF, in database units."""
    places = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for the cells' places")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell")
    parser.add_argument("--macro", action="append", default=[], help="macro cell names")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--reuse", choices=("leaves", "logic"), default="logic",
                        help="reuse routed nets of registers, macros and ports only, or of any logic")
    parser.add_argument("--expect-ends", type=int, help="number of changed ends that the patch must give")
    args = parser.parse_args()

    outputs = read_lef_directions(args.lef)
    macros = set(args.macro)
    frozen = Netlist(args.frozen, outputs, macros)
    patched = Netlist(args.patched, outputs, macros)
    routed = Netlist(args.routed, outputs, macros)
    table = {}
    logic = Logic(table)

    # changed ends
    frozen_ends = frozen.ends()
    patched_ends = patched.ends()

    # Registers that the patched synthesis drops because nothing reads them stay in the layout as
    # they are, since taking them out would cut their scan chains. Their old readers go with the
    # rest of the logic that nothing reads.
    dropped = sorted({inst for inst, pin in set(frozen_ends) - set(patched_ends)
                      if frozen.kind(inst) == "register" and inst not in patched.cells})
    for inst in dropped:
        print(f"patch: register {inst} kept, which the patched synthesis drops as unread")
    frozen_ends = {end: net for end, net in frozen_ends.items() if end[0] not in dropped}
    if set(frozen_ends) != set(patched_ends):
        missing = sorted(set(frozen_ends) ^ set(patched_ends))[:10]
        raise SystemExit(f"error: the two syntheses differ in their ends, for example {missing}")
    values = Values(read_liberty_functions(args.liberty))
    changed = sorted(end for end in patched_ends
                     if values.value(patched, patched_ends[end]) != values.value(frozen, frozen_ends[end]))
    print(f"patch: {len(changed)} changed ends")
    for end in changed:
        print(f"patch: end {end[0]}/{end[1]}")
    routed_ends = routed.ends()
    for end in changed:
        if end not in routed_ends:
            raise SystemExit(f"error: changed end {end[0]}/{end[1]} is not in the routed netlist")
    if args.expect_ends is not None and len(changed) != args.expect_ends:
        raise SystemExit(f"error: {len(changed)} changed ends, the patch expects {args.expect_ends}")

    # existing nets by logic name
    # A signal can have several buffered copies in the routed netlist. Each use takes the copy whose
    # driver lies nearest, leaving out copies that come out of hold delay cells.
    places = read_def_places(args.routed_def)
    existing = defaultdict(list)
    for net in sorted(routed.driver):
        inst, pin = routed.driver[net]
        if inst and function(routed.cells[inst][0]).startswith(("HB1", "HB2", "HB3", "HB4") + ARITHMETIC):
            continue
        existing[logic.name(routed, net)].append(net)

    # Nets of the same values are reused only where their truth tables over at most 20 registers,
    # macros and ports are equal too.
    exact = Exact(values.functions)
    by_value = defaultdict(list)
    for net in sorted(routed.driver):
        inst, pin = routed.driver[net]
        if inst and function(routed.cells[inst][0]).startswith(("HB1", "HB2", "HB3", "HB4")):
            continue
        if inst and (routed.kind(inst) == "fill" or function(routed.cells[inst][0]).startswith(ARITHMETIC)):
            continue
        by_value[values.value(routed, net)].append(net)

    def equal_existing(net, place):
        value = values.value(patched, net)
        ones = bin(value).count("1")
        if ones < Values.WIDTH // 64 or ones > Values.WIDTH - Values.WIDTH // 64:
            return None
        for candidate in sorted(by_value.get(value, ()), key=lambda name: distance(name, place)):
            if exact.equal(patched, net, routed, candidate):
                return candidate
        return None

    def distance(net, place):
        inst = routed.driver[net][0]
        spot = places.get(inst, place) if inst else place
        return abs(spot[0] - place[0]) + abs(spot[1] - place[1])

    def nearest(number, place):
        best = None
        for net in existing[number]:
            inst = routed.driver[net][0]
            spot = places.get(inst, place) if inst else place
            distance = abs(spot[0] - place[0]) + abs(spot[1] - place[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def is_leaf(net):
        inst = patched.driver.get(net, ("", ""))[0]
        return inst == "" or patched.kind(inst) != "logic"

    # Adder and majority outputs are never reused: synthesis sized those cells for the one or two loads
    # that they drive, and a released subtractor's sum output took 200 ps with the new comparator on
    # it in a trial, so the new logic builds its own arithmetic.

    # Each new cell is meant to sit amid the registers that its logic feeds.
    feeds = defaultdict(set)

    def mark(net, end_inst, seen):
        if net in seen or (logic.name(patched, net) in existing and (args.reuse == "logic" or is_leaf(net))):
            return
        seen.add(net)
        inst, pin = patched.driver.get(net, (None, None))
        if not inst or patched.kind(inst) != "logic":
            return
        feeds[inst].add(end_inst)
        master, connections = patched.cells[inst]
        for cell_pin, cell_net in connections.items():
            if cell_pin not in outputs.get(master, ()):
                mark(cell_net, end_inst, seen)

    for end in changed:
        mark(patched_ends[end], end[0], set())

    def centre(insts):
        spots = [places[inst] for inst in insts if inst in places]
        if not spots:
            raise SystemExit(f"error: no placed cell among {sorted(insts)[:4]}")
        return (sum(x for x, y in spots) // len(spots), sum(y for x, y in spots) // len(spots))

    # new cells, from each changed end back to logic that exists
    new_cells = {}
    new_nets = {}
    reused = {}

    def realize(net, place):
        number = logic.name(patched, net)
        if number in existing and (args.reuse == "logic" or is_leaf(net)):
            return nearest(number, place), False
        if net in new_nets:
            return new_nets[net], True
        if args.reuse == "leaves":
            return create(net)
        if net in reused:
            return reused[net], False
        same = equal_existing(net, place)
        if same is not None:
            reused[net] = same
            return same, False
        return create(net)

    def create(net):
        inst, pin = patched.driver.get(net, (None, None))
        if inst is None or inst == "" or patched.kind(inst) != "logic":
            raise SystemExit(f"error: net {net} of the patched netlist has no counterpart in the routed netlist")
        new_name = args.prefix + net.strip("_")
        new_nets[net] = new_name
        master, connections = patched.cells[inst]
        if inst in new_cells:
            # a second output of a cell already copied (a full adder's sum beside its carry)
            new_cells[inst][1][pin] = new_name
            return new_name, True
        spot = centre(feeds[inst])
        pins = {}
        for cell_pin, cell_net in sorted(connections.items()):
            if cell_pin in outputs.get(master, ()):
                pins[cell_pin] = new_name if cell_net == net else None
            else:
                pins[cell_pin] = realize(cell_net, spot)[0]
        new_cells[inst] = (master, pins, spot)
        return new_name, True

    reconnect = []
    for end in changed:
        net, created = realize(patched_ends[end], centre([end[0]]) if end[0] else (0, 0))
        reconnect.append((end, net))

    # unused outputs of new cells stay open
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco_cone.py from the frozen and patched syntheses and the routed netlist\n")
        out.write(f"set patch_ends {len(changed)}\n")
        out.write("set patch_cells {\n")
        for inst in sorted(new_cells):
            master, pins, spot = new_cells[inst]
            name = args.prefix + inst.strip("_").replace("$", "_").replace(".", "_")
            flat = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items() if net is not None)
            out.write(f"  {{{name}}} {master} {spot[0]} {spot[1]} {{{flat}}}\n")
        out.write("}\n")
        out.write("set patch_nets {\n")
        for net in sorted(new_nets.values()):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")
        out.write("set patch_ends_to {\n")
        for (inst, pin), net in reconnect:
            out.write(f"  {{{inst}}} {pin} {{{net}}}\n")
        out.write("}\n")
    print(f"patch: {len(new_cells)} new cells, {len(new_nets)} new nets, "
          f"{sum(1 for end, net in reconnect if net not in new_nets.values())} ends on existing nets")
    functions = defaultdict(int)
    for master, pins, spot in new_cells.values():
        functions[function(master)] += 1
    print("patch: cells " + ", ".join(f"{cell} {count}" for cell, count in sorted(functions.items())))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.exit(main())
