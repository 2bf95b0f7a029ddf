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
LEVELS = ("tile", "forcepipe")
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
set signal 0
set routed 0
foreach net [$block getNets] {{
  if {{[$net getSigType] in {{POWER GROUND}} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}} {{
    continue
  }}
  incr signal
  if {{[$net getWire] ne "NULL"}} {{
    incr routed
  }}
}}
puts "figure_nets $signal $routed"
foreach port {{clk hclk}} {{
  set bterm [$block findBTerm $port]
  if {{$bterm ne "NULL" && [$bterm getNet] ne "NULL"}} {{
    puts "figure_clock_port $port [llength [[$bterm getNet] getITerms]]"
  }}
}}
puts "figure_end"
"""

# The rules file holds one corner, so one extraction serves both corners' sessions
EXTRACTION_SCRIPT = """read_db {{{odb}}}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {{{platform}/rcx_patterns.rules}}
write_spef {{{spef}}}
puts "figure_end"
"""

PLACEMENT_PARASITICS = """source {{{platform}/setRC.tcl}}
estimate_parasitics -placement
"""

# The timer takes extracted parasitics only from a SPEF
EXTRACTED_PARASITICS = """read_spef {{{spef}}}
report_parasitic_annotation
"""

CLOCK_SCRIPT = """foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_db {{{odb}}}
read_sdc {{{sdc}}}
set_propagated_clock [all_clocks]
{parasitics}
foreach clock [all_clocks] {{
  if {{[llength [get_property $clock sources]] > 0}} {{
    puts "figure_clock [get_name $clock]"
  }}
}}
puts "figure_latency_begin"
report_clock_latency -digits 1
puts "figure_skew_begin"
# all clocks at once: this OpenSTA's report_clock_skew stops on its own -clocks option
report_clock_skew -setup -digits 1
puts "figure_end"
"""

# A few drivers without parasitics are ports on unloaded nets. A SPEF whose names missed the
# design leaves nearly every driver bare, and the figures would then leave out the wires.
UNANNOTATED_MAX_FRACTION = 0.01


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


def results_folder(name):
    return os.path.join(ROOT, "build", name, "results", "asap7", name, "base")


def latest_database(name):
    """The database written last; a later stage left from an earlier run is older and loses."""
    found = [os.path.join(results_folder(name), f"{stage}.odb") for stage in STAGES]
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
        elif fields[0] == "figure_nets":
            data["signal_nets"], data["routed_nets"] = int(fields[1]), int(fields[2])
    for key in ("dbu", "core", "die", "cell_area", "signal_nets"):
        if key not in data:
            raise FigureError(f"no {key} in the geometry of {odb}")
    return data


def corner_libraries(corner, level, tile_views, tile_master):
    """The kit's cells of all three flavours at the corner, the SRAMs' typical view, and the tile's view."""
    tag = {"SS": "SS", "FF": "FF"}[corner]
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_{flavour}_{tag}_nldm_*.lib*")))
        libraries += [path for path in found if "FAKE" not in path]
    if level == "forcepipe":
        libraries += [os.path.join(LIB_DIR, f"{name}.lib") for name in ("fakeram_256x128", "fakeram_256x64")]
        view = os.path.join(tile_views, f"{tile_master}_slow.lib" if corner == "SS" else f"{tile_master}_fast.lib")
        libraries.append(view)
    missing = [path for path in libraries if not os.path.exists(path)]
    if missing or not libraries:
        raise FigureError(f"Liberty files not found: {', '.join(missing) or 'none for ' + corner}")
    return libraries


def extract(odb, level, work, timeout):
    """Parasitics of the routed wires, as a SPEF in the work folder."""
    spef = os.path.join(work, f"{level}_extracted.spef")
    if os.path.exists(spef):
        os.remove(spef)
    run_openroad(EXTRACTION_SCRIPT.format(odb=odb, platform=PLATFORM, spef=spef), work, f"{level}_extraction", timeout)
    if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
        raise FigureError(f"extraction wrote no SPEF, see {os.path.join(work, level + '_extraction.log')}")
    return spef


