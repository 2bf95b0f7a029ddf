#!/usr/bin/env python3
"""Writes zero-delay Verilog models of standard cells from the functions in their Liberty files."""

import argparse
import glob
import gzip
import os
import re
import sys

BRACE = re.compile(r"[{}]")
HEADER = re.compile(r'\s*([A-Za-z_]\w*)\s*(\(([^)]*)\))?\s*([{:;])', re.S)
# a simple attribute ends at its semicolon, or at the line end where the kit left it out
VALUE = re.compile(r'\s*("[^"]*"|[^;\n]*)\s*;?')


class LibertyError(Exception):
    pass


def library_files(flow_home):
    """The kit's typical-corner NLDM files of every Vt flavour; the functions are the same at all corners."""
    pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_*.lib*")
    files = sorted(path for path in glob.glob(pattern) if "_SRAM_" not in path and "FAKE" not in path)
    if not files:
        raise LibertyError(f"no Liberty file matches {pattern}")
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        brace = BRACE.search(text, index)
        if brace is None:
            raise LibertyError("unbalanced braces")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def parse_group(body):
    """Simple attributes and subgroups of one group's text (subgroups as (kind, names, body))."""
    attributes = {}
    groups = []
    index = body.index("{") + 1
    stop = len(body) - 1
    while index < stop:
        match = HEADER.match(body, index)
        if match is None:
            rest = body[index:stop].strip()
            if not rest:
                break
            raise LibertyError(f"unparsed Liberty text near {rest[:60]!r}")
        name, arguments, mark = match.group(1), match.group(3), match.group(4)
        if mark == "{":
            end = group_end(body, match.start(4))
            groups.append((name, [a.strip().strip('"') for a in (arguments or "").split(",")], body[match.start(4):end]))
            index = end
        elif mark == ":":
            value = VALUE.match(body, match.end())
            attributes[name] = value.group(1).strip().strip('"')
            index = value.end()
        else:
            index = match.end()
    return attributes, groups


def find_cells(files, wanted):
    """Parsed cell groups for the names in wanted, from whichever file holds each."""
    found = {}
    for path in files:
        missing = [name for name in wanted if name not in found]
        if not missing:
            break
        text = read_text(path)
        for name in missing:
            position = text.find(f"cell ({name})")
            if position < 0:
                continue
            end = group_end(text, position)
            found[name] = parse_group(text[position:end])
    return found


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^()'])")


def verilog_expression(function, inputs):
    """A Liberty function as a Verilog expression over the cell's pins."""
    tokens = []
    index = 0
    while index < len(function.strip()):
        match = FUNCTION_TOKEN.match(function, index)
        if match is None:
            raise LibertyError(f"unparsed function {function!r}")
        tokens.append(match.group(1))
        index = match.end()
        if function[index:].strip() == "":
            break
    out = []
    previous_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"\w", token)
        if previous_operand and starts_operand:
            out.append("&")
        if token == "'":
            raise LibertyError(f"postfix negation in {function!r} is not handled")
        if re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                raise LibertyError(f"function {function!r} names {token}, which is not a pin or state")
            out.append(token)
        elif token in "01":
            out.append(f"1'b{token}")
        else:
            out.append({"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^"}.get(token, token))
        previous_operand = token == ")" or re.match(r"\w", token) is not None
    return " ".join(out)


