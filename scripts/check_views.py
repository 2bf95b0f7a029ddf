#!/usr/bin/env python3
"""Hand-off views of the tile and the top read with the kit's libraries alone, and the top's Liberty view
timed against its own netlist and parasitics."""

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
TIMED_CORNERS = ("SS", "FF")
MODES = ("func", "shift")

# Specification, section Levels, clocks and modes (ps)
PERIODS = {"func": {"clk": 1250.0, "hclk": 2500.0}, "shift": {"clk": 10000.0, "hclk": 10000.0}}

# Port environment of the top's SDC. The views are written without it, and both sides of the comparison get it.
DRIVING_CELL = "BUFx2_ASAP7_75t_R"
OUTPUT_LOAD_FF = 5.0

# The view and its reference come from the same routed database, extraction rules and cell
# libraries, so they differ only by the view's table interpolation between load points, which
# stays under 2 ps. 5 ps leaves room for that and is an eighth of the 40 ps setup uncertainty.
# A view from another database, corner or SDC moves these arcs by tens of ps.
TOLERANCE_PS = 5.0

# Warnings that the kit's own files give in any session
KNOWN_WARNINGS = {
    "STA-1111": "the kit's FF SIMPLE libraries lack arcs of some XOR, XNOR and half-adder cells that SS has",
    "STA-1140": "the SRAMs have one typical Liberty file, read for every corner",
    "STA-1212": "the kit's Liberty has timing groups on output ports",
}

GROUPS = ("host_", "res_", "ahb_")


class ViewError(Exception):
    pass


def handoff_files(handoff):
    """{(level, kind, key): path} of every view that the check reads."""
    files = {}
    for level in ("tile", "forcepipe"):
        folder = os.path.join(handoff, level)
        files[(level, "lef", "")] = os.path.join(folder, f"{level}.lef")
        files[(level, "netlist", "")] = os.path.join(folder, f"{level}.v")
        for corner in CORNERS:
            files[(level, "liberty", corner)] = os.path.join(folder, f"{level}_{corner}.lib")
        for mode in MODES:
            files[(level, "sdc", mode)] = os.path.join(folder, f"{level}_{mode}.sdc")
    for corner in TIMED_CORNERS:
        files[("forcepipe", "spef", corner)] = os.path.join(handoff, "forcepipe", f"forcepipe_{corner}.spef")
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
    lef = lef_pins(files[(level, "lef", "")], level)
    supplies = {name for name, (_, use) in lef.items() if use in ("POWER", "GROUND")}
    signals = {name: direction for name, (direction, use) in lef.items() if name not in supplies}
    ports, _ = verilog_ports(files[(level, "netlist", "")], level)
    if signals != ports:
        wrong = sorted(name for name in set(signals) | set(ports) if signals.get(name) != ports.get(name))
        problems.append(f"{level}: LEF and netlist differ at {len(wrong)} pins, first {wrong[:4]}")
    for corner in CORNERS:
        path = files[(level, "liberty", corner)]
        liberty = {name: direction for name, direction in liberty_pins(path).items() if name not in supplies}
        if liberty != ports:
            wrong = sorted(name for name in set(liberty) | set(ports) if liberty.get(name) != ports.get(name))
            problems.append(f"{level}: {os.path.basename(path)} and netlist differ at {len(wrong)} pins, first {wrong[:4]}")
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


def liberty_environment(corners, level_views):
    environment = {"VIEWS_CORNERS": " ".join(corners)}
    for corner in corners:
        environment[f"VIEWS_LIBERTY_{corner}"] = " ".join(flat_timing.liberty_files(corner) + level_views(corner))
    return environment


