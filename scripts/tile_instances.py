#!/usr/bin/env python3
"""Tile master of every tile copy in the top's final netlist and routed database (design review D2)."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILES = [f"u_tile_{index}" for index in range(8)]
CASE = os.path.join(ROOT, "tests", "cases", "tile_instances_one_lane.v")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
            "parameter", "localparam", "defparam", "specify", "initial", "always"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\(", re.S)

DATABASE_SCRIPT = """read_db {{{odb}}}
set block [ord::get_db_block]
puts "tile_instances_block [$block getName]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master isBlock] || [$master getName] in {{{masters}}}}} {{
    puts "tile_instances_macro [$inst getName] [$master getName]"
  }}
}}
puts "tile_instances_end"
"""


class InstanceError(Exception):
    pass


def netlist_instances(path):
    """{module: {instance: master}} of a structural Verilog netlist."""
    if not os.path.isfile(path):
        raise InstanceError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    # attributes first, since their strings may hold slashes
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for name, body in re.findall(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S):
        instances = {}
        # the header ends at the first semicolon
        for statement in body.split(";")[1:]:
            match = INSTANCE.match(statement.strip())
            if match is None or match.group(1) in KEYWORDS:
                continue
            instances[match.group(2).lstrip("\\")] = match.group(1).lstrip("\\")
        modules[name.lstrip("\\")] = instances
    if not modules:
        raise InstanceError(f"{path}: no module")
    return modules


def database_instances(odb, masters, work, timeout):
    """Block name and {instance: master} of the macros of a database, read through OpenROAD."""
    if not os.path.isfile(odb):
        raise InstanceError(f"no database {odb}")
    if shutil.which("openroad") is None:
        raise InstanceError("openroad not found")
    os.makedirs(work, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", dir=work, delete=False) as handle:
        handle.write(DATABASE_SCRIPT.format(odb=odb, masters=" ".join(masters)))
        script = handle.name
    try:
        completed = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                   capture_output=True, text=True, timeout=timeout)
    finally:
        os.remove(script)
    output = completed.stdout + completed.stderr
    if completed.returncode != 0 or "tile_instances_end" not in output or re.search(r"^\[ERROR", output, re.M):
        raise InstanceError(f"openroad could not read {odb}:\n" + "\n".join(output.splitlines()[-8:]))
    block = re.search(r"^tile_instances_block (\S+)$", output, re.M).group(1)
    found = dict(re.findall(r"^tile_instances_macro (\S+) (\S+)$", output, re.M))
    return block, found


def problems_of(instances, master, forbidden):
    """Every way in which the top's instances differ from eight copies of master at u_tile_0 to u_tile_7."""
    problems = []
    for tile in TILES:
        if tile not in instances:
            problems.append(f"no instance {tile}")
        elif instances[tile] != master:
            problems.append(f"{tile} is {instances[tile]}, not {master}")
    extra = sorted(name for name, cell in instances.items() if cell == master and name not in TILES)
    if extra:
        problems.append(f"{len(extra)} more instances of {master}, first {extra[0]}")
    stray = sorted(f"{name} ({cell})" for name, cell in instances.items() if cell in forbidden and name not in TILES)
    if stray:
        problems.append(f"{len(stray)} more instances of {', '.join(sorted(forbidden))}, first {stray[0]}")
    return problems


def judge_netlist(path, top, master, forbidden):
    modules = netlist_instances(path)
    if top not in modules:
        raise InstanceError(f"{path}: no module {top} (modules {', '.join(sorted(modules)[:4])})")
    problems = problems_of(modules[top], master, forbidden)
    # a hierarchical netlist must not hold the forbidden masters further down either
    for module, instances in sorted(modules.items()):
        stray = sorted(name for name, cell in instances.items() if cell in forbidden)
        if module != top and stray:
            problems.append(f"{module} holds {len(stray)} instances of {', '.join(sorted(forbidden))}, "
                            f"first {stray[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="forcepipe_dual", help="the top's module")
    parser.add_argument("--master", default="tile_dual", help="the tile master that every copy must be")
    parser.add_argument("--forbid", nargs="*", default=["tile"], help="masters that no instance may be")
    parser.add_argument("--netlist", nargs="+", required=True, help="final netlists of the top")
    parser.add_argument("--odb", nargs="*", default=[], help="routed databases of the top")
    parser.add_argument("--case", default=CASE, help="netlist with a wrong tile master, which must be caught")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "tile_instances"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    forbidden = set(arguments.forbid)

    results = []

    def outcome(good, text):
        results.append(good)
        print(("PASS " if good else "FAIL ") + text)

    # The bad case first: a check that passes it is blind
    try:
        problems = judge_netlist(arguments.case, arguments.top, arguments.master, forbidden)
        outcome(bool(problems), f"case {os.path.relpath(arguments.case, ROOT)}: "
                + (f"caught ({problems[0]})" if problems else "not caught"))
    except (InstanceError, OSError) as error:
        outcome(False, f"case {arguments.case}: {error}")

    for path in arguments.netlist:
        try:
            problems = judge_netlist(path, arguments.top, arguments.master, forbidden)
        except (InstanceError, OSError) as error:
            outcome(False, f"netlist {path}: {error}")
            continue
        outcome(not problems, f"netlist {path}: " + ("; ".join(problems[:4]) if problems else
                f"{arguments.top} has {arguments.master} at {TILES[0]} to {TILES[-1]} and no instance of "
                f"{', '.join(sorted(forbidden))}"))

    for path in arguments.odb:
        try:
            block, instances = database_instances(path, sorted(forbidden | {arguments.master}), arguments.work,
                                                  arguments.timeout)
            if block != arguments.top:
                raise InstanceError(f"the block is {block}, not {arguments.top}")
        except (InstanceError, OSError, subprocess.TimeoutExpired) as error:
            outcome(False, f"database {path}: {error}")
            continue
        problems = problems_of(instances, arguments.master, forbidden)
        outcome(not problems, f"database {path}: " + ("; ".join(problems[:4]) if problems else
                f"{block} has {arguments.master} at {TILES[0]} to {TILES[-1]} and no instance of "
                f"{', '.join(sorted(forbidden))}"))

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
