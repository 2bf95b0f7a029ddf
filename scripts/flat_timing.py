#!/usr/bin/env python3
"""Flat timing of the top with its eight tile copies in OpenSTA, from the sign-off runs' netlists and parasitics."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
SESSION_SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")

# The kit's slow (WC) and fast (BC) NLDM lists, in the three flavours the flow uses
CELL_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "FF")
SRAMS = ("fakeram_256x128", "fakeram_256x64")

TILES = [f"u_tile_{index}" for index in range(8)]
SDC = ["flow/constraints/forcepipe.sdc", "flow/constraints/forcepipe_scan.sdc"]
MODES = ("func", "shift")
CLASSES = (("tile", "inside tiles"), ("boundary", "between tile and top"), ("top", "inside the top"))

# The tile's SDC gives ucode, jword and rst_n a minimum input delay of 25 ps from its mean clock
# arrival, which the top must give them at the fast corner
TILE_CONTROL_MIN_PS = 25.0
TILE_CONTROL_INPUTS = ("ucode", "jword", "rst_n")

# Specification, sections Stage budget and SRAM hold: 5% on-chip variation, 10% on the SRAMs' arcs
DERATE = 0.05
SRAM_DERATE = 0.10


class FlatError(Exception):
    pass


def liberty_files(corner):
    files = [os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib")
             for flavour in FLAVOURS for group, date in CELL_GROUPS]
    files = [path if os.path.isfile(path) else path + ".gz" for path in files]
    files += [os.path.join(LIB_DIR, f"{sram}.lib") for sram in SRAMS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise FlatError("no Liberty file " + ", ".join(missing))
    return files


def required(path, what):
    if not os.path.isfile(path):
        raise FlatError(f"no {what}: {path}")
    return path


# Derates in effect, from write_sdc

def derates(path):
    """{(object, type, path, edge): factor} for every set_timing_derate line of a written SDC."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            flags = {word[1:] for word in words if word.startswith("-")}
            if "cell_check" in flags:
                continue
            numbers = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
            cells = re.search(r"\[get_lib_cells \{?([^}\]]+)\}?\]", line)
            if len(numbers) != 1 or not flags & {"early", "late"} or ("[" in line and not cells):
                raise FlatError(f"{path}: unparsed line {line.strip()!r}")
            target = cells.group(1).split("/")[-1] if cells else "design"
            types = flags & {"cell_delay", "net_delay"} or {"cell_delay", "net_delay"}
            paths = flags & {"clock", "data"} or {"clock", "data"}
            for kind in types:
                for side in paths:
                    for edge in flags & {"early", "late"}:
                        found[(target, kind, side, edge)] = float(numbers[0])
    return found


def derate_problems(found):
    problems = []
    wanted = [("design", kind, DERATE) for kind in ("cell_delay", "net_delay")]
    wanted += [(sram, "cell_delay", SRAM_DERATE) for sram in SRAMS]
    for target, kind, margin in wanted:
        for side in ("clock", "data"):
            early = found.get((target, kind, side, "early"))
            late = found.get((target, kind, side, "late"))
            if early is None or early > 1.0 - margin + 1e-6 or late is None or late < 1.0 + margin - 1e-6:
                problems.append(f"{kind} derate on {target} ({side}) is {early}/{late}, "
                                f"not {1.0 - margin:.2f}/{1.0 + margin:.2f}")
    return problems


# Parasitics in the netlist's names

def netlist_spef(source, target):
    """Copy of a SPEF whose flattened names match the Verilog netlist's.

    Sign-off's SPEF takes '|' as divider, so that the slashes of flattened names are plain
    characters. The Verilog reader keeps such a name as one escaped identifier, so the copy escapes
    every slash of the name map and takes '/' as divider again."""
    divider = None
    with open(source) as reader, open(target, "w") as writer:
        in_map = False
        for line in reader:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                line = "*DIVIDER /\n"
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line and not line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                index, name = line.rstrip("\n").split(" ", 1)
                if divider != "/":
                    name = name.replace("/", "\\/").replace(divider, "/")
                line = f"{index} {name}\n"
            elif in_map and line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
                in_map = False
            writer.write(line)
    if divider is None:
        raise FlatError(f"{source}: no *DIVIDER line")
    return target


# One session

