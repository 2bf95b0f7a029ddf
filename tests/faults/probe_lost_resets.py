#!/usr/bin/env python3
"""Probe of the reset-sweep bench: remove one synchronous reset assignment of the clk domain at a
time and run the reset-sweep bench against each copy.

Every assignment in an `if (!rst_n)` or `if (!rst_n || clear)` block of the chosen source copy
(build/held/source or build/dual_held/source) is replaced, one per copy, by an empty statement, the
way tests/faults/release_reset_lost_held.patch does. Each copy is built with the command that
sign-off used for the reset-sweep bench in a coverage run (`signoff run CONFIG --only
design,bench,coverage --out OUT`; the command is OUT/coverage/line1/build.log.cmd), without line
coverage, and the bench is run with the plusargs of that run. The table lists, per assignment,
whether the bench passed (the lost reset escaped it) or failed, and the bench's first error line.

Only the reset-sweep bench runs; the main bench does not. An escape here is therefore a lost reset
that this bench does not see, not one that no test sees.

Exit status: 0 when every copy built and its run ended with a BENCH PASS or BENCH FAIL line; 1 when
any copy failed to build, crashed, timed out or ended without that line, or when an input is
missing.
"""
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

RESET_BLOCK = re.compile(r"(\s*)if \(!rst_n( \|\| clear)?\) begin\s*$")


def candidates(rtl_dir):
    """(file, line number from 1, statement) of every assignment in a clk-domain reset block."""
    found = []
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith(".sv"):
            continue
        lines = open(os.path.join(rtl_dir, name)).read().split("\n")
        i = 0
        while i < len(lines):
            m = RESET_BLOCK.match(lines[i])
            if m:
                end = re.compile(re.escape(m.group(1)) + r"end\b")
                j = i + 1
                while j < len(lines) and not end.match(lines[j]):
                    if "<=" in lines[j]:
                        found.append((name, j + 1, lines[j].strip()))
                    j += 1
                if j == len(lines):
                    raise SystemExit(f"error: reset block at {name}:{i + 1} has no end")
                i = j
            i += 1
    return found


def run_one(job):
    index, (name, line, stmt), args, base_cmd, plusargs = job
    work = os.path.join(args.work, f"m{index:03d}")
    shutil.rmtree(work, ignore_errors=True)
    source = os.path.join(work, "source")
    shutil.copytree(args.source, source)
    path = os.path.join(source, "rtl", name)
    lines = open(path).read().split("\n")
    indent = re.match(r"\s*", lines[line - 1]).group(0)
    lines[line - 1] = indent + ";"
    open(path, "w").write("\n".join(lines))
    obj = os.path.join(work, "obj")
    cmd = base_cmd.replace(" --coverage-line", "")
    cmd = re.sub(r"--Mdir \S+", "--Mdir " + obj, cmd)
    cmd = cmd.replace(os.path.abspath(args.source), os.path.abspath(source))
    log = open(os.path.join(work, "build.log"), "w")
    result = {"file": name, "line": line, "statement": stmt}
    if subprocess.run(cmd, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        result.update(outcome="ERROR", detail="verilator failed")
        return result
    if subprocess.run(["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{args.make_jobs}", "OPT_FAST=-O1",
                       "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        result.update(outcome="ERROR", detail="C++ build failed")
        return result
    try:
        run = subprocess.run([os.path.join(obj, "bench")] + plusargs, cwd=args.repo, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        result.update(outcome="ERROR", detail=f"no end after {args.timeout} s")
        return result
    open(os.path.join(work, "run.log"), "w").write(run.stdout + run.stderr)
    out = run.stdout.split("\n")
    errors = [x for x in out if " error, " in x or x.startswith("watchdog")]
    if "BENCH PASS" in out:
        result.update(outcome="escaped", detail="")
    elif "BENCH FAIL" in out:
        result.update(outcome="caught", detail=errors[0] if errors else "BENCH FAIL without an error line")
    else:
        result.update(outcome="ERROR", detail=f"no BENCH line, exit {run.returncode}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff-out", required=True, help="out folder of a coverage run of a held configuration")
    parser.add_argument("--source", required=True, help="the held source copy, e.g. build/held/source")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--repo", default=".", help="the repository, where the bench reads its case files")
    parser.add_argument("--table", required=True, help="CSV table to write")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--make-jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    cmd_file = os.path.join(args.signoff_out, "coverage", "line1", "build.log.cmd")
    run_cmd_files = [f for f in os.listdir(os.path.join(args.signoff_out, "coverage", "line1"))
                     if f.endswith(".log.cmd") and f not in ("build.log.cmd", "compile.log.cmd")] \
        if os.path.isdir(os.path.join(args.signoff_out, "coverage", "line1")) else []
    if not os.path.isfile(cmd_file) or len(run_cmd_files) != 1:
        print(f"error: {cmd_file} or the second bench's one run command is missing", file=sys.stderr)
        return 1
    base_cmd = open(cmd_file).read().split("\n")[0]
    if os.path.abspath(args.source) not in base_cmd or "--top-module" not in base_cmd:
        print(f"error: the build command does not read {args.source}", file=sys.stderr)
        return 1
    run_cmd = shlex.split(open(os.path.join(args.signoff_out, "coverage", "line1", run_cmd_files[0])).read().split("\n")[0])
    plusargs = [a for a in run_cmd if a.startswith("+") and not a.startswith("+verilator+coverage")]
    found = candidates(os.path.join(args.source, "rtl"))
    if not found:
        print("error: no reset assignment found", file=sys.stderr)
        return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    jobs = [(i, c, args, base_cmd, plusargs) for i, c in enumerate(found)]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(run_one, jobs))
    with open(args.table, "w") as table:
        table.write("file,line,statement,outcome,first error\n")
        for r in results:
            table.write(",".join([r["file"], str(r["line"]), r["statement"], r["outcome"],
                                  '"' + r["detail"].replace('"', "'") + '"']) + "\n")
    counts = {k: sum(1 for r in results if r["outcome"] == k) for k in ("caught", "escaped", "ERROR")}
    print(f"{len(results)} lost resets: {counts['caught']} caught, {counts['escaped']} escaped, "
          f"{counts['ERROR']} errors; plusargs {' '.join(plusargs)}")
    for r in results:
        if r["outcome"] != "caught":
            print(f"  {r['outcome']}: {r['file']}:{r['line']} {r['statement']} {r['detail']}")
    return 1 if counts["ERROR"] else 0


if __name__ == "__main__":
    sys.exit(main())
