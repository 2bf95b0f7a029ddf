#!/usr/bin/env python3
"""Patched copy of the RTL and testbench, for the ECO and the dual-lane derivative, and a design file
that names it."""

import argparse
import filecmp
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COPIED = ("rtl", "tb")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", nargs="+", required=True, help="unified diffs for patch -p1, applied in order")
    parser.add_argument("--out", required=True, help="folder of the copy, under the project's root")
    parser.add_argument("--design", help="design file to write, if any")
    parser.add_argument("--base-design", default="design.json", help="design file that the written one copies")
    parser.add_argument("--base-source", help="folder of the base design's sources, if not the root's rtl/ and tb/")
    parser.add_argument("--bench-join", action="append", default=[], metavar="SCENARIO:NEW:SEED:PHASE",
                        help="the bench run that holds SCENARIO also runs NEW with its seed and hclk phase (ps)")
    arguments = parser.parse_args()

    # The build folder may be a link, so the copy is named by its path under the root
    relative = Path(arguments.out)
    if relative.is_absolute() or ".." in relative.parts:
        sys.exit(f"eco_source: {relative} is not a path under the project's root")
    out = ROOT / relative
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, staging / folder)

    # Every hunk must apply exactly: no fuzz, no offset is taken silently
    for patch in arguments.patches:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(staging),
                                 "-i", str((ROOT / patch).resolve())], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_source: {patch} does not apply cleanly:\n{result.stderr}")

    # Only files whose content changed are replaced, so that the flow's stages after the copy see
    # their inputs' dates move only with their content
    fresh = {path.relative_to(staging) for path in staging.rglob("*") if path.is_file()}
    if out.exists():
        for path in sorted(out.rglob("*"), reverse=True):
            name = path.relative_to(out)
            if path.is_file() and name not in fresh:
                path.unlink()
            elif path.is_dir() and not (staging / name).is_dir():
                path.rmdir()
    for name in sorted(fresh):
        target = out / name
        if target.is_file() and filecmp.cmp(target, staging / name, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(staging / name, target)
    shutil.rmtree(staging)

    if arguments.design is None:
        print(f"eco_source: {len(arguments.patches)} patch(es) applied to a copy in {relative}")
        return
    design = json.loads((ROOT / arguments.base_design).read_text())

    def moved(path):
        if arguments.base_source:
            base = Path(arguments.base_source)
            return str(relative / Path(path).relative_to(base)) if Path(path).is_relative_to(base) else path
        head = Path(path).parts[0]
        return str(relative / path) if head in COPIED else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for join in arguments.bench_join:
        scenario, new, seed, phase = join.split(":")
        runs = design["bench"]["plusargs"]
        found = [index for index, run in enumerate(runs) if scenario in re.search(r"\+test=(\S+)", run).group(1).split(",")]
        if len(found) != 1:
            sys.exit(f"eco_source: {len(found)} bench runs hold {scenario}, expected 1")
        run = runs[found[0]]
        for key, value in (("test", new), ("seed", seed), ("hclk_phase_ps", phase)):
            if not re.search(rf"\+{key}=\S+", run):
                sys.exit(f"eco_source: the bench run of {scenario} has no +{key}")
            run = re.sub(rf"(\+{key}=\S+)", rf"\g<1>,{value}", run)
        runs[found[0]] = run
    Path(arguments.design).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.design).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(arguments.patches)} patch(es) applied to a copy in {relative}, design file {arguments.design}")


if __name__ == "__main__":
    main()