def read_level(files, level, mode, arguments):
    """Problems in reading one level's views with the SDC of one mode."""
    lef = kit_lef() + [files[("tile", "lef", "")]]
    if level == "forcepipe":
        lef.append(files[("forcepipe", "lef", "")])
        views = lambda corner: [files[("tile", "liberty", corner)]]  # noqa: E731
    else:
        views = lambda corner: []  # noqa: E731
    environment = liberty_environment(CORNERS, views)
    environment.update(VIEWS_LEF=" ".join(lef), VIEWS_NETLIST=files[(level, "netlist", "")], VIEWS_TOP=level,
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


# Port arcs of the top

def harness(netlist, target):
    """A wrapper of the top's ports around one forcepipe instance, so that the Liberty view is timed alone."""
    _, declarations = verilog_ports(netlist, "forcepipe")
    names = [name for _, _, _, name in declarations]
    lines = ["// Generated by scripts/check_views.py from the ports of the top's netlist",
             f"module forcepipe_harness ({', '.join(names)});"]
    for direction, high, low, name in declarations:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  forcepipe u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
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
        elif len(fields) == 6:
            values[(fields[1], fields[2], fields[3])] = float(fields[4])
        else:
            raise ViewError(f"unparsed line {line!r}")
    if not values:
        raise ViewError("no port was timed")
    return values


def time_reference(files, corner, arguments):
    work = os.path.join(arguments.work, "ports", corner)
    os.makedirs(work, exist_ok=True)
    spef = flat_timing.netlist_spef(files[("forcepipe", "spef", corner)], os.path.join(work, "forcepipe.spef"))
    environment = liberty_environment([corner], lambda c: [files[("tile", "liberty", c)]])
    environment.update(VIEWS_NETLIST=files[("forcepipe", "netlist", "")], VIEWS_SPEF=spef,
                       VIEWS_DRIVE=DRIVING_CELL, VIEWS_LOAD=str(OUTPUT_LOAD_FF), **clock_periods())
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
    return port_values(output), problems


def time_view(liberty, corner, netlist, work, arguments):
    """The view in its harness, in the port environment of the netlist's timing: the SDC's driving cell on the
    inputs and its load on the outputs. The view was written without either (its input arcs at the slews that
    the cell gives, its output tables over the load), so the harness adds them as a chip would."""
    os.makedirs(work, exist_ok=True)
    environment = liberty_environment([corner], lambda c: [liberty])
    for name in list(environment):
        if name.startswith("VIEWS_LIBERTY_"):
            environment[name] = " ".join(path for path in environment[name].split()
                                         if "INVBUF_RVT" in path or path == liberty)
    environment.update(VIEWS_NETLIST=harness(netlist, os.path.join(work, "harness.v")),
                       VIEWS_DRIVE=DRIVING_CELL, VIEWS_LOAD=str(OUTPUT_LOAD_FF), **clock_periods())
    output, problems = run_session("sta", "model", work, environment, 1, arguments.timeout)
    return port_values(output), problems


def clock_periods():
    return {"VIEWS_CLK_PERIOD": str(PERIODS["func"]["clk"]), "VIEWS_HCLK_PERIOD": str(PERIODS["func"]["hclk"])}


def kind(side, direction):
    if direction == "input":
        return "setup" if side == "max" else "hold"
    return "clock-to-output" if side == "max" else "early output"


def compare(reference, view, directions):
    """{(group, kind): [(deviation, port, edge)]} and the ports with an arc on one side only."""
    deviations = {}
    one_sided = []
    for (port, side, edge), value in reference.items():
        if not port.startswith(GROUPS):
            continue
        other = view.get((port, side, edge))
        if value is None and other is None:
            continue
        if value is None or other is None:
            one_sided.append(f"{port} {side} {edge}: {'view only' if value is None else 'netlist only'}")
            continue
        group = re.sub(r"\[\d+\]$", "", port)
        deviations.setdefault((group, kind(side, directions[port]), ), []).append((other - value, port, edge))
    missing = [key for key in view if key not in reference and key[0].startswith(GROUPS)]
    one_sided += [f"{port} {side} {edge}: not timed on the netlist" for port, side, edge in missing]
    return deviations, one_sided


def judged(kind_name):
    return kind_name != "early output"


def damage(source, target, port, factor):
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
        handle.write(f"/* Generated by scripts/check_views.py: {os.path.basename(source)} with the clock-to-output "
                     f"of {port} scaled by {factor} */\n")
        handle.write(text[:start] + scaled + text[end:])
    return target


def summary(deviations, tolerance):
    """Lines of the comparison table and the failures."""
    lines = []
    failures = []
    for (group, kind_name), items in sorted(deviations.items()):
        worst = max(items, key=lambda item: abs(item[0]))
        low = min(item[0] for item in items)
        high = max(item[0] for item in items)
        if judged(kind_name):
            over = [item for item in items if abs(item[0]) > tolerance]
            verdict = "PASS" if not over else f"FAIL {len(over)} over {tolerance:g} ps"
            failures += [f"{port} {kind_name} ({edge}) off by {value:+.1f} ps" for value, port, edge in over]
        else:
            verdict = "not judged"
        lines.append(f"  {group:14} {kind_name:16} {len(items):4}  {low:+8.1f} {high:+8.1f}  "
                     f"worst {worst[1]} {worst[2]}  {verdict}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=os.path.join(ROOT, "build", "handoff"), help="the hand-off folder")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_views"))
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--damage", default="res_data[5]:1.10",
                        help="output and factor of the damaged SS view that must be caught")
    arguments = parser.parse_args()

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
    for level in ("tile", "forcepipe"):
        try:
            problems, count, supplies = pin_problems(files, level)
        except (ViewError, OSError) as error:
            outcome(False, f"{level} pins: {error}")
            continue
        outcome(not problems, f"{level} pins: LEF, netlist and Liberty at {', '.join(CORNERS)} list the same "
                              f"{count} signal pins and directions; supplies {', '.join(supplies)}"
                if not problems else f"{level} pins: " + "; ".join(problems))

    damaged_port, damaged_factor = arguments.damage.rsplit(":", 1)
    damaged_factor = float(damaged_factor)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for level in ("tile", "forcepipe"):
            for mode in MODES:
                jobs[pool.submit(read_level, files, level, mode, arguments)] = ("read", level, mode)
        for corner in TIMED_CORNERS:
            jobs[pool.submit(time_reference, files, corner, arguments)] = ("reference", corner, "")
            netlist = files[("forcepipe", "netlist", "")]
            liberty = files[("forcepipe", "liberty", corner)]
            jobs[pool.submit(time_view, liberty, corner, netlist, os.path.join(arguments.work, "ports", corner, "view"),
                             arguments)] = ("view", corner, "")
        damaged_work = os.path.join(arguments.work, "ports", "SS", "damaged")
        os.makedirs(damaged_work, exist_ok=True)
        try:
            damaged = damage(files[("forcepipe", "liberty", "SS")], os.path.join(damaged_work, "forcepipe_SS.lib"),
                             damaged_port, damaged_factor)
            jobs[pool.submit(time_view, damaged, "SS", files[("forcepipe", "netlist", "")], damaged_work,
                             arguments)] = ("damaged", "SS", "")
        except (ViewError, OSError) as error:
            outcome(False, f"damaged view: {error}")
        done = {}
        for future in concurrent.futures.as_completed(jobs):
            try:
                done[jobs[future]] = future.result()
            except (ViewError, flat_timing.FlatError, OSError, ValueError) as error:
                done[jobs[future]] = error

    # Reading
    for level in ("tile", "forcepipe"):
        for mode in MODES:
            result = done[("read", level, mode)]
            if isinstance(result, Exception):
                outcome(False, f"read {level} in {mode}: {result}")
                continue
            instances, clocks, problems = result
            clock_text = ", ".join(f"{name} {period:g}" for name, period in sorted(clocks.items()))
            text = (f"read {level} in {mode}: LEF, Liberty at {', '.join(CORNERS)}, netlist ({instances} instances) "
                    f"and SDC (clocks {clock_text})")
            outcome(not problems, text if not problems else text + ": " + "; ".join(problems[:6]))

    # Port arcs
    directions, _ = verilog_ports(files[("forcepipe", "netlist", "")], "forcepipe")
    for corner in TIMED_CORNERS:
        reference = done[("reference", corner, "")]
        view = done[("view", corner, "")]
        if isinstance(reference, Exception) or isinstance(view, Exception):
            error = reference if isinstance(reference, Exception) else view
            outcome(False, f"port arcs at {corner}: {error}")
            continue
        problems = reference[1] + view[1]
        deviations, one_sided = compare(reference[0], view[0], directions)
        lines, failures = summary(deviations, TOLERANCE_PS)
        print(f"\nport arcs in func at {corner}, view minus netlist (ps), tolerance {TOLERANCE_PS:g} ps:")
        print(f"  {'ports':14} {'arc':16} {'arcs':>4}  {'lowest':>8} {'highest':>8}  (rise and fall apart)")
        print("\n".join(lines))
        failed = problems + one_sided + failures
        outcome(not failed, f"port arcs at {corner}: " +
                (f"{sum(len(items) for key, items in deviations.items() if judged(key[1]))} setup, hold and "
                 f"clock-to-output arcs within {TOLERANCE_PS:g} ps of the netlist" if not failed
                 else "; ".join(failed[:6]) + (f" and {len(failed) - 6} more" if len(failed) > 6 else "")))
        print(f"  both sides with {DRIVING_CELL} on the inputs and {OUTPUT_LOAD_FF:g} fF on the outputs; early "
              "output: the view has one clock-to-output table, the late one, so the netlist's earliest arrival "
              "is not in the view (not judged)")

    # Damaged view
    result = done.get(("damaged", "SS", ""))
    reference = done.get(("reference", "SS", ""))
    if result is not None and not isinstance(result, Exception) and not isinstance(reference, Exception):
        deviations, _ = compare(reference[0], result[0], directions)
        _, failures = summary(deviations, TOLERANCE_PS)
        caught = [failure for failure in failures if failure.startswith(f"{damaged_port} clock-to-output")]
        others = [failure for failure in failures if not failure.startswith(f"{damaged_port} ")]
        outcome(bool(caught) and not others,
                f"damaged view ({damaged_port} clock-to-output x {damaged_factor:g} at SS): " +
                (f"caught, {caught[0]}" if caught and not others else
                 "not caught" if not caught else f"caught, but also {others[0]}"))
    elif isinstance(result, Exception):
        outcome(False, f"damaged view: {result}")

    print(f"\n{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