def cell_model(name, cell):
    attributes, groups = cell
    pins = [(names[0], parse_group(body)[0]) for kind, names, body in groups if kind == "pin"]
    inputs = [pin for pin, pin_attributes in pins if pin_attributes.get("direction") == "input"]
    outputs = [(pin, pin_attributes) for pin, pin_attributes in pins if pin_attributes.get("direction") == "output"]
    internal = [pin for pin, pin_attributes in pins if pin_attributes.get("direction") == "internal"]
    lines = [f"module {name} ({', '.join([pin for pin, _ in outputs] + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]
    states = list(inputs)

    sequential = [(kind, names, parse_group(body)[0]) for kind, names, body in groups if kind in ("ff", "latch")]
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        roles = {}
        for pin, pin_attributes in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin_attributes.get(role) == "true":
                    roles[role] = pin
        if gating != "latch_posedge_precontrol" or len(roles) != 4:
            raise LibertyError(f"{name}: clock gate of kind {gating} is not handled")
        state = internal[0] if internal else "IQ"
        lines.append(f"  reg {state};")
        lines.append("  always @(*)")
        lines.append(f"    if (!{roles['clock_gate_clock_pin']}) {state} = {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};")
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {roles['clock_gate_clock_pin']} & {state};")
        lines.append("endmodule")
        return "\n".join(lines)

    for kind, names, group in sequential:
        state, inverse = names[0], names[1] if len(names) > 1 else None
        lines.append(f"  reg {state};")
        states.append(state)
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
            states.append(inverse)
        clear = verilog_expression(group["clear"], inputs) if "clear" in group else None
        preset = verilog_expression(group["preset"], inputs) if "preset" in group else None
        both = {"L": "1'b0", "H": "1'b1", "N": state, "X": "1'bx", "T": f"~{state}"}.get(group.get("clear_preset_var1", "X"), "1'bx")
        if kind == "ff":
            lines.append(f"  wire {state}_clock = {verilog_expression(group['clocked_on'], inputs)};")
            events = [f"posedge {state}_clock"]
            for label, expression in (("clear", clear), ("preset", preset)):
                if expression:
                    lines.append(f"  wire {state}_{label} = {expression};")
                    events.append(f"posedge {state}_{label}")
            lines.append(f"  always @({' or '.join(events)})")
            data = verilog_expression(group["next_state"], inputs)
        else:
            lines.append(f"  wire {state}_enable = {verilog_expression(group['enable'], inputs)};")
            for label, expression in (("clear", clear), ("preset", preset)):
                if expression:
                    lines.append(f"  wire {state}_{label} = {expression};")
            lines.append("  always @(*)")
            data = verilog_expression(group["data_in"], inputs)
        assignment = "<=" if kind == "ff" else "="
        if clear and preset:
            lines.append(f"    if ({state}_clear && {state}_preset) {state} {assignment} {both};")
            lines.append(f"    else if ({state}_clear) {state} {assignment} 1'b0;")
            lines.append(f"    else if ({state}_preset) {state} {assignment} 1'b1;")
        elif clear:
            lines.append(f"    if ({state}_clear) {state} {assignment} 1'b0;")
        elif preset:
            lines.append(f"    if ({state}_preset) {state} {assignment} 1'b1;")
        prefix = "    else " if (clear or preset) else "    "
        if kind == "ff":
            lines.append(f"{prefix}{state} {assignment} {data};")
        else:
            lines.append(f"{prefix}if ({state}_enable) {state} {assignment} {data};")

    for pin, pin_attributes in outputs:
        function = pin_attributes.get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, states)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(cell_names, output, flow_home):
    """cell_names maps each cell to whether any instance of it has a pin connected."""
    files = library_files(flow_home)
    cells = find_cells(files, sorted(cell_names))
    missing = sorted(name for name in set(cell_names) - set(cells) if cell_names[name])
    if missing:
        raise LibertyError(f"no Liberty cell for {', '.join(missing)}")
    text = [f"// Generated by tests/scan/liberty_models.py from the functions in {len(files)} Liberty files of the kit"]
    for name in sorted(cell_names):
        if name in cells:
            text.append(cell_model(name, cells[name]))
        else:
            # physical cells (taps, fill) have no Liberty view and no pins in the netlist
            text.append(f"module {name} ();\nendmodule")
    with open(output, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    return len(cells)


def netlist_cells(paths):
    """Kit cells instantiated in netlists written by OpenROAD, each with whether a pin of it is connected."""
    names = {}
    instance = re.compile(r"\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+|\w+)\s*\((\S?)")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match:
                    connected = match.group(2) not in ("", ")")
                    names[match.group(1)] = names.get(match.group(1), False) or connected
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+", help="netlists whose kit cells are modelled")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()
    try:
        count = write_models(netlist_cells(args.netlists), args.output, args.flow_home)
    except (OSError, LibertyError, KeyError, ValueError) as error:
        print(f"liberty_models: {error}")
        return 1
    print(f"liberty_models: {count} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
