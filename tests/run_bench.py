#!/usr/bin/env python3
"""Builds the testbench that design.json names with Verilator and runs each of its plusargs entries."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def design_files(design_path):
    design = json.loads(design_path.read_text())
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise RuntimeError(f"{design_path.name} names {pattern}, which matches no file")
        files += found
    period = design["clocks"][0]["period_ns"]
    folders = sorted({str(Path(path).parent) for path in files}) + [str(ROOT / path) for path in design["inc"]]
    return files, folders, period


def kit_models(folder):
    """The kit's fakeram models with plain writes (the kit ORs each write into the old word), and its cell models."""
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise RuntimeError("FLOW_HOME is not set, so the kit's models cannot be found")
    verilog = Path(flow) / "platforms" / "asap7" / "verilog"
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for name in ("fakeram_256x128", "fakeram_256x64"):
        text = (verilog / f"{name}.v").read_text()
        fixed, count = re.subn(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text)
        if count != 1:
            raise RuntimeError(f"{name}.v: the write statement was not found")
        (folder / f"{name}.v").write_text(fixed)
        models.append(str(folder / f"{name}.v"))
    cells = sorted(glob.glob(str(verilog / "stdcell" / "asap7sc7p5t_*.v")))
    if not cells:
        raise RuntimeError("no ASAP7 cell models in the kit")
    return models, cells


def build(design_path, bench, folder, jobs):
    files, folders, period = design_files(design_path)
    models, cells = kit_models(folder / "models")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench",
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{ROOT / path}" for path in bench.get("inc", [])]
    command += [f"-I{path}" for path in folders]
    command += files + models + [str(ROOT / path) for path in bench["files"]]
    for cell in cells:
        command += ["-v", cell]
    log = folder / "build.log"
    done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(done.stdout)
    if done.returncode:
        first = re.search(r"^%Error.*", done.stdout, re.M)
        raise RuntimeError(f"the bench does not build: {first[0] if first else 'see ' + str(log)}")
    return folder / "obj" / "bench", period


def verdict(output, code):
    """Why a run is no pass, or None, read as the sign-off harness reads it."""
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    body = body if "BENCH PASS" in body else output
    lines = [line.strip() for line in body.split("\n")
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line.strip())]
    if "BENCH FAIL" in output:
        before = output[:output.index("BENCH FAIL")].strip().split("\n")
        reason = next((line for line in before if re.search(r"error|fail|mismatch|expect|time.?out", line, re.I)),
                      before[-1] if before else "")
        return f"BENCH FAIL after: {reason.strip()}"
    stop = re.search(r"%(?:Error|Fatal).*|%Warning.*\$readmem file not found.*", output)
    if stop:
        return stop[0]
    if code:
        return f"the bench exited with {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"the last line is {lines[-1]!r}, not BENCH PASS" if lines else "the bench printed no verdict"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tb")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--only", help="run only the entries whose plusargs contain this text")
    parser.add_argument("--minutes", type=float, default=5.0, help="time-out of one run")
    args = parser.parse_args()

    bench = json.loads(args.design.read_text())["bench"]
    runs = [entry for entry in bench["plusargs"] if not args.only or args.only in entry]
    if not runs:
        print("no run selected")
        print("0 passed, 1 failed")
        return 1
    try:
        program, period = build(args.design, bench, args.out, args.jobs)
    except (RuntimeError, OSError, KeyError) as problem:
        print(f"FAIL build: {problem}")
        print(f"0 passed, {len(runs)} failed")
        return 1

    passed = 0
    failed = 0
    total = 0.0
    for entry in runs:
        name = ",".join(part.lstrip("+") for part in entry.split())
        command = [str(program), "+verilator+seed+1", *entry.split(), f"+period_ns={period}"]
        start = time.monotonic()
        try:
            done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=args.minutes * 60)
            output, code = done.stdout, done.returncode
        except subprocess.TimeoutExpired as timeout:
            output, code = (timeout.stdout or b"").decode(errors="replace") + "\ntime-out", -1
        seconds = time.monotonic() - start
        total += seconds
        (args.out / f"run.{name}.log").write_text(output)
        problem = verdict(output, code)
        figures = " ".join(f"{m[1]}={m[2]}" for m in re.finditer(r"^FIGURE (\w+) (\S+)", output, re.M))
        if problem:
            failed += 1
            print(f"FAIL {name} ({seconds:.1f} s): {problem[:300]}")
        else:
            passed += 1
            print(f"PASS {name} ({seconds:.1f} s){' ' + figures if figures else ''}")
    limit = bench.get("seconds")
    print(f"all runs took {total:.1f} s" + (f" of the {limit} s allowed" if limit else ""))
    if limit and total > limit and not args.only:
        print("FAIL time: the runs together exceed the bench's time budget")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
