#!/usr/bin/env python3
"""Vt shares of the standard cells of a database (or of a netlist), read through OpenROAD."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# Specification, section Vt mix, scan and clock gating
SLVT_MAX_PCT = 35.0
RVT_MIN_PCT = 30.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

COUNT_SCRIPT = """{load}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}}
dict for {{key count}} $counts {{
  puts "vt_share_count $count $key"
}}
puts "vt_share_end"
"""


def load_commands(arguments):
    if arguments.odb:
        return f"read_db {{{arguments.odb}}}"
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    lines = [f"read_lef {{{path}}}" for path in lefs]
    lines += [f"read_verilog {{{arguments.verilog}}}", f"link_design {arguments.top}"]
    return "\n".join(lines)


def master_counts(arguments):
    """Instances per master as (name, LEF class, count), from OpenROAD."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(COUNT_SCRIPT.format(load=load_commands(arguments)))
        script = handle.name
    try:
        completed = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                                   capture_output=True, text=True, timeout=arguments.timeout)
    finally:
        os.remove(script)
    output = completed.stdout + completed.stderr
    if completed.returncode != 0 or "vt_share_end" not in output or re.search(r"\[ERROR", output):
        raise RuntimeError("openroad could not read the design:\n" + output[-1500:])
    counts = []
    for line in output.splitlines():
        if line.startswith("vt_share_count "):
            fields = line.split()
            if len(fields) != 4:
                raise RuntimeError(f"unparsed line {line!r}")
            counts.append((fields[2], fields[3], int(fields[1])))
    return counts


def classify(counts):
    """Standard cells per flavour, and the fill, taps and macros that the shares leave out."""
    shares = {name: 0 for name in FLAVOURS.values()}
    fill = taps = macros = 0
    for master, kind, count in counts:
        if kind == "BLOCK" or "_ASAP7_75t_" not in master:
            macros += count
        elif kind == "CORE_SPACER" or master.startswith(("FILLER", "DECAP")):
            fill += count
        elif kind == "CORE_WELLTAP" or master.startswith("TAPCELL"):
            taps += count
        else:
            flavour = master.rsplit("_", 1)[-1]
            if flavour not in FLAVOURS:
                raise RuntimeError(f"no Vt flavour known for {master}")
            shares[FLAVOURS[flavour]] += count
    return shares, fill, taps, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="OpenROAD database")
    source.add_argument("--verilog", help="netlist of kit cells, linked against the kit's LEF")
    parser.add_argument("--top", help="top module of --verilog")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    try:
        if shutil.which("openroad") is None:
            raise RuntimeError("openroad not found")
        path = arguments.odb or arguments.verilog
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} not found")
        if arguments.verilog and not arguments.top:
            raise RuntimeError("--verilog needs --top")
        shares, fill, taps, macros = classify(master_counts(arguments))
        cells = sum(shares.values())
        if cells == 0:
            raise RuntimeError(f"{path} holds no standard cell")
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"vt_share: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"vt_share: {path}")
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"{name:8} {shares[name]:8d} {100.0 * shares[name] / cells:7.2f}%")
    print(f"{'all':8} {cells:8d}")
    print(f"not in the shares: {taps} tap cells, {fill} fill and decap cells, {macros} macros")

    slvt = 100.0 * shares["SLVT"] / cells
    rvt = 100.0 * shares["RVT"] / cells
    for good, text in ((slvt <= SLVT_MAX_PCT, f"SLVT {slvt:.2f}% of cells, at most {SLVT_MAX_PCT:.0f}%"),
                       (rvt >= RVT_MIN_PCT, f"RVT {rvt:.2f}% of cells, at least {RVT_MIN_PCT:.0f}%")):
        print(("PASS " if good else "FAIL ") + text)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
