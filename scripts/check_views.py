#!/usr/bin/env python3
"""Hand-off views of the tile and the top read with the kit's libraries alone, and the late and early Liberty
views of both levels timed against their netlists and parasitics."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import flat_timing  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "check_views.tcl")

KIT_LEF = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
           "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"]
CORNERS = ("SS", "TT", "FF")
SIDES = ("late", "early")
LEVELS = ("tile", "forcepipe")
# Module of each level, set from --tile-master and --top (tile_dual and forcepipe_dual for the derivative)
NAMES = {level: level for level in LEVELS}
MODES = ("func", "shift")
TILES = [f"u_tile_{index}" for index in range(8)]

# Specification, section Levels, clocks and modes (ps)
PERIODS = {"func": {"clk": 1250.0, "hclk": 2500.0}, "shift": {"clk": 10000.0, "hclk": 10000.0}}

# Port environment of the top's SDC. The views are written without it, and both sides of the comparison get it.
DRIVING_CELL = "BUFx2_ASAP7_75t_R"
OUTPUT_LOAD_FF = 5.0

# The view and its reference come from the same routed database and cell libraries, so they differ
# by the view's table interpolation (under 2 ps) and by how the view counts the driving cell's
# delay into a long input net. Counted at the net's loads, that delay misses the slower edge's cost
# in the first cell: 5.4 ps on res_ready of forcepipe_dual at SS, whose views now count it from the
# input's slack. The 4.9 ps on scan_in[8] to [11] of the one-lane top (run views-1.1) was put down
# to the two extractions, but the derivative's views' extraction equals sign-off's, so it is likely
# the same cost; the one-lane views were not written again to show it. 5 ps is an eighth of the
# 40 ps setup uncertainty. A view from another database, corner or SDC moves these arcs by tens of
# ps.
TOLERANCE_PS = 5.0

# Warnings that the kit's own files give in any session
KNOWN_WARNINGS = {
    "STA-1111": "the kit's FF SIMPLE libraries lack arcs of some XOR, XNOR and half-adder cells that SS has",
    "STA-1140": "the SRAMs have one typical Liberty file, read for every corner",
    "STA-1212": "the kit's Liberty has timing groups on output ports",
}

# Clock of each port by the interface tables: chain 3 and the AHB side run on hclk, scan_en
# reaches registers of both clocks
CLOCKS = {"tile": {"clk": 1250.0}, "forcepipe": {"clk": 1250.0, "hclk": 2500.0}}
HELD_PORTS = ("test_mode",)
ASYNCHRONOUS = {"tile": (), "forcepipe": ("rst_n", "hresetn")}


def port_clocks(level, port):
    if level == "tile":
        return ["clk"]
    if port == "scan_en":
        return ["clk", "hclk"]
    if port.startswith("ahb_") or port in ("hresetn", "scan_in[3]", "scan_out[3]"):
        return ["hclk"]
    return ["clk"]


class ViewError(Exception):
    pass


def handoff_files(handoff):
    """{(level, kind, key): path} of every view that the check reads."""
    files = {}
    for level in LEVELS:
        name = NAMES[level]
        folder = os.path.join(handoff, name)
        files[(level, "lef", "")] = os.path.join(folder, f"{name}.lef")
        files[(level, "netlist", "")] = os.path.join(folder, f"{name}.v")
        for corner in CORNERS:
            for side in SIDES:
                files[(level, "liberty", (corner, side))] = os.path.join(folder, f"{name}_{corner}_{side}.lib")
            files[(level, "spef", corner)] = os.path.join(folder, f"{name}_{corner}.spef")
        for mode in MODES:
            files[(level, "sdc", mode)] = os.path.join(folder, f"{name}_{mode}.sdc")
    return files


def kit_lef():
    paths = [os.path.join(PLATFORM, "lef", name) for name in KIT_LEF]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise ViewError("no kit LEF " + ", ".join(missing))
    return paths


# Pin lists of the three kinds of view

def lef_pins(path, macro):
    pins = {}
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if body is None:
        raise ViewError(f"{path}: no MACRO {macro}")
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
    return pins


def liberty_pins(path):
    pins = {}
    for name, direction in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', open(path).read(), re.M):
        pins[name] = direction
    if not pins:
        raise ViewError(f"{path}: no pins")
    return pins


def verilog_ports(path, module):
    text = open(path).read()
    header = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if header is None:
        raise ViewError(f"{path}: no module {module}")
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M)
    for direction, high, low, name in declarations:
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    names = [word.strip() for word in header.group(1).split(",")]
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if set(names) != declared:
        raise ViewError(f"{path}: ports {sorted(set(names) ^ declared)} are listed or declared, not both")
    return ports, declarations


def pin_problems(files, level):
    problems = []
    lef = lef_pins(files[(level, "lef", "")], NAMES[level])
    supplies = {name for name, (_, use) in lef.items() if use in ("POWER", "GROUND")}
    signals = {name: direction for name, (direction, use) in lef.items() if name not in supplies}
    ports, _ = verilog_ports(files[(level, "netlist", "")], NAMES[level])
    if signals != ports:
        wrong = sorted(name for name in set(signals) | set(ports) if signals.get(name) != ports.get(name))
        problems.append(f"{NAMES[level]}: LEF and netlist differ at {len(wrong)} pins, first {wrong[:4]}")
    for corner in CORNERS:
        for side in SIDES:
            path = files[(level, "liberty", (corner, side))]
            liberty = {name: direction for name, direction in liberty_pins(path).items() if name not in supplies}
            if liberty != ports:
                wrong = sorted(name for name in set(liberty) | set(ports) if liberty.get(name) != ports.get(name))
                problems.append(f"{NAMES[level]}: {os.path.basename(path)} and netlist differ at {len(wrong)} pins, "
                                f"first {wrong[:4]}")
    return problems, len(ports), sorted(supplies)


# Sessions

def run_session(tool, step, work, environment, threads, timeout):
    os.makedirs(work, exist_ok=True)
    command = [tool, "-no_init", "-no_splash", "-threads", str(threads), "-exit", SESSION_SCRIPT]
    log = os.path.join(work, f"{step}.log")
    settings = dict(os.environ, VIEWS_STEP=step, VIEWS_WORK=work, **environment)
    try:
        with open(log, "w") as handle:
            completed = subprocess.run(command, cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ViewError(f"{tool} took over {timeout} s, see {log}")
    output = open(log).read()
    if completed.returncode != 0 or "views_end" not in output:
        tail = "\n".join(output.splitlines()[-8:])
        raise ViewError(f"{tool} stopped (exit {completed.returncode}), see {log}:\n{tail}")
    problems = []
    unknown = {}
    for line in output.splitlines():
        if re.match(r"\[ERROR|Error\b", line):
            problems.append(f"{line.strip()} (see {log})")
            continue
        warning = re.match(r"\[WARNING (\S+)\]|Warning (\d+):|Warning:", line)
        if warning:
            identifier = warning.group(1) or (f"STA-{warning.group(2)}" if warning.group(2) else "unnumbered")
            if identifier not in KNOWN_WARNINGS:
                unknown.setdefault(identifier, line.strip())
    for identifier, line in sorted(unknown.items()):
        problems.append(f"warning {line} (see {log})")
    return output, problems


def liberty_environment(corners, files=None, level=None, plain=None):
    """Kit libraries of each corner, and a level's late and early views as its -max and -min libraries."""
    environment = {"VIEWS_CORNERS": " ".join(corners)}
    for corner in corners:
        libraries = flat_timing.liberty_files(corner)
        if plain is not None:
            libraries = [path for path in libraries if plain(path)]
        environment[f"VIEWS_LIBERTY_{corner}"] = " ".join(libraries)
        if level is not None:
            environment[f"VIEWS_LIBERTY_MAX_{corner}"] = files[(level, "liberty", (corner, "late"))]
            environment[f"VIEWS_LIBERTY_MIN_{corner}"] = files[(level, "liberty", (corner, "early"))]
    return environment


