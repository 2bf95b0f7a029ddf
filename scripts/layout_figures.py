#!/usr/bin/env python3
"""Layout figures of the tile and the top: utilization, tile channels, clock skew and insertion delay."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
RESULTS = {
    "tile": os.path.join(ROOT, "build", "tile", "results", "asap7", "tile", "base"),
    "forcepipe": os.path.join(ROOT, "build", "forcepipe", "results", "asap7", "forcepipe", "base"),
}
STAGES = ("6_final", "5_3_fillcell", "5_2_route", "5_1_grt", "4_cts", "3_place", "3_5_place_dp", "3_3_place_gp",
          "2_floorplan")

# Requirements, section Targets. The final database must read the target within one point; the
# CI floorplan check allows two at placement, where the outline leaves room for the tree and repair.
TILE_UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE_POINTS = 1.0
CHANNEL_MAX_UM = 12.0

# Specification, section Tile boundary: estimates of the tile's insertion delay, not limits
TILE_INSERTION_ESTIMATE_PS = {"SS": 200.0, "FF": 90.0}

# A clock port that drives more loads than this has no tree behind it yet
TREE_ROOT_MAX_LOADS = 64

GEOMETRY_SCRIPT = """read_db {{{odb}}}
set block [ord::get_db_block]
puts "figure_dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts "figure_core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set die [$block getDieArea]
puts "figure_die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set cells 0
set fill 0
set count 0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {{double([$master getWidth]) * [$master getHeight]}}]
  if {{[$master isBlock]}} {{
    set box [$inst getBBox]
    puts "figure_macro [$inst getName] $name [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }} elseif {{[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]}} {{
    set fill [expr {{$fill + $area}}]
  }} else {{
    set cells [expr {{$cells + $area}}]
    incr count
  }}
}}
puts "figure_cells $count $cells $fill"
foreach port {{clk hclk}} {{
  set bterm [$block findBTerm $port]
  if {{$bterm ne "NULL" && [$bterm getNet] ne "NULL"}} {{
    puts "figure_clock_port $port [llength [[$bterm getNet] getITerms]]"
  }}
}}
puts "figure_end"
"""

CLOCK_SCRIPT = """foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_db {{{odb}}}
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]
source {{{platform}/setRC.tcl}}
estimate_parasitics -placement
puts "figure_latency_begin"
report_clock_latency -digits 1
puts "figure_skew_begin"
# all clocks at once: this OpenSTA's report_clock_skew stops on its own -clocks option
report_clock_skew -setup -digits 1
puts "figure_end"
"""


class FigureError(Exception):
    pass


def run_openroad(script_text, work, name, timeout):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(script_text)
    completed = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                               capture_output=True, text=True, timeout=timeout)
    output = completed.stdout + completed.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as handle:
        handle.write(output)
    if completed.returncode != 0 or "figure_end" not in output or re.search(r"^\[ERROR|^Error", output, re.M):
        raise FigureError(f"openroad failed in {name}, see {os.path.join(work, name + '.log')}")
    return output


def latest_database(level):
    """The database written last; a later stage left from an earlier run is older and loses."""
    found = [os.path.join(RESULTS[level], f"{stage}.odb") for stage in STAGES]
    found = [path for path in found if os.path.exists(path)]
    return max(found, key=os.path.getmtime) if found else None


def geometry(odb, work, name, timeout):
    output = run_openroad(GEOMETRY_SCRIPT.format(odb=odb), work, name, timeout)
    data = {"macros": [], "clock_ports": {}}
    for line in output.splitlines():
        fields = line.split()
        if not fields or not fields[0].startswith("figure_"):
            continue
        if fields[0] == "figure_dbu":
            data["dbu"] = float(fields[1])
        elif fields[0] in ("figure_core", "figure_die"):
            data[fields[0][7:]] = [float(value) for value in fields[1:5]]
        elif fields[0] == "figure_macro":
            data["macros"].append((fields[1], fields[2], fields[3], [float(value) for value in fields[4:8]]))
        elif fields[0] == "figure_cells":
            data["cell_count"], data["cell_area"], data["fill_area"] = int(fields[1]), float(fields[2]), float(fields[3])
        elif fields[0] == "figure_clock_port":
            data["clock_ports"][fields[1]] = int(fields[2])
    for key in ("dbu", "core", "die", "cell_area"):
        if key not in data:
            raise FigureError(f"no {key} in the geometry of {odb}")
    return data


def corner_libraries(corner, level, tile_views):
    """The kit's cells of all three flavours at the corner, the SRAMs' typical view, and the tile's view."""
    tag = {"SS": "SS", "FF": "FF"}[corner]
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_{flavour}_{tag}_nldm_*.lib*")))
        libraries += [path for path in found if "FAKE" not in path]
    if level == "forcepipe":
        libraries += [os.path.join(LIB_DIR, f"{name}.lib") for name in ("fakeram_256x128", "fakeram_256x64")]
        view = os.path.join(tile_views, "tile_slow.lib" if corner == "SS" else "tile_fast.lib")
        libraries.append(view)
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing or not libraries:
        raise FigureError(f"Liberty files not found: {', '.join(missing) or 'none for ' + corner}")
    return libraries