def run_session(arguments, mode, corner):
    work = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    tile_netlist = required(os.path.join(arguments.tile_run, "layout", "final.v"), "tile netlist")
    top_netlist = required(os.path.join(arguments.top_run, "layout", "final.v"), "top netlist")
    top_spef = tile_spef = ""
    if not arguments.no_spef:
        top_spef = netlist_spef(required(os.path.join(arguments.top_run, "parasitics", f"{corner}.spef"), "top parasitics"),
                                os.path.join(work, f"{arguments.top}.spef"))
        tile_spef = netlist_spef(required(os.path.join(arguments.tile_run, "parasitics", f"{corner}.spef"), "tile parasitics"),
                                 os.path.join(work, f"{arguments.tile_master}.spef"))
    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(liberty_files(corner)),
                       FLAT_TILE_NETLIST=tile_netlist, FLAT_TOP_NETLIST=top_netlist,
                       FLAT_TOP_SPEF=top_spef, FLAT_TILE_SPEF=tile_spef,
                       FLAT_SDC=" ".join(os.path.abspath(path) for path in arguments.sdc),
                       FLAT_TOP=arguments.top, FLAT_TILE_MASTER=arguments.tile_master,
                       FLAT_TILES=" ".join(TILES), FLAT_REPORTS=work, FLAT_CORNER=corner, SIGNOFF_MODE=mode)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SESSION_SCRIPT]
    log = os.path.join(work, "sta.log")
    try:
        with open(log, "w") as handle:
            completed = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise FlatError(f"sta took over {arguments.timeout} s, see {log}")
    with open(log) as handle:
        output = handle.read()
    if completed.returncode != 0 or "flat_end" not in output:
        tail = "\n".join(output.splitlines()[-15:])
        raise FlatError(f"sta stopped (exit {completed.returncode}), see {log}:\n{tail}")
    return work, output