def read_level(files, level, mode, arguments):
    """Problems in reading one level's views with the SDC of one mode."""
    lef = kit_lef() + [files[("tile", "lef", "")]]
    if level == "forcepipe":
        lef.append(files[("forcepipe", "lef", "")])
        environment = liberty_environment(CORNERS, files, "tile")
    else:
        environment = liberty_environment(CORNERS)
    environment.update(VIEWS_LEF=" ".join(lef), VIEWS_NETLIST=files[(level, "netlist", "")], VIEWS_TOP=NAMES[level],
                       VIEWS_SDC=files[(level, "sdc", mode)])
    work = os.path.join(arguments.work, "read", f"{level}_{mode}")
    output, problems = run_session("openroad", "read", work, environment, arguments.threads, arguments.timeout)
    clocks = {}
    instances = None
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "views_clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
        elif fields[0] in ("views_no_liberty", "views_no_lef"):
            problems.append(f"instance {fields[1]} of {fields[2]} has no {fields[0][9:].replace('_', ' ')} view")
        elif fields[0] == "views_instances":
            instances = int(fields[1])
        elif fields[0].startswith("views_") and fields[0] != "views_end":
            raise ViewError(f"unparsed line {line!r}")
    if not instances:
        problems.append("no instance was linked")
    wanted = {name: period for name, period in PERIODS[mode].items() if level == "forcepipe" or name == "clk"}
    for name, period in wanted.items():
        if name not in clocks:
            problems.append(f"the SDC creates no clock {name}")
        elif abs(clocks[name] - period) > 0.5:
            problems.append(f"clock {name} reads {clocks[name]:g} ps, not {period:g} ps: the SDC's time unit is not "
                            f"the libraries' and it sets none")
    return instances, clocks, problems