def clock_figures(odb, sdc, corner, level, tile_views, work, timeout):
    """Per clock: minimum and maximum insertion delay and the setup skew, in the library's unit (ps)."""
    script = CLOCK_SCRIPT.format(libraries=" ".join(corner_libraries(corner, level, tile_views)), odb=odb, sdc=sdc,
                                 platform=PLATFORM)
    output = run_openroad(script, work, f"{level}_clocks_{corner}", timeout)
    match = re.search(r"^figure_latency_begin\n(.*)^figure_skew_begin\n(.*)^figure_end", output, re.M | re.S)
    if match is None:
        raise FigureError(f"no clock reports at {corner}")
    latencies = {}
    for name, text in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", match.group(1), re.M | re.S):
        latency = re.search(r"^rise -> rise\n.*?^\s*([-\d.]+)\s+([-\d.]+) latency$", text, re.M | re.S)
        if latency is None:
            raise FigureError(f"unparsed latency report of {name} at {corner}")
        latencies[name] = (float(latency.group(1)), float(latency.group(2)))
    skews = {}
    for name, text in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", match.group(2), re.M | re.S):
        skew = re.search(r"^\s*([-\d.]+) setup skew$", text, re.M)
        if skew is None:
            raise FigureError(f"unparsed skew report of {name} at {corner}")
        skews[name] = float(skew.group(1))
    if not latencies or set(latencies) != set(skews):
        raise FigureError(f"latency reports for {sorted(latencies)} and skew reports for {sorted(skews)} at {corner}")
    return {name: latencies[name] + (skews[name],) for name in latencies}