def parse_session(work, output, no_spef):
    result = {"clocks": {}, "worst": {}, "paths": {}, "counts": {}, "interface": {}, "problems": []}
    problems = result["problems"]
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "flat_clock" and len(fields) == 3:
            result["clocks"][fields[1]] = float(fields[2])
        elif fields[0] == "flat_annotation" and len(fields) == 3:
            result["annotation"] = (int(fields[1]), int(fields[2]))
        elif fields[0] == "flat_registers" and len(fields) == 2:
            result["registers"] = int(fields[1])
        elif fields[0] == "flat_worst" and len(fields) == 4:
            result["worst"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "flat_path" and len(fields) == 6:
            result["paths"].setdefault((fields[1], fields[2]), []).append((float(fields[3]), fields[4], fields[5]))
        elif fields[0] == "flat_class" and len(fields) == 4:
            result["counts"][(fields[1], fields[2])] = int(fields[3])
        elif fields[0] == "flat_interface" and len(fields) == 6:
            result["interface"][fields[1]] = (float(fields[2]), fields[3], float(fields[4]), fields[5])
        elif fields[0] == "flat_end":
            pass
        elif fields[0].startswith("flat_"):
            raise FlatError(f"unparsed line {line!r}")
        elif re.match(r"(Error|Warning)\b", line):
            problems.append(line.strip())

    if not result["clocks"]:
        problems.append("no clock was created")
    for check in ("setup", "hold"):
        if check not in result["worst"]:
            raise FlatError(f"no worst {check} slack in the session's output")
        for name, text in CLASSES:
            if (check, name) not in result["counts"]:
                raise FlatError(f"no {check} paths {text} in the session's output")
            if result["counts"][(check, name)] == 0:
                problems.append(f"no {check} path found {text}")

    for group in TILE_CONTROL_INPUTS:
        if group not in result["interface"]:
            raise FlatError(f"no measure of the tile's {group} inputs in the session's output")

    setup_report = os.path.join(work, "check_setup.txt")
    with open(required(setup_report, "check_setup report")) as handle:
        headings = [line.strip() for line in handle if line.strip() and not line[0].isspace()]
    for heading in headings:
        problems.append(f"check_setup: {heading} (see {setup_report})")

    for problem in derate_problems(derates(required(os.path.join(work, "effective.sdc"), "written SDC"))):
        problems.append(problem)

    if no_spef:
        problems.append("no parasitics were read (trial without SPEF)")
    elif "annotation" not in result:
        raise FlatError("no annotation count in the session's output")
    else:
        unannotated, partial = result["annotation"]
        if unannotated or partial:
            problems.append(f"{unannotated} loaded drivers without parasitics and {partial} partially annotated, "
                            f"see {work}/unannotated.txt")
    return result


# Report

def print_session(mode, corner, result):
    clocks = ", ".join(f"{name} {period:g} ps" for name, period in sorted(result["clocks"].items()))
    print(f"\n{mode} at {corner}: {clocks}; {result.get('registers', 0)} registers")
    for check in ("setup", "hold"):
        worst, total = result["worst"][check]
        print(f"  {check}: worst slack {worst:.1f} ps, total negative slack {total:.1f} ps")
        for name, text in CLASSES:
            paths = result["paths"].get((check, name), [])
            print(f"    {text}: {len(paths)} worst paths")
            for slack, start, end in paths:
                print(f"      {slack:9.1f}  {start}  ->  {end}")
    print("  tile control inputs: earliest arrival after the tile's mean clock arrival, worst hold slack")
    for group, (margin, pin, slack, end) in result["interface"].items():
        print(f"    {group:6} {margin:7.1f} ps at {pin}, hold {slack:.1f} ps at {end}")
    for problem in result["problems"][:20]:
        print(f"  problem: {problem}")
    if len(result["problems"]) > 20:
        print(f"  and {len(result['problems']) - 20} more problems")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="forcepipe", help="the top's module (forcepipe_dual for the derivative)")
    parser.add_argument("--tile-master", default="tile", help="the tile's module (tile_dual for the derivative)")
    parser.add_argument("--tile-run", help="the tile's sign-off run folder (layout/final.v, parasitics/CORNER.spef); "
                        "default build/signoff/TILE_MASTER")
    parser.add_argument("--top-run", help="the top's sign-off run folder; default build/signoff/TOP")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--sdc", nargs="+", default=[os.path.join(ROOT, path) for path in SDC],
                        help="the top's SDC files, read in order")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flat_timing"))
    parser.add_argument("--threads", type=int, default=2, help="threads of each sta session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--no-spef", action="store_true",
                        help="time the netlists without parasitics, as a trial; the verdict is then FAIL")
    arguments = parser.parse_args()
    arguments.tile_run = arguments.tile_run or os.path.join(ROOT, "build", "signoff", arguments.tile_master)
    arguments.top_run = arguments.top_run or os.path.join(ROOT, "build", "signoff", arguments.top)

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    results = {}
    errors = {}
    if shutil.which("sta") is None:
        errors = {session: "sta not found" for session in sessions}
    else:
        for path in arguments.sdc:
            if not os.path.isfile(path):
                errors = {session: f"no SDC file {path}" for session in sessions}
    if not errors:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(run_session, arguments, *session): session for session in sessions}
            for future in concurrent.futures.as_completed(futures):
                session = futures[future]
                try:
                    work, output = future.result()
                    results[session] = parse_session(work, output, arguments.no_spef)
                except (FlatError, OSError, ValueError) as error:
                    errors[session] = str(error)

    print(f"flat_timing: tile {arguments.tile_run}, top {arguments.top_run}")
    for session in sessions:
        if session in results:
            print_session(*session, results[session])

    print(f"\n{'mode':6} {'corner':6} {'setup (ps)':>11} {'hold (ps)':>11}  verdict")
    passed = failed = 0
    for mode, corner in sessions:
        session = (mode, corner)
        if session in errors:
            failed += 1
            print(f"{mode:6} {corner:6} {'-':>11} {'-':>11}  FAIL {errors[session]}")
            continue
        result = results[session]
        setup = result["worst"]["setup"][0]
        hold = result["worst"]["hold"][0]
        good = setup >= 0.0 and hold >= 0.0 and not result["problems"]
        reasons = []
        if setup < 0.0 or hold < 0.0:
            reasons.append("negative slack")
        if result["problems"]:
            reasons.append(f"{len(result['problems'])} problems")
        if corner == "FF":
            short = [group for group, values in result["interface"].items() if values[0] < TILE_CONTROL_MIN_PS]
            if short:
                good = False
                reasons.append(f"tile inputs {', '.join(short)} earlier than {TILE_CONTROL_MIN_PS:g} ps")
        print(f"{mode:6} {corner:6} {setup:11.1f} {hold:11.1f}  {'PASS' if good else 'FAIL ' + ', '.join(reasons)}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
