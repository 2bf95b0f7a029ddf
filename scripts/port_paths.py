#!/usr/bin/env python3
"""Timing paths from input ports to output ports of one level's final netlist, in the func mode at SS."""

import argparse
import os
import shutil
import subprocess
import sys
import tomllib

from flat_timing import ROOT, FlatError, liberty_files, required

SESSION_SCRIPT = os.path.join(ROOT, "scripts", "port_paths.tcl")


# The [[mode]] tables may stand in an included file
def modes(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    found = list(config.get("mode", []))
    for include in [includes] if isinstance(includes, str) else includes:
        found += modes(include)
    return found


def mode_sdc(level, mode):
    for entry in modes(f"signoff/{level}.toml"):
        if entry.get("name") == mode:
            return [os.path.join(ROOT, path) for path in entry["sdc"]]
    raise FlatError(f"signoff/{level}.toml has no mode {mode}")


def run_session(arguments):
    libraries = liberty_files("SS")
    if arguments.level != arguments.tile_master:
        # The tiles are macros at the top, timed through their slow view
        libraries.append(required(arguments.tile_lib, "tile Liberty view"))
    environment = dict(os.environ,
                       PORT_LIBERTY=" ".join(libraries), PORT_DESIGN=arguments.level,
                       PORT_NETLIST=os.path.abspath(required(arguments.netlist, "netlist")),
                       PORT_SDC=" ".join(os.path.abspath(required(path, "SDC file")) for path in arguments.sdc))
    os.makedirs(arguments.out, exist_ok=True)
    log = os.path.join(arguments.out, "sta.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", SESSION_SCRIPT]
    try:
        with open(log, "w") as handle:
            completed = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise FlatError(f"sta took over {arguments.timeout} s, see {log}")
    with open(log) as handle:
        output = handle.read()
    if completed.returncode != 0 or "port_end" not in output:
        tail = "\n".join(output.splitlines()[-15:])
        raise FlatError(f"sta stopped (exit {completed.returncode}), see {log}:\n{tail}")
    return output


def parse_session(output):
    paths = []
    ports = count = None
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "port_path" and len(fields) == 4:
            paths.append((fields[1], fields[2], float(fields[3])))
        elif fields[0] == "port_ports" and len(fields) == 3:
            ports = (int(fields[1]), int(fields[2]))
        elif fields[0] == "port_count" and len(fields) == 2:
            count = int(fields[1])
        elif fields[0] == "port_end":
            pass
        elif fields[0].startswith("port_") or line.startswith("Error"):
            raise FlatError(f"unexpected line {line.strip()!r}")
    if ports is None or 0 in ports:
        raise FlatError(f"no inputs or no outputs to search ({ports})")
    if count != len(paths):
        raise FlatError(f"the session counted {count} paths and printed {len(paths)}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's module: tile, forcepipe, or the derivative's "
                        "tile_dual or forcepipe_dual")
    parser.add_argument("--tile-master", default="tile", help="the tile's module; every other level is a top")
    parser.add_argument("--netlist", help="default: the sign-off run's build/signoff/LEVEL/layout/final.v")
    parser.add_argument("--sdc", nargs="+", help="default: the func mode's SDC files in signoff/LEVEL.toml")
    parser.add_argument("--tile-lib", help="the tile's slow Liberty view, read at the top "
                        "(default build/LEVEL/tile_views/TILE_MASTER_slow.lib)")
    parser.add_argument("--out", help="work folder, default build/port_paths/LEVEL")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the sta session")
    arguments = parser.parse_args()
    level = arguments.level
    arguments.netlist = arguments.netlist or os.path.join(ROOT, "build", "signoff", level, "layout", "final.v")
    arguments.out = arguments.out or os.path.join(ROOT, "build", "port_paths", level)
    arguments.tile_lib = arguments.tile_lib or os.path.join(ROOT, "build", level, "tile_views",
                                                            f"{arguments.tile_master}_slow.lib")

    print(f"port_paths {level}: netlist {arguments.netlist}")
    try:
        arguments.sdc = arguments.sdc or mode_sdc(level, "func")
        if shutil.which("sta") is None:
            raise FlatError("sta not found")
        paths = parse_session(run_session(arguments))
    except (FlatError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"port_paths {level}: no result, FAIL {error}")
        return 1

    for start, end, delay in sorted(paths):
        print(f"  {start} -> {end}  {delay:.1f} ps")
    verdict = "PASS" if not paths else "FAIL"
    print(f"port_paths {level}: {len(paths)} paths from inputs to outputs, {verdict}")
    return 0 if not paths else 1


if __name__ == "__main__":
    sys.exit(main())