def database_sdc(odb):
    """The SDC that the flow wrote with the database, or with the latest stage before it."""
    folder, name = os.path.split(os.path.splitext(odb)[0])
    later = True
    for stage in STAGES:
        later = later and stage != name
        sdc = os.path.join(folder, f"{stage}.sdc")
        if not later and os.path.exists(sdc):
            return sdc
    raise FigureError(f"no SDC of {name} or an earlier stage beside {odb}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", default=["tile", "forcepipe"], choices=sorted(RESULTS))
    parser.add_argument("--tile-odb", help="default: the latest stage in the tile's results")
    parser.add_argument("--top-odb", help="default: the latest stage in the top's results")
    parser.add_argument("--tile-views", help="folder of the tile's tile_slow.lib and tile_fast.lib, for the top's "
                        "clocks (default: the top's tile_views, else its tile_provisional)")
    parser.add_argument("--clocks", choices=["auto", "always", "never"], default="auto",
                        help="clock figures only where a tree is built (auto), or always")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "figures"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    counts = {"passed": 0, "failed": 0, "skipped": 0}

    def outcome(verdict, text):
        counts[verdict] += 1
        print({"passed": "PASS ", "failed": "FAIL ", "skipped": "SKIP "}[verdict] + text)

    if shutil.which("openroad") is None:
        outcome("failed", "openroad not found")
        print("0 passed, 1 failed")
        return 1

    if args.tile_views is None:
        views = [os.path.join(ROOT, "build", "forcepipe", name) for name in ("tile_views", "tile_provisional")]
        args.tile_views = next((path for path in views if os.path.isdir(path)), views[0])

    databases = {"tile": args.tile_odb or latest_database("tile"),
                 "forcepipe": args.top_odb or latest_database("forcepipe")}
    for level in args.levels:
        odb = databases[level]
        if odb is None or not os.path.exists(odb):
            outcome("failed", f"{level}: no database ({odb or 'none in ' + RESULTS[level]})")
            continue
        print(f"{level}: {odb}")
        try:
            data = geometry(odb, args.work, f"{level}_geometry", args.timeout)
        except (FigureError, OSError, subprocess.TimeoutExpired) as error:
            outcome("failed", f"{level}: {error}")
            continue
        dbu = data["dbu"]
        core = data["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

        if level == "tile":
            utilization = 100.0 * data["cell_area"] / dbu ** 2 / core_area
            verdict = abs(utilization - TILE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_POINTS
            outcome("passed" if verdict else "failed",
                    f"tile utilization {utilization:.1f}% ({data['cell_count']} cells with taps, "
                    f"{data['cell_area'] / dbu ** 2:.0f} of {core_area:.0f} um2 of core; fill left out), "
                    f"target {TILE_UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_POINTS:.0f} points")

        if level == "forcepipe":
            tiles = [(name, box) for name, master, _, box in data["macros"] if master == "tile"]
            if len(tiles) != 8:
                outcome("failed", f"forcepipe: {len(tiles)} tiles placed, not 8")
            else:
                middle = (data["die"][1] + data["die"][3]) / 2
                for row in ("lower", "upper"):
                    members = sorted((box[0], name, box) for name, box in tiles
                                     if ((box[1] + box[3]) / 2 < middle) == (row == "lower"))
                    for (_, west, west_box), (_, east, east_box) in zip(members, members[1:]):
                        gap = (east_box[0] - west_box[2]) / dbu
                        outcome("passed" if 0.0 <= gap <= CHANNEL_MAX_UM else "failed",
                                f"channel {west} to {east} ({row} row) {gap:.2f} um, at most {CHANNEL_MAX_UM:.0f} um")

        roots = data["clock_ports"]
        built = any(loads <= TREE_ROOT_MAX_LOADS for loads in roots.values())
        if args.clocks == "never" or (args.clocks == "auto" and not built):
            outcome("skipped", f"{level} clock skew and insertion delay: no clock tree in this database "
                               f"(clock ports drive {', '.join(f'{p} {n}' for p, n in sorted(roots.items()))} loads)")
            continue
        try:
            sdc = database_sdc(odb)
            print(f"{level} clocks: {sdc}" + (f", tile views in {args.tile_views}" if level == "forcepipe" else ""))
            for corner in ("SS", "FF"):
                figures = clock_figures(odb, sdc, corner, level, args.tile_views, args.work, args.timeout)
                for clock, (earliest, latest, skew) in sorted(figures.items()):
                    estimate = ""
                    if level == "tile" and clock == "clk":
                        estimate = f", specification estimate {TILE_INSERTION_ESTIMATE_PS[corner]:.0f} ps"
                    outcome("passed", f"{level} {clock} at {corner}: insertion delay {earliest:.1f} to {latest:.1f} ps"
                                      f"{estimate}, setup skew {skew:.1f} ps (placement parasitics, no target)")
        except (FigureError, OSError, subprocess.TimeoutExpired) as error:
            outcome("failed", f"{level} clocks: {error}")

    print(f"{counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped")
    return 0 if counts["failed"] == 0 and counts["passed"] > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
