#!/usr/bin/env python3
"""Judges the VCD of one capture cycle with the reset synchronizer flops forced to X."""

import argparse
import sys

# Variables hold state, nets only carry it. Parameters, reals and events are not judged.
VARIABLE_TYPES = {"reg", "integer", "logic", "bit", "int", "byte", "shortint", "longint"}
NET_TYPES = {"wire", "tri", "wand", "wor", "tri0", "tri1", "supply0", "supply1", "uwire"}


class VcdError(Exception):
    pass


def expand(value, width):
    """A VCD vector value at its full width, left-extended as the format asks."""
    value = value.lower()
    if len(value) >= width:
        return value[-width:]
    fill = "0" if value[0] == "1" else value[0]
    return fill * (width - len(value)) + value


def read_vcd(path, edge_signal):
    """Declarations per identifier, and three snapshots: at the dump, just before the first rising
    edge of edge_signal, and at the end."""
    variables = {}
    scope = []
    first = {}
    forced = {}
    final = {}
    edge_code = None
    edge_time = None
    time_now = None
    times = 0
    header = True
    pending = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if header:
                pending.extend(text.split())
                if "$end" not in pending:
                    continue
                tokens = pending
                pending = []
                keyword = tokens[0]
                if keyword == "$scope":
                    scope.append(tokens[2])
                elif keyword == "$upscope":
                    if not scope:
                        raise VcdError(f"{path}:{line_number}: $upscope without a scope")
                    scope.pop()
                elif keyword == "$var":
                    kind, width, code = tokens[1], int(tokens[2]), tokens[3]
                    name = tokens[4].lstrip("\\")
                    full = ".".join(scope + [name])
                    variables.setdefault(code, []).append((".".join(scope), name, kind, width))
                    if full == edge_signal:
                        edge_code = code
                elif keyword == "$enddefinitions":
                    header = False
                    if edge_code is None:
                        raise VcdError(f"{path}: {edge_signal} is not in the dump")
                elif keyword not in ("$date", "$version", "$timescale", "$comment"):
                    raise VcdError(f"{path}:{line_number}: unknown header line {text!r}")
                continue

            if text[0] == "#":
                time_now = int(text[1:])
                times += 1
                if edge_time is None:
                    forced = dict(final)
                continue
            if text.startswith(("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff", "$comment")):
                continue
            if text[0] in "bB":
                value, code = text[1:].split()
            elif text[0] in "rRsS":
                continue
            elif text[0] in "01xXzZ":
                value, code = text[0], text[1:]
            else:
                raise VcdError(f"{path}:{line_number}: unparsed value line {text!r}")
            if code not in variables:
                raise VcdError(f"{path}:{line_number}: value for undeclared identifier {code!r}")
            value = expand(value, variables[code][0][3])
            if times <= 1:
                first[code] = value
            if code == edge_code and value == "1" and final.get(code) != "1" and times > 1 and edge_time is None:
                edge_time = time_now
            final[code] = value
    if header:
        raise VcdError(f"{path}: no $enddefinitions")
    if edge_time is None:
        raise VcdError(f"{path}: {edge_signal} never rises after the dump, so no capture edge was recorded")
    return variables, first, forced, final


def lost_bits(old, new):
    width = len(old)
    return [width - 1 - k for k in range(width) if old[k] in "01" and new[k] not in "01"]


def judge(variables, start, end, root, excluded, kinds):
    """Signals of the given kinds below root whose known bits at start are unknown at end."""
    failures = []
    judged_bits = 0
    judged_signals = 0
    for code, declarations in variables.items():
        if code not in start or code not in end:
            continue
        for scope, name, kind, width in declarations:
            if kind not in kinds:
                continue
            if not (scope == root or scope.startswith(root + ".")):
                continue
            if any(scope == prefix or scope.startswith(prefix + ".") for prefix in excluded):
                continue
            known = sum(1 for bit in start[code] if bit in "01")
            if not known:
                continue
            judged_signals += 1
            judged_bits += known
            lost = lost_bits(start[code], end[code])
            if lost:
                failures.append((f"{scope}.{name}", lost, start[code], end[code]))
    return failures, judged_signals, judged_bits


def show(label, failures, limit):
    for name, lost, old, new in sorted(failures)[:limit]:
        bits = ",".join(str(bit) for bit in sorted(lost)[:8]) + (",..." if len(lost) > 8 else "")
        values = f"{old} -> {new}" if len(old) <= 16 else f"{len(lost)} of {len(old)} bits"
        print(f"{label}: {name} bits {bits} ({values})")
    if len(failures) > limit:
        print(f"{label}: {len(failures) - limit} more")


def check(path, root, excluded, edge_signal, limit=20):
    """Prints the findings and returns the number of signals that went unknown.

    With the clocks stopped, forcing the flops may change nothing outside them, so any net or
    variable that turns X before the edge carries the flops' X into the design (this also shows an
    X that an if statement would hide on a reset term). After the edges, every variable that was
    known before them must still be known."""
    variables, first, forced, final = read_vcd(path, edge_signal)
    spread, spread_signals, spread_bits = judge(variables, first, forced, root, excluded,
                                                VARIABLE_TYPES | NET_TYPES)
    captured, captured_signals, captured_bits = judge(variables, forced, final, root, excluded, VARIABLE_TYPES)
    show("X from the forced flops", spread, limit)
    show("captured X", captured, limit)
    print(f"capture: {spread_bits} known bits of {spread_signals} signals held with the flops at X, "
          f"{len(spread)} turned X; {captured_bits} known bits of {captured_signals} variables through "
          f"the edges, {len(captured)} captured X")
    if captured_bits == 0 or spread_bits == 0:
        raise VcdError(f"{path}: no known bit below {root}, so nothing was judged")
    return len(spread) + len(captured)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--root", default="xcheck_tb.dut", help="scope whose signals are judged")
    parser.add_argument("--edge-signal", default="xcheck_tb.dut.clk", help="clock whose first rise is the capture")
    parser.add_argument("--exclude", action="append", default=[], help="scope left out, with all below it")
    args = parser.parse_args()
    try:
        unknown = check(args.vcd, args.root, args.exclude, args.edge_signal)
    except (OSError, VcdError, ValueError) as error:
        print(f"capture check could not run: {error}")
        return 2
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
