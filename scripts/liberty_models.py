#!/usr/bin/env python3
"""Zero-delay simulation models of standard cells, written from their Liberty functions."""

import argparse
import gzip
import re
import sys

OPERATORS = str.maketrans({"!": "~", "*": "&", "+": "|"})


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) of every group of one kind, matching braces."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            opening = text.find("{", position)
            closing = text.find("}", position)
            if opening != -1 and opening < closing:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = closing + 1
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    function = function.strip()
    if function in ("0", "1"):
        return "1'b" + function
    return function.translate(OPERATORS)


def model(name, body):
    pins = []
    for pin, pin_body in groups(body, "pin"):
        if pin_body is None:
            continue
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin, direction, attribute(pin_body, "function"), attribute(pin_body, "state_function")))
    lines = [f"module {name} ({', '.join(pin for pin, *_ in pins)});"]
    for pin, direction, *_ in pins:
        lines.append(f"  {direction} {pin};")

    # sequential state
    for kind in ("ff", "latch"):
        for variables, state in groups(body, kind):
            true_name, complement = [variable.strip() for variable in variables.split(",")]
            lines.append(f"  reg {true_name};")
            lines.append(f"  wire {complement} = ~{true_name};")
            clear = attribute(state, "clear")
            preset = attribute(state, "preset")
            if kind == "ff":
                clock = expression(attribute(state, "clocked_on"))
                events = [f"posedge ({clock})"]
                events += [f"posedge ({expression(condition)})" for condition in (clear, preset) if condition]
                lines.append(f"  always @({' or '.join(events)})")
                branches = []
                if clear:
                    branches.append(f"if ({expression(clear)}) {true_name} <= 1'b0;")
                if preset:
                    branches.append(f"if ({expression(preset)}) {true_name} <= 1'b1;")
                # A clock edge from or to x loads the flop only where its state would not change,
                # so that a clock gate with an unknown enable does not pass for an open one.
                next_state = expression(attribute(state, "next_state"))
                branches.append(f"{true_name} <= (({clock}) === 1'b1 || {true_name} === ({next_state})) ? ({next_state}) : 1'bx;")
                lines.append("    " + " else ".join(branches))
            else:
                enable = expression(attribute(state, "enable"))
                lines.append(f"  always @*")
                lines.append(f"    if ({enable}) {true_name} <= {expression(attribute(state, 'data_in'))};")

    # Integrated clock gate: enable and test enable are latched while the clock is low.
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        names = {pin: pin for pin, *_ in pins}
        lines.append("  reg IQ;")
        lines.append("  always @*")
        lines.append(f"    if (!CLK) IQ <= ENA | SE;")
        for pin, direction, function, state_function in pins:
            if direction == "output":
                lines.append(f"  assign {pin} = {expression(state_function or 'CLK * IQ')};")
    else:
        for pin, direction, function, _ in pins:
            if direction == "output" and function:
                lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--empty", action="append", default=[], help="a cell with no Liberty view, such as a tap")
    args = parser.parse_args()

    written = set()
    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for path in args.liberty:
            for name, body in groups(read_text(path), "cell"):
                if name in written:
                    continue
                written.add(name)
                output.write(model(name, body) + "\n\n")
        for name in args.empty:
            if name not in written:
                written.add(name)
                output.write(f"module {name};\nendmodule\n\n")
    print(f"{len(written)} cell models in {args.output}")
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