def clock_figures(odb, sdc, corner, level, name, tile_views, tile_master, spef, signal_nets, work, timeout):
    """Per clock: minimum and maximum insertion delay and the setup skew, in the library's unit (ps).

    With a SPEF the timer reads the extraction, without one it estimates the wires from placement.
    """
    if spef:
        parasitics = EXTRACTED_PARASITICS.format(spef=spef)
    else:
        parasitics = PLACEMENT_PARASITICS.format(platform=PLATFORM)
    script = CLOCK_SCRIPT.format(libraries=" ".join(corner_libraries(corner, level, tile_views, tile_master)), odb=odb,
                                 sdc=sdc, parasitics=parasitics)
    output = run_openroad(script, work, f"{name}_clocks_{corner}", timeout)

    if spef:
        bare = re.search(r"^Found (\d+) unannotated drivers\.$", output, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", output, re.M)
        if bare is None or partial is None:
            raise FigureError(f"no parasitic annotation report at {corner}")
        if int(bare.group(1)) + int(partial.group(1)) > UNANNOTATED_MAX_FRACTION * signal_nets:
            raise FigureError(f"{bare.group(1)} drivers without and {partial.group(1)} partly without extracted "
                              f"parasitics at {corner}, of {signal_nets} signal nets")

    clocks = set(re.findall(r"^figure_clock (\S+)$", output, re.M))
    match = re.search(r"^figure_latency_begin\n(.*)^figure_skew_begin\n(.*)^figure_end", output, re.M | re.S)
    if match is None or not clocks:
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
    if set(latencies) != clocks or set(skews) != clocks:
        raise FigureError(f"clocks {sorted(clocks)}, latency reports for {sorted(latencies)} and skew reports for "
                          f"{sorted(skews)} at {corner}")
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
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=sorted(LEVELS))
    parser.add_argument("--tile-master", default="tile", help="the tile's module (tile_dual for the derivative)")
    parser.add_argument("--top", default="forcepipe", help="the top's module (forcepipe_dual for the derivative)")
    parser.add_argument("--tile-odb", help="default: the latest stage in the tile's results")
    parser.add_argument("--top-odb", help="default: the latest stage in the top's results")
    parser.add_argument("--tile-views", help="folder of the tile's TILE_MASTER_slow.lib and TILE_MASTER_fast.lib, for "
                        "the top's clocks (default: the top's tile_views, else its tile_provisional)")
    parser.add_argument("--clocks", choices=["auto", "always", "never"], default="auto",
                        help="clock figures only where a tree is built (auto), or always")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "figures"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Figures without a target are reported, and count neither as passed nor as failed
    counts = {"passed": 0, "failed": 0, "skipped": 0, "reported": 0}

    def outcome(verdict, text):
        counts[verdict] += 1
        print({"passed": "PASS ", "failed": "FAIL ", "skipped": "SKIP ", "reported": "INFO "}[verdict] + text)

    def summary():
        print(f"{counts['passed']} passed, {counts['failed']} failed, {counts['skipped']} skipped, "
              f"{counts['reported']} reported")

    if shutil.which("openroad") is None:
        outcome("failed", "openroad not found")
        summary()
        return 1

    if args.tile_views is None:
        views = [os.path.join(ROOT, "build", args.top, name) for name in ("tile_views", "tile_provisional")]
        args.tile_views = next((path for path in views if os.path.isdir(path)), views[0])

    names = {"tile": args.tile_master, "forcepipe": args.top}
    databases = {"tile": args.tile_odb or latest_database(args.tile_master),
                 "forcepipe": args.top_odb or latest_database(args.top)}
    for level in args.levels:
        name = names[level]
        odb = databases[level]
        if odb is None or not os.path.exists(odb):
            outcome("failed", f"{name}: no database ({odb or 'none in ' + results_folder(name)})")
            continue
        print(f"{name}: {odb}")
        try:
            data = geometry(odb, args.work, f"{name}_geometry", args.timeout)
        except (FigureError, OSError, subprocess.TimeoutExpired) as error:
            outcome("failed", f"{name}: {error}")
            continue
        dbu = data["dbu"]
        core = data["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

        if level == "tile":
            utilization = 100.0 * data["cell_area"] / dbu ** 2 / core_area
            verdict = abs(utilization - TILE_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_POINTS
            outcome("passed" if verdict else "failed",
                    f"{name} utilization {utilization:.1f}% ({data['cell_count']} cells with taps, "
                    f"{data['cell_area'] / dbu ** 2:.0f} of {core_area:.0f} um2 of core; fill left out), "
                    f"target {TILE_UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_POINTS:.0f} points")

        if level == "forcepipe":
            tiles = [(macro, box) for macro, master, _, box in data["macros"] if master == args.tile_master]
            if len(tiles) != 8:
                outcome("failed", f"{name}: {len(tiles)} tiles placed, not 8")
            else:
                middle = (data["die"][1] + data["die"][3]) / 2
                for row in ("lower", "upper"):
                    members = sorted((box[0], macro, box) for macro, box in tiles
                                     if ((box[1] + box[3]) / 2 < middle) == (row == "lower"))
                    for (_, west, west_box), (_, east, east_box) in zip(members, members[1:]):
                        gap = (east_box[0] - west_box[2]) / dbu
                        outcome("passed" if 0.0 <= gap <= CHANNEL_MAX_UM else "failed",
                                f"channel {west} to {east} ({row} row) {gap:.2f} um, at most {CHANNEL_MAX_UM:.0f} um")

        roots = data["clock_ports"]
        built = any(loads <= TREE_ROOT_MAX_LOADS for loads in roots.values())
        if args.clocks == "never" or (args.clocks == "auto" and not built):
            outcome("skipped", f"{name} clock skew and insertion delay: no clock tree in this database "
                               f"(clock ports drive {', '.join(f'{p} {n}' for p, n in sorted(roots.items()))} loads)")
            continue
        spef = None
        try:
            sdc = database_sdc(odb)
            print(f"{name} clocks: {sdc}" + (f", tile views in {args.tile_views}" if level == "forcepipe" else ""))

            # Parasitics by routing state
            signal, routed = data["signal_nets"], data["routed_nets"]
            if routed == 0:
                parasitics = "placement parasitics"
                print(f"{name} parasitics: estimated from placement, none of {signal} signal nets routed")
            elif routed == signal:
                spef = extract(odb, name, args.work, args.timeout)
                parasitics = "extracted parasitics"
                print(f"{name} parasitics: extracted from {routed} routed signal nets")
            else:
                raise FigureError(f"{routed} of {signal} signal nets routed, a partly routed database fits "
                                  f"neither extraction nor placement estimates")

            for corner in ("SS", "FF"):
                figures = clock_figures(odb, sdc, corner, level, name, args.tile_views, args.tile_master, spef, signal,
                                        args.work, args.timeout)
                for clock, (earliest, latest, skew) in sorted(figures.items()):
                    estimate = ""
                    if level == "tile" and clock == "clk":
                        estimate = f", specification estimate {TILE_INSERTION_ESTIMATE_PS[corner]:.0f} ps"
                    outcome("reported", f"{name} {clock} at {corner}: insertion delay {earliest:.1f} to "
                                        f"{latest:.1f} ps{estimate}, setup skew {skew:.1f} ps "
                                        f"({parasitics}, no target)")
        except (FigureError, OSError, subprocess.TimeoutExpired) as error:
            outcome("failed", f"{name} clocks: {error}")
        finally:
            if spef and os.path.exists(spef):
                os.remove(spef)

    summary()
    return 0 if counts["failed"] == 0 and counts["passed"] > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
