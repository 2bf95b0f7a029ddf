#!/usr/bin/env python3
"""Print the RTL files of one level, for the flow's VERILOG_FILES."""

import json
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]


def design_files(top):
    description = PROJECT / "designs" / f"{top}.json"
    if not description.exists():
        return None
    return [PROJECT / name for name in json.loads(description.read_text())["files"]]


def hierarchy_files(top, folder=PROJECT / "rtl"):
    # one module per file, named as the file, so the level's own files are those reached from its top
    folder = Path(folder)
    sources = {path.stem: path for path in sorted(folder.glob("*.sv"))}
    if top not in sources:
        sys.exit(f"rtl_files: {folder / top}.sv does not exist")
    comments = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
    reached = []
    pending = [top]
    while pending:
        module = pending.pop()
        if module in reached:
            continue
        reached.append(module)
        text = comments.sub("", sources[module].read_text())
        for name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M):
            if name in sources and name not in reached:
                pending.append(name)
        for name in re.findall(r"\b(\w+_pkg)::", text):
            if name in sources and name not in reached:
                pending.append(name)

    # packages ahead of the modules that import them
    return [sources[module] for module in sorted(reached, key=lambda name: (not name.endswith("_pkg"), name))]


def main():
    top = sys.argv[1]
    files = design_files(top) or hierarchy_files(top)
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main()
