#!/usr/bin/env python3
"""Merge a block's timing views of several modes into one Liberty view, each mode's arcs under a `when` condition."""

import argparse
import os
import re
import sys


class Group:
    def __init__(self, head, children):
        self.head = head
        self.children = children
        match = re.match(r"\s*(\w+)\s*\((.*)\)\s*$", head, re.S)
        self.kind = match.group(1) if match else head.strip()
        self.name = match.group(2).strip().strip('"') if match else ""

    def key(self):
        return (self.kind, self.name)

    def groups(self, kind=None):
        return [child for child in self.children if isinstance(child, Group) and kind in (None, child.kind)]

    def attribute(self, name):
        for child in self.children:
            if isinstance(child, str):
                match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*$", child, re.S)
                if match and match.group(1) == name:
                    return match.group(2).strip('"')
        return None


def parse(text):
    """Return the top-level statements and groups of a Liberty file, keeping each statement's text."""
    position = 0
    stack = [[]]
    heads = []
    start = 0
    quoted = False
    while position < len(text):
        char = text[position]
        if quoted:
            if char == "\\":
                position += 1
            elif char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif text.startswith("/*", position):
            end = text.index("*/", position) + 2
            if not text[start:position].strip():
                stack[-1].append(text[position:end].strip())
                start = end
            position = end
            continue
        elif char == "{":
            heads.append(text[start:position].strip())
            stack.append([])
            start = position + 1
        elif char == ";":
            stack[-1].append(text[start:position + 1].strip())
            start = position + 1
        elif char == "}":
            if text[start:position].strip():
                stack[-1].append(text[start:position].strip())
            children = stack.pop()
            stack[-1].append(Group(heads.pop(), children))
            start = position + 1
        position += 1
    if heads:
        raise ValueError("unbalanced braces")
    return stack[0]


def write(node, out, depth=0):
    indent = "  " * depth
    if isinstance(node, str):
        out.write(indent + node + "\n")
        return
    out.write(f"{indent}{node.head} {{\n")
    for child in node.children:
        write(child, out, depth + 1)
    out.write(f"{indent}}}\n")