# Port arcs

def harness(netlist, level, target):
    """A wrapper of a level's ports around one instance, so that its Liberty views are timed alone."""
    module = NAMES[level]
    _, declarations = verilog_ports(netlist, module)
    names = [name for _, _, _, name in declarations]
    lines = [f"// Generated by scripts/check_views.py from the ports of the {module} netlist",
             f"module {module}_harness ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {module} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return target


def port_constraints(level, netlist, target):
    """The port environment of both sides: clocks, the static control held, BUFx2 on the inputs, 5 fF on the
    outputs and every port at zero delay from its clock. The top's SDC has no hold check on its asynchronous
    resets, so neither side has one."""
    ports, _ = verilog_ports(netlist, NAMES[level])
    clocks = CLOCKS[level]
    lines = [f"# Generated by scripts/check_views.py: port environment of the {NAMES[level]} view check"]
    for clock, period in clocks.items():
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    for port in HELD_PORTS:
        lines.append(f"set_case_analysis 0 [get_ports {port}]")
    lines.append(f"set_driving_cell -lib_cell {DRIVING_CELL} -pin Y [all_inputs -no_clocks]")
    lines.append(f"set_load {OUTPUT_LOAD_FF:g} [all_outputs]")
    for port, direction in sorted(ports.items()):
        if port in clocks or port in HELD_PORTS:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for index, clock in enumerate(port_clocks(level, port)):
            extra = " -add_delay" if index else ""
            lines.append(f"{command} 0 -clock {clock}{extra} [get_ports {{{port}}}]")
    for port in ASYNCHRONOUS[level]:
        lines.append(f"set_false_path -hold -from [get_ports {port}]")
    periods = " ".join(f"{{{port}}} {clocks[port_clocks(level, port)[0]]:g}" for port in sorted(ports)
                       if port not in clocks and port not in HELD_PORTS)
    lines.append(f"set ::port_periods [dict create {periods}]")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return target


def port_values(output):
    values = {}
    for line in output.splitlines():
        fields = line.split()
        if not fields or fields[0] != "views_port":
            continue
        if len(fields) == 5 and fields[4] == "none":
            values[(fields[1], fields[2], fields[3])] = None
        elif len(fields) == 5:
            values[(fields[1], fields[2], fields[3])] = float(fields[4])
        else:
            raise ViewError(f"unparsed line {line!r}")
    if not values:
        raise ViewError("no port was timed")
    return values


def tile_instances(netlist):
    found = re.findall(rf"^\s*{re.escape(NAMES['tile'])}\s+(\S+)\s*\(", open(netlist).read(), re.M)
    if sorted(found) != sorted(TILES):
        raise ViewError(f"{netlist}: tile instances {found}, expected {TILES}")
    return found


def time_reference(files, level, corner, arguments):
    """The level's netlist with its extraction. The top is timed flat, with each tile copy's netlist and
    extraction, so that its reference does not rest on the tile's views."""
    work = os.path.join(arguments.work, "ports", level, corner)
    os.makedirs(work, exist_ok=True)
    netlist = files[(level, "netlist", "")]
    spef = flat_timing.netlist_spef(files[(level, "spef", corner)], os.path.join(work, f"{NAMES[level]}.spef"))
    environment = liberty_environment([corner])
    environment.update(VIEWS_TOP=NAMES[level], VIEWS_NETLIST=netlist, VIEWS_SPEF=spef, VIEWS_INSTANCES="",
                       VIEWS_INSTANCE_SPEF="",
                       VIEWS_PORTS=port_constraints(level, netlist, os.path.join(work, "ports.sdc")))
    if level == "forcepipe":
        environment.update(
            VIEWS_NETLIST=f"{files[('tile', 'netlist', '')]} {netlist}",
            VIEWS_INSTANCES=" ".join(tile_instances(netlist)),
            VIEWS_INSTANCE_SPEF=flat_timing.netlist_spef(files[("tile", "spef", corner)],
                                                         os.path.join(work, f"{NAMES['tile']}.spef")))
    output, problems = run_session("sta", "reference", work, environment, arguments.threads, arguments.timeout)
    annotation = open(os.path.join(work, "annotation.txt")).read()
    found = re.findall(r"Found (\d+) (?:unannotated|partially unannotated) drivers", annotation)
    if len(found) != 2:
        raise ViewError(f"unparsed annotation report in {work}")
    listed = re.findall(r"^views_unannotated (\S+) (\d+)$", output, re.MULTILINE)
    if len(listed) != int(found[0]) + int(found[1]):
        raise ViewError(f"{len(listed)} drivers listed for {found[0]} unannotated and {found[1]} partly annotated "
                        f"in {work}")
    # A driver whose net has no load has no parasitics to annotate (ahb_htrans[0], which the block
    # does not read, and a buffer that repair left without loads)
    loaded = [name for name, loads in listed if int(loads)]
    if loaded:
        problems.append(f"{len(loaded)} drivers with loads but not fully annotated in the reference: "
                        + ", ".join(loaded[:4]))
    macros = re.findall(r"^views_macro_cells (\d+)$", output, re.M)
    if len(macros) != 1:
        raise ViewError(f"no count of SRAMs in {work}")
    through = re.findall(r"^views_macro_path (\S+)$", output, re.M)
    return port_values(output), problems, (int(macros[0]), through)


def time_view(files, level, corner, work, arguments, late=None, early=None):
    """The late view as -max and the early view as -min library in the harness, in the same port
    environment as the reference. The views were written without driving cells and loads, so the harness
    adds them as a chip would."""
    os.makedirs(work, exist_ok=True)
    netlist = files[(level, "netlist", "")]
    environment = liberty_environment([corner], files, level, plain=lambda path: "INVBUF_RVT" in path)
    if late:
        environment[f"VIEWS_LIBERTY_MAX_{corner}"] = late
    if early:
        environment[f"VIEWS_LIBERTY_MIN_{corner}"] = early
    environment.update(VIEWS_TOP=f"{NAMES[level]}_harness",
                       VIEWS_NETLIST=harness(netlist, level, os.path.join(work, "harness.v")),
                       VIEWS_PORTS=port_constraints(level, netlist, os.path.join(work, "ports.sdc")))
    output, problems = run_session("sta", "model", work, environment, 1, arguments.timeout)
    return port_values(output), problems


def kind(side, direction):
    if direction == "input":
        return "setup" if side == "max" else "hold"
    return "clock-to-output" if side == "max" else "early output"


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(reference, view, directions):
    """{(group, kind): [(deviation, port, edge)]} and the arcs on one side only."""
    deviations = {}
    one_sided = []
    for (port, side, edge), value in reference.items():
        other = view.get((port, side, edge))
        if value is None and other is None:
            continue
        if value is None or other is None:
            one_sided.append(f"{port} {kind(side, directions[port])} {edge}: "
                             f"{'view only' if value is None else 'netlist only'}")
            continue
        deviations.setdefault((group_of(port), kind(side, directions[port])), []).append((other - value, port, edge))
    one_sided += [f"{port} {side} {edge}: not timed on the netlist" for port, side, edge in view
                  if (port, side, edge) not in reference]
    return deviations, one_sided


def summary(deviations, tolerance):
    """Lines of the comparison table, the failures and the worst arc of each kind."""
    lines = []
    failures = []
    worst_kinds = {}
    for (group, kind_name), items in sorted(deviations.items()):
        worst = max(items, key=lambda item: abs(item[0]))
        low = min(item[0] for item in items)
        high = max(item[0] for item in items)
        over = [item for item in items if abs(item[0]) > tolerance]
        verdict = "PASS" if not over else f"FAIL {len(over)} over {tolerance:g} ps"
        failures += [f"{port} {kind_name} ({edge}) off by {value:+.1f} ps" for value, port, edge in over]
        lines.append(f"  {group:14} {kind_name:16} {len(items):4}  {low:+8.1f} {high:+8.1f}  "
                     f"worst {worst[1]} {worst[2]}  {verdict}")
        if kind_name not in worst_kinds or abs(worst[0]) > abs(worst_kinds[kind_name][0]):
            worst_kinds[kind_name] = worst
    return lines, failures, worst_kinds


def damage(source, target, port, factor, side):
    """A copy of a Liberty view with the clock-to-output tables of one output scaled."""
    text = open(source).read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise ViewError(f"{source}: no pin {port}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]
    scaled, count = re.subn(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)',
                            lambda match: match.group(1) + ",".join(f"{float(value) * factor:.5f}"
                                                                    for value in match.group(2).split(",")),
                            block)
    if count != 2:
        raise ViewError(f"{source}: {count} delay tables at {port}, expected 2")
    with open(target, "w") as handle:
        handle.write(f"/* Generated by scripts/check_views.py: {os.path.basename(source)} with the {side} "
                     f"clock-to-output of {port} scaled by {factor} */\n")
        handle.write(text[:start] + scaled + text[end:])
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"), help="the hand-off folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_views"))
    parser.add_argument("--threads", type=int, default=4, help="threads of each reference session")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--damage", default="res_data[5]:1.10",
                        help="output and factor of the damaged late view at SS that must be caught")
    parser.add_argument("--damage-early", default="res_data[5]:0.90",
                        help="output and factor of the damaged early view at FF that must be caught")
    parser.add_argument("--tile-master", default="tile", help="the tile's module (tile_dual for the derivative)")
    parser.add_argument("--top", default="forcepipe", help="the top's module (forcepipe_dual for the derivative)")
    arguments = parser.parse_args()
    NAMES.update(tile=arguments.tile_master, forcepipe=arguments.top)

    results = []

    def outcome(good, text):
        results.append(good)
        print(("PASS " if good else "FAIL ") + text, flush=True)

    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            outcome(False, f"{tool} not found")
    files = handoff_files(arguments.handoff)
    missing = [path for path in files.values() if not os.path.isfile(path)]
    for path in missing:
        outcome(False, f"missing view {path}")
    try:
        kit_lef()
        for corner in CORNERS:
            flat_timing.liberty_files(corner)
    except (ViewError, flat_timing.FlatError) as error:
        outcome(False, str(error))
    if not all(results):
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # Pin lists
    for level in LEVELS:
        try:
            problems, count, supplies = pin_problems(files, level)
        except (ViewError, OSError) as error:
            outcome(False, f"{NAMES[level]} pins: {error}")
            continue
        outcome(not problems, f"{NAMES[level]} pins: LEF, netlist and the late and early Liberty at {', '.join(CORNERS)} "
                              f"list the same {count} signal pins and directions; supplies {', '.join(supplies)}"
                if not problems else f"{NAMES[level]} pins: " + "; ".join(problems))

    # Damaged views: (name, level, corner, side, port, factor, kind)
    damaged_cases = []
    for option, corner, side, kind_name in ((arguments.damage, "SS", "late", "clock-to-output"),
                                            (arguments.damage_early, "FF", "early", "early output")):
        port, factor = option.rsplit(":", 1)
        damaged_cases.append((f"{side}_{corner}", "forcepipe", corner, side, port, float(factor), kind_name))

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for level in LEVELS:
            for corner in CORNERS:
                jobs[pool.submit(time_reference, files, level, corner, arguments)] = ("reference", level, corner)
        for level in LEVELS:
            for mode in MODES:
                jobs[pool.submit(read_level, files, level, mode, arguments)] = ("read", level, mode)
            for corner in CORNERS:
                work = os.path.join(arguments.work, "ports", level, corner, "view")
                jobs[pool.submit(time_view, files, level, corner, work, arguments)] = ("view", level, corner)
        for name, level, corner, side, port, factor, _ in damaged_cases:
            work = os.path.join(arguments.work, "ports", level, corner, f"damaged_{side}")
            os.makedirs(work, exist_ok=True)
            try:
                source = files[(level, "liberty", (corner, side))]
                damaged = damage(source, os.path.join(work, os.path.basename(source)), port, factor, side)
            except (ViewError, OSError) as error:
                outcome(False, f"damaged {side} view: {error}")
                continue
            views = {"late": damaged} if side == "late" else {"early": damaged}
            jobs[pool.submit(time_view, files, level, corner, work, arguments, **views)] = ("damaged", name, "")
        done = {}
        for future in concurrent.futures.as_completed(jobs):
            try:
                done[jobs[future]] = future.result()
            except (ViewError, flat_timing.FlatError, OSError, ValueError) as error:
                done[jobs[future]] = error

    # Reading
    for level in LEVELS:
        for mode in MODES:
            result = done[("read", level, mode)]
            if isinstance(result, Exception):
                outcome(False, f"read {NAMES[level]} in {mode}: {result}")
                continue
            instances, clocks, problems = result
            clock_text = ", ".join(f"{name} {period:g}" for name, period in sorted(clocks.items()))
            text = (f"read {NAMES[level]} in {mode}: LEF, Liberty at {', '.join(CORNERS)}, netlist ({instances} instances) "
                    f"and SDC (clocks {clock_text})")
            outcome(not problems, text if not problems else text + ": " + "; ".join(problems[:6]))

    # Port arcs
    worst_overall = {}
    for level in LEVELS:
        directions, _ = verilog_ports(files[(level, "netlist", "")], NAMES[level])
        for corner in CORNERS:
            reference = done[("reference", level, corner)]
            view = done[("view", level, corner)]
            if isinstance(reference, Exception) or isinstance(view, Exception):
                error = reference if isinstance(reference, Exception) else view
                outcome(False, f"{NAMES[level]} port arcs at {corner}: {error}")
                continue
            problems = reference[1] + view[1]
            deviations, one_sided = compare(reference[0], view[0], directions)
            lines, failures, worst_kinds = summary(deviations, TOLERANCE_PS)
            print(f"\n{NAMES[level]} port arcs at {corner}, late and early view minus netlist (ps), tolerance "
                  f"{TOLERANCE_PS:g} ps:")
            print(f"  {'ports':14} {'arc':16} {'arcs':>4}  {'lowest':>8} {'highest':>8}  (rise and fall apart)")
            print("\n".join(lines))
            for kind_name, (value, port, edge) in sorted(worst_kinds.items()):
                print(f"  worst {kind_name}: {port} {edge} {value:+.1f} ps")
                previous = worst_overall.get((level, kind_name))
                if previous is None or abs(value) > abs(previous[0]):
                    worst_overall[(level, kind_name)] = (value, port, edge, corner)
            failed = problems + one_sided + failures
            count = sum(len(items) for items in deviations.values())
            outcome(not failed, f"{NAMES[level]} port arcs at {corner}: " +
                    (f"{count} setup, hold, clock-to-output and early output arcs within {TOLERANCE_PS:g} ps "
                     f"of the netlist" if not failed
                     else "; ".join(failed[:6]) + (f" and {len(failed) - 6} more" if len(failed) > 6 else "")))
    # The views' arcs carry no derate, and a port arc through an SRAM would need the SRAMs' larger one
    for corner in CORNERS:
        reference = done[("reference", "forcepipe", corner)]
        if isinstance(reference, Exception):
            continue
        count, through = reference[2]
        if count == 0:
            outcome(False, f"{NAMES['forcepipe']} SRAM paths at {corner}: no SRAM found in the netlist")
        else:
            outcome(not through, f"{NAMES['forcepipe']} SRAM paths at {corner}: " +
                    (f"no port arc passes through the {count} SRAMs" if not through else
                     f"{len(through)} ports have arcs through an SRAM, first {', '.join(through[:4])}"))

    print(f"\nboth sides with {DRIVING_CELL} on the inputs and {OUTPUT_LOAD_FF:g} fF on the outputs; the view "
          "side reads the late view with read_liberty -max and the early one with -min")
    for (level, kind_name), (value, port, edge, corner) in sorted(worst_overall.items()):
        print(f"  worst {NAMES[level]} {kind_name}: {port} {edge} at {corner}, {value:+.1f} ps")

    # Damaged views
    for name, level, corner, side, port, factor, kind_name in damaged_cases:
        result = done.get(("damaged", name, ""))
        reference = done.get(("reference", level, corner))
        label = f"damaged {side} view ({port} {kind_name} x {factor:g} at {corner})"
        if result is None:
            continue
        if isinstance(result, Exception) or isinstance(reference, Exception):
            outcome(False, f"{label}: {result if isinstance(result, Exception) else reference}")
            continue
        directions, _ = verilog_ports(files[(level, "netlist", "")], NAMES[level])
        deviations, _ = compare(reference[0], result[0], directions)
        _, failures, _ = summary(deviations, TOLERANCE_PS)
        caught = [failure for failure in failures if failure.startswith(f"{port} {kind_name} ")]
        others = [failure for failure in failures if not failure.startswith(f"{port} {kind_name} ")]
        outcome(bool(caught) and not others,
                f"{label}: " + (f"caught, {caught[0]}" if caught and not others else
                                "not caught" if not caught else f"caught, but also {others[0]}"))

    print(f"\n{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