def library_of(path):
    with open(path) as handle:
        nodes = parse(handle.read())
    libraries = [node for node in nodes if isinstance(node, Group) and node.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


# Conditions
# The extracted view marks its early arcs with an sdf_cond, which also keeps them apart from the
# late arcs of the same pins. That stays so: the early arc gets the mode's sdf_cond and the late
# arc none, and both get the mode's `when`.
def condition(timing, pin, value):
    kind = timing.attribute("timing_type") or "combinational"
    if kind.endswith("clock_tree_path"):
        return timing
    early = timing.attribute("sdf_cond") is not None
    children = [child for child in timing.children
                if not (isinstance(child, str) and re.match(r"\s*(when|sdf_cond)\s*:", child))]
    position = next((index + 1 for index, child in enumerate(children)
                     if isinstance(child, str) and re.match(r"\s*timing_type\s*:", child)), 0)
    added = [f'when : "{pin if value else "!" + pin}";']
    if early:
        added.append(f'sdf_cond : "{pin} == 1\'b{value}";')
    return Group(timing.head, children[:position] + added + children[position:])


LIMITS = {"max_transition", "max_capacitance", "max_fanout"}


def merge_pin(first, second, pin, values, renames):
    """Merge one pin (or bus) group of the first mode with the second's."""
    names = {}
    merged = []
    for child in first.children:
        if isinstance(child, str):
            match = re.match(r"\s*(\w+)\s*:", child)
            if match:
                names[match.group(1)] = len(merged)
            merged.append(child)
    for child in second.children:
        if not isinstance(child, str):
            continue
        match = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;", child)
        if not match:
            continue
        name, value = match.groups()
        if name not in names:
            merged.append(child)
        elif name in LIMITS:
            current = float(re.match(r"\s*\w+\s*:\s*(.*?)\s*;", merged[names[name]]).group(1))
            if float(value) < current:
                merged[names[name]] = child
        elif name == "direction" and merged[names[name]] != child:
            raise ValueError(f"pin {first.name}: directions differ between the modes")

    clock_trees = {}
    first_groups = {group.key(): group for group in first.groups() if group.kind != "timing"}
    second_groups = {group.key(): group for group in second.groups() if group.kind != "timing"}
    for key, group in first_groups.items():
        if key in second_groups:
            merged.append(merge_pin(group, second_groups[key], pin, values, renames))
        else:
            merged.append(group)
    for key, group in second_groups.items():
        if key not in first_groups:
            merged.append(rename_templates(group, renames))
    for mode_index, source in enumerate((first, second)):
        for timing in source.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind and kind.endswith("clock_tree_path"):
                timing = rename_templates(timing, renames) if mode_index else timing
                if kind in clock_trees:
                    clock_trees[kind] = envelope(clock_trees[kind], timing, kind, first.name)
                else:
                    clock_trees[kind] = timing
                continue
            timing = condition(timing, pin, values[mode_index])
            merged.append(rename_templates(timing, renames) if mode_index else timing)
    merged.extend(clock_trees.values())
    return Group(first.head, merged)


# Clock tree paths
# A clock pin's insertion delay takes no condition. Where both modes give one, the view keeps their
# envelope, point by point on the same table: the smaller of the two for the earliest path and the
# larger for the latest, so that the chip's clock balancing covers either mode.
def envelope(first, second, kind, pin_name):
    pick = min if kind.startswith("min") else max
    tables = {}
    for group in second.groups():
        tables[group.head] = group
    children = []
    for child in first.children:
        if not isinstance(child, Group):
            children.append(child)
            continue
        partner = tables.get(child.head)
        if partner is None:
            raise ValueError(f"pin {pin_name}: {kind} tables differ between the modes ({child.head})")
        first_values = table_values(child)
        second_values = table_values(partner)
        if len(first_values) != len(second_values):
            raise ValueError(f"pin {pin_name}: {kind} tables differ in size between the modes")
        combined = [pick(a, b) for a, b in zip(first_values, second_values)]
        text = ",".join(f"{value:g}" for value in combined)
        kept = [item for item in child.children if not (isinstance(item, str) and item.lstrip().startswith("values"))]
        children.append(Group(child.head, kept + [f'values("{text}");']))
    return Group(first.head, children)


def table_values(group):
    for child in group.children:
        if isinstance(child, str):
            match = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;?', child)
            if match:
                return [float(value) for value in match.group(1).split(",")]
    raise ValueError(f"no one-row values in {group.head}")


def rename_templates(node, renames):
    if isinstance(node, str):
        return node
    match = re.match(r"(\s*\w+\s*\()\s*(\w+)\s*(\)\s*)$", node.head)
    head = node.head
    if match and match.group(2) in renames and node.kind != "lu_table_template":
        head = match.group(1) + renames[match.group(2)] + match.group(3)
    return Group(head, [rename_templates(child, renames) for child in node.children])


def template_body(group):
    return "\n".join(child for child in group.children if isinstance(child, str))


def merge(first, second, pin, values, library_name):
    # table templates of the second mode, renamed where a name is taken by another table
    templates = {}
    for group in first.groups():
        if group.kind.endswith("_template"):
            templates[template_body(group) + group.kind] = group.name
    taken = {group.name for group in first.groups() if group.kind.endswith("_template")}
    renames = {}
    extra_templates = []
    for group in second.groups():
        if not group.kind.endswith("_template"):
            continue
        body = template_body(group) + group.kind
        if body in templates:
            renames[group.name] = templates[body]
            continue
        name = group.name
        number = 1
        while name in taken:
            name = f"{group.name}_{number}"
            number += 1
        taken.add(name)
        templates[body] = name
        renames[group.name] = name
        extra_templates.append(Group(f"{group.kind}({name})", group.children))

    first_cells = first.groups("cell")
    second_cells = {cell.name: cell for cell in second.groups("cell")}
    if len(first_cells) != 1 or set(second_cells) != {first_cells[0].name}:
        raise ValueError("each view must hold the same single cell")
    first_cell = first_cells[0]
    second_cell = second_cells[first_cell.name]
    pin_kinds = {"pin", "bus", "bundle"}
    if not any(group.kind in pin_kinds and group.name == pin for group in first_cell.groups()):
        raise ValueError(f"the cell has no pin {pin}")

    # cell: attributes and supplies of the first mode, pins of both
    cell_children = []
    second_pins = {group.key(): group for group in second_cell.groups() if group.kind in pin_kinds}
    first_keys = set()
    for child in first_cell.children:
        if isinstance(child, Group) and child.kind in pin_kinds:
            first_keys.add(child.key())
            partner = second_pins.get(child.key())
            if partner is None:
                raise ValueError(f"pin {child.name} is missing from the second view")
            cell_children.append(merge_pin(child, partner, pin, values, renames))
        else:
            cell_children.append(child)
    missing = set(second_pins) - first_keys
    if missing:
        raise ValueError(f"pins {sorted(name for _, name in missing)} are missing from the first view")

    children = []
    last_template = max((index for index, child in enumerate(first.children)
                         if isinstance(child, Group) and child.kind.endswith("_template")), default=-1)
    for index, child in enumerate(first.children):
        if child is first_cell:
            children.append(Group(first_cell.head, cell_children))
        else:
            children.append(child)
        if index == last_template:
            children.extend(extra_templates)
    for group in second.groups("type"):
        if group.key() not in {other.key() for other in first.groups("type")}:
            children.insert(last_template + 1, group)
    return Group(f"library ({library_name})", children)


def count_conditions(node, counts):
    if isinstance(node, Group):
        if node.kind == "timing":
            when = node.attribute("when") or "none"
            counts[when] = counts.get(when, 0) + 1
        for child in node.children:
            count_conditions(child, counts)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--library", required=True, help="name of the merged library")
    parser.add_argument("--pin", required=True, help="input pin whose value selects the mode")
    parser.add_argument("--mode", nargs=2, action="append", metavar=("VALUE", "LIBERTY"), required=True,
                        help="a mode's view and the pin value that selects it, twice")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    if len(arguments.mode) != 2 or {value for value, _ in arguments.mode} != {"0", "1"}:
        parser.error("give two modes, one for each value of the pin")

    values = [int(value) for value, _ in arguments.mode]
    first, second = (library_of(path) for _, path in arguments.mode)
    merged = merge(first, second, arguments.pin, values, arguments.library)
    with open(arguments.output, "w") as out:
        sources = [os.path.basename(path) for _, path in arguments.mode]
        out.write(f"/* {arguments.library}: {sources[0]} where {arguments.pin} is {values[0]}, "
                  f"{sources[1]} where it is {values[1]} */\n")
        write(merged, out)
    for when, count in sorted(count_conditions(merged, {}).items()):
        print(f"{count} timing groups with when {when}")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"error: {error}")
