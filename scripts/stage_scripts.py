#!/usr/bin/env python3
"""Project files that each one-lane stage of make signoff reads, hashed at two commits."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import yaml

PROJECT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Stages in the order that make signoff builds them: id (the project's make target), level, the
# stages of the flow whose settings it reads, and whether it is a step of make signoff. "run" is a
# script of our own through the flow's run target, which sees only the settings of every stage.
# The tile's stages up to the final one run inside tile-final in make signoff, by the same flow
# targets. The released top's own views are no step of make signoff since release 1.2, whose
# hand-off takes eco-views instead.
STAGES = [
    ("tile-synth", "tile", ["synth"], True),
    ("tile-floorplan", "tile", ["floorplan"], True),
    ("tile-place", "tile", ["place"], True),
    ("tile-cts", "tile", ["cts"], True),
    ("tile-grt", "tile", ["grt"], True),
    ("tile-route", "tile", ["route"], True),
    ("tile-final", "tile", ["final"], True),
    ("tile-views", "tile", [], True),
    ("top-tile-views", "top", [], True),
    ("top-synth", "top", ["synth"], True),
    ("top-floorplan", "top", ["floorplan"], True),
    ("top-place", "top", ["place"], True),
    ("top-cts", "top", ["cts"], True),
    ("top-grt", "top", ["grt"], True),
    ("top-route", "top", ["route"], True),
    ("top-eco", "top", ["run"], True),
    ("top-final", "top", ["final"], True),
    ("top-views", "top", [], False),
    ("eco-synth", "eco", ["synth"], True),
    ("eco-route", "eco", ["run"], True),
    ("eco-final", "eco", ["final"], True),
    ("eco-views", "eco", [], True),
]

CONFIGS = {"tile": ("flow/tile/config.mk", "base"), "top": ("flow/forcepipe/config.mk", "base"),
           "eco": ("flow/forcepipe/config.mk", "eco")}

# Environment names that the flow itself sets, pointing into the flow, the kit or the build folder
FLOW_NAMES = {"SCRIPTS_DIR", "PLATFORM_DIR", "UTILS_DIR", "RESULTS_DIR", "REPORTS_DIR", "LOG_DIR",
              "OBJECTS_DIR", "WORK_HOME", "OPENROAD_EXE", "PYTHON_EXE", "FLOW_HOME", "YOSYS_EXE"}

SCRIPT_SUFFIXES = (".tcl", ".sdc", ".sh", ".py", ".mk", ".patch", ".json", ".sv", ".v")
PROJECT_FOLDERS = ("flow", "scripts", "eco", "mk", "tests", "signoff", "rtl", "tb", "dual", "designs")


class Unclassified(Exception):
    pass


def git(*arguments, binary=False):
    result = subprocess.run(["git", "-C", str(PROJECT), *arguments], capture_output=True)
    if result.returncode != 0:
        raise Unclassified(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def file_hash(commit, path):
    result = subprocess.run(["git", "-C", str(PROJECT), "show", f"{commit}:{path}"], capture_output=True)
    if result.returncode != 0:
        return None
    return hashlib.sha256(result.stdout).hexdigest()


def export_tree(commit, folder):
    root = folder / "tree"
    root.mkdir()
    archive = git("archive", "--format=tar", commit, binary=True)
    result = subprocess.run(["tar", "-x", "-C", str(root)], input=archive, capture_output=True)
    if result.returncode != 0:
        raise Unclassified(f"tar of {commit}: {result.stderr.decode().strip()}")
    return root


class Tree:
    """One commit's files, exported, with the make layer evaluated as make sees it."""

    def __init__(self, commit, folder):
        self.commit = commit
        self.root = export_tree(commit, folder)
        self.work = folder / "work"
        self.work.mkdir()
        self.fragments = self.make_fragments()
        self.rules = self.make_rules()
        self.values = {level: self.config_values(level) for level in CONFIGS}

    def relative(self, token):
        token = token.strip("'\"(){};,")
        if not token:
            return None
        root = str(self.root) + "/"
        if token.startswith(root):
            path = token[len(root):]
        elif token.startswith("/"):
            return None
        else:
            path = token
        path = os.path.normpath(path)
        if path.startswith("build/") or path.startswith(".."):
            return None
        if (self.root / path).is_file():
            return path
        if path.split("/")[0] in PROJECT_FOLDERS and path.endswith(SCRIPT_SUFFIXES):
            raise Unclassified(f"{self.commit}: {token} names a project file that the commit lacks")
        return None

    def paths_in(self, text):
        found = []
        for token in re.split(r"[\s=,:]+", text):
            path = self.relative(token)
            if path:
                found.append(path)
        return found

    # Makefile and every fragment that it includes
    def make_fragments(self):
        fragments = []
        pending = ["Makefile"]
        while pending:
            name = pending.pop(0)
            if name in fragments:
                continue
            fragments.append(name)
            for line in (self.root / name).read_text().splitlines():
                match = re.match(r"^\s*-?include\s+(.+)$", line)
                if not match:
                    continue
                for word in match.group(1).split():
                    if "$" in word:
                        raise Unclassified(f"{self.commit}: {name} includes {word}, which this script cannot resolve")
                    matches = sorted(str(path.relative_to(self.root)) for path in self.root.glob(word))
                    pending.extend(matches)
        return fragments

    def make(self, arguments):
        command = ["make", "--no-print-directory", "-r", *arguments]
        environment = dict(os.environ)
        for name in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS"):
            environment.pop(name, None)
        return subprocess.run(command, cwd=self.root, capture_output=True, text=True, env=environment)

    # Rules of the project's make layer: prerequisites, recipe and whether the target is phony
    def make_rules(self):
        result = self.make(["-pq", "-f", "Makefile", "stage-scripts-no-target"])
        rules = {}
        phony = set()
        lines = result.stdout.splitlines()
        files_section = False
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            if line.startswith("# Files"):
                files_section = True
                continue
            if not files_section or line.startswith(("#", "\t")) or not line.strip():
                continue
            match = re.match(r"^(.+?)\s*(?<!:)::?(?!=)\s*(.*)$", line)
            if not match:
                continue
            targets, prerequisites = match.group(1).split(), match.group(2).split("|")[0].split()
            recipe = []
            while index < len(lines) and (lines[index].startswith("#") or lines[index].startswith("\t")):
                if lines[index].startswith("#  Phony target"):
                    phony.update(targets)
                if lines[index].startswith("\t"):
                    recipe.append(lines[index][1:])
                index += 1
            for target in targets:
                entry = rules.setdefault(target, {"prerequisites": [], "recipe": []})
                entry["prerequisites"] += prerequisites
                entry["recipe"] += recipe
        if not rules:
            raise Unclassified(f"{self.commit}: make printed no rules:\n{result.stderr[-2000:]}")
        for target in rules:
            rules[target]["phony"] = target in phony
        return rules

    # Recipe text as make expands it, with the project's variables
    def expand(self, texts):
        wrapper = self.work / "expand.mk"
        body = ["include Makefile"]
        for number, text in enumerate(texts):
            body += [f"define stage_scripts_{number}", text.replace("$@", "").replace("$(@D)", ""), "endef",
                     f"$(info @@{number}@@$(subst $(newline), ,$(stage_scripts_{number})))"]
        body = ["define newline", "", "", "endef"] + body + ["stage-scripts-no-target: ; @:"]
        wrapper.write_text("\n".join(body) + "\n")
        result = self.make(["-f", str(wrapper), "stage-scripts-no-target"])
        expanded = {}
        for line in result.stdout.splitlines():
            match = re.match(r"^@@(\d+)@@(.*)$", line)
            if match:
                expanded[int(match.group(1))] = match.group(2)
        if len(expanded) != len(texts):
            raise Unclassified(f"{self.commit}: make did not expand every recipe:\n{result.stderr[-2000:]}")
        return [expanded[number] for number in range(len(texts))]

    # Every variable of a level's flow configuration, as the flow's own make expands it
    def config_values(self, level):
        config, variant = CONFIGS[level]
        text = (self.root / config).read_text()
        if re.search(r"^\s*-?include\s", text, re.M):
            raise Unclassified(f"{self.commit}: {config} includes another file, which this script cannot follow")
        names = set(re.findall(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:::|:|\?|\+)?=", text, re.M))
        names |= set(re.findall(r"^\s*export\s+([A-Za-z_][A-Za-z0-9_]*)\s*$", text, re.M))
        names = sorted(names)
        result = self.make(["-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={self.root / config}",
                            f"WORK_HOME={self.work / level}", f"FLOW_VARIANT={variant}"]
                           + [f"print-{name}" for name in names])
        values = {}
        for line in result.stdout.splitlines():
            name, separator, value = line.partition(": ")
            if separator and name in names and name not in values:
                values[name] = value
        missing = [name for name in names if name not in values]
        if result.returncode != 0 or missing:
            raise Unclassified(f"{self.commit}: the flow did not print {config}'s {' '.join(missing) or 'settings'}:\n"
                               f"{result.stderr[-2000:]}")
        values["__text__"] = text
        return values

    # Python run by make while it reads a level's configuration or the project's fragments
    def parse_time_helpers(self, text):
        helpers = []
        for body in re.findall(r"\$\(shell\s+(.*?)\)\s*$", text, re.M | re.S):
            for name in re.findall(r"([\w./$()-]+\.py)\b", body):
                helpers.append(name.split("/")[-1])
            helpers += [f"{name}.py" for name in re.findall(r"\bfrom\s+(\w+)\s+import", body)]
        for body in re.findall(r"=\s*(import sys;.*?)$", text, re.M):
            helpers += [f"{name}.py" for name in re.findall(r"\bfrom\s+(\w+)\s+import", body)]
        found = []
        for name in helpers:
            matches = [path for path in self.all_files() if path.endswith("/" + name) and not path.startswith("build/")]
            if len(matches) != 1:
                raise Unclassified(f"{self.commit}: make runs {name}, found {len(matches)} times in the project")
            found.append(matches[0])
        return found

    def all_files(self):
        if not hasattr(self, "_files"):
            self._files = [str(path.relative_to(self.root)) for path in self.root.rglob("*") if path.is_file()]
        return self._files


def orfs_stages():
    variables = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    return {name: entry.get("stages") or ["All stages"] for name, entry in variables.items()}


# Files that one reached script reads, and the settings that it takes from the environment
def script_references(tree, path, settings):
    text = (tree.root / path).read_text(errors="replace")
    found = []
    folder = str(Path(path).parent)

    if path.endswith(".py"):
        for name in re.findall(r"^\s*(?:from\s+(\w+)\s+import|import\s+(\w+))", text, re.M):
            module = name[0] or name[1]
            for candidate in (f"{folder}/{module}.py", f"flow/common/{module}.py", f"scripts/{module}.py"):
                if (tree.root / candidate).is_file():
                    found.append(candidate)
                    break
        for literal in re.findall(r"[\"']((?:%s)/[\w./-]+)[\"']" % "|".join(PROJECT_FOLDERS), text):
            found += tree.paths_in(literal)
        return found

    code = [line for line in text.splitlines() if not line.lstrip().startswith("#")]

    # Shell: a path built from a loop variable stands for each of the loop's words
    if path.endswith(".sh"):
        loops = dict(re.findall(r"\bfor\s+(\w+)\s+in\s+([^;\n]+)", "\n".join(code)))
        for line in code:
            for name, value in re.findall(r"\b([A-Z_][A-Z0-9_]*)=(\S+)", line):
                settings.setdefault(name, value)
            pattern = r"(?:\$project/|(?<![\w$/.{]))((?:%s)/[\w./${}-]*[\w}])" % "|".join(PROJECT_FOLDERS)
            for literal in re.findall(pattern, line):
                if "$" not in literal:
                    found += tree.paths_in(literal)
                    continue
                names = re.findall(r"\$\{?(\w+)\}?", literal)
                if any(name not in loops for name in names):
                    raise Unclassified(f"{tree.commit}: {path} runs {literal}, which this script cannot place")
                candidates = [literal]
                for name in names:
                    candidates = [re.sub(r"\$\{?%s\}?" % name, word, candidate)
                                  for candidate in candidates for word in loops[name].split()]
                existing = [candidate for candidate in candidates if (tree.root / candidate).is_file()]
                if not existing:
                    raise Unclassified(f"{tree.commit}: {path} runs {literal}, and none of {' '.join(candidates)} exists")
                found += existing
        return found

    # Tcl and SDC: sources, programs and files named by the environment
    assignments = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(.+)$", "\n".join(code), re.M):
        assignments.setdefault(name, []).append(value)

    def resolve(argument, depth=0):
        argument = argument.strip()
        match = re.match(r"^\[file join \[file dirname \[info script\]\] ([\w.-]+)\]$", argument)
        if match:
            return [f"{folder}/{match.group(1)}"]
        names = re.findall(r"\$(?:::)?env\((\w+)\)", argument)
        if names:
            files = []
            for name in names:
                files += setting_files(tree, name, settings, f"{path}: {argument}")
            return files
        match = re.match(r"^\$\{?(\w+)\}?$", argument)
        if match and depth < 4:
            values = assignments.get(match.group(1))
            if not values:
                raise Unclassified(f"{tree.commit}: {path} reads ${match.group(1)}, which it never sets")
            files = []
            for value in values:
                files += resolve(value, depth + 1)
            return files
        if argument.startswith("/"):
            if argument.startswith(str(tree.root)):
                return tree.paths_in(argument)
            return []
        if tree.relative(argument):
            return [tree.relative(argument)]
        raise Unclassified(f"{tree.commit}: {path} reads {argument}, which this script cannot place")

    for line in code:
        match = re.match(r"^\s*(?:log_cmd\s+)?(?:source|read_sdc)\s+(?:-\S+\s+)*(\S.*?)\s*$", line)
        if match:
            found += resolve(match.group(1))
            continue
        for name in re.findall(r"\$(?:::)?env\((\w+)\)", line):
            found += setting_files(tree, name, settings, None)
        for literal in re.findall(r"(?<![\w$/.])((?:%s)/[\w./-]+\.\w+)" % "|".join(PROJECT_FOLDERS), line):
            found += tree.paths_in(literal)
    return found


# Project files named by one setting. Where the setting must name a file (context given) and
# nothing sets it, the script fails.
def setting_files(tree, name, settings, context):
    if name in settings:
        return tree.paths_in(settings[name])
    if name in FLOW_NAMES:
        return []
    if context:
        raise Unclassified(f"{tree.commit}: {context}: nothing that this script reads sets {name}")
    return []


def stage_files(tree, stage, level, orfs, variables):
    files = {path: "make" for path in tree.fragments}
    values = tree.values[level]
    settings = {name: value for name, value in values.items() if name != "__text__"}
    config = CONFIGS[level][0]

    # Flow settings of the stage's own steps, and those of every step
    if orfs:
        files[config] = "config"
        for path in tree.parse_time_helpers(values["__text__"]):
            files.setdefault(path, "make helper")
        for name, value in settings.items():
            steps = variables.get(name)
            if steps is None:
                continue
            if "All stages" in steps or any(step in orfs for step in steps):
                for path in tree.paths_in(value):
                    files.setdefault(path, f"setting {name}")
    for fragment in tree.fragments:
        for path in tree.parse_time_helpers((tree.root / fragment).read_text()):
            files.setdefault(path, "make helper")

    # The stage's make target: its recipe, and the files that its file prerequisites are made from
    if stage not in tree.rules:
        raise Unclassified(f"{tree.commit}: no make target {stage}")
    recipes = []
    pending = [stage]
    seen = set()
    while pending:
        target = pending.pop()
        if target in seen:
            continue
        seen.add(target)
        rule = tree.rules.get(target)
        if rule is None:
            continue
        recipes.append("\n".join(rule["recipe"]))
        for prerequisite in rule["prerequisites"]:
            path = tree.relative(prerequisite)
            if path:
                files.setdefault(path, f"prerequisite of {target}")
            elif prerequisite in tree.rules and not tree.rules[prerequisite]["phony"]:
                pending.append(prerequisite)
    for text in tree.expand(recipes):
        for name, value in re.findall(r"\b([A-Z_][A-Z0-9_]*)=('[^']*'|\S+)", text):
            settings[name] = value.strip("'")
        for path in tree.paths_in(text):
            files.setdefault(path, "recipe")

    # Scripts reached from those, to the end
    pending = [path for path in files if path.endswith((".tcl", ".sdc", ".sh", ".py"))]
    while pending:
        path = pending.pop()
        for reached in script_references(tree, path, settings):
            if reached not in files:
                files[reached] = f"read by {path}"
                if reached.endswith((".tcl", ".sdc", ".sh", ".py")):
                    pending.append(reached)
    return files


# Every setting that names a project file must be read by some stage of its level
def check_settings(tree, reached):
    unread = []
    for level in CONFIGS:
        config = CONFIGS[level][0]
        readers = [stage for stage in reached if CONFIGS[stage_level(stage)][0] == config]
        for name, value in tree.values[level].items():
            if name == "__text__":
                continue
            for path in tree.paths_in(value):
                if not any(path in reached[stage] for stage in readers):
                    unread.append(f"{config} {name} = {path}")
    if unread:
        raise Unclassified(f"{tree.commit}: settings name files that no stage is known to read: " + "; ".join(sorted(set(unread))))


# Every layout target of make signoff must be a stage here
def check_signoff(tree):
    targets = tree.expand(["$(SIGNOFF_BUILD_TILE) $(SIGNOFF_BUILD_TOP)"])[0].split()
    if not targets:
        raise Unclassified(f"{tree.commit}: SIGNOFF_BUILD_TILE and SIGNOFF_BUILD_TOP name no target")
    known = {name for name, _, _, signoff in STAGES if signoff}
    unknown = [target for target in targets if target not in known]
    if unknown:
        raise Unclassified(f"{tree.commit}: make signoff builds {' '.join(unknown)}, which this script does not know")


def stage_level(stage):
    return next(level for name, level, _, _ in STAGES if name == stage)


def analyse(commits):
    variables = orfs_stages()
    results = {}
    with tempfile.TemporaryDirectory(prefix="stage_scripts_") as scratch:
        for commit in commits:
            folder = Path(scratch) / commit.replace("/", "_")
            folder.mkdir()
            tree = Tree(commit, folder)
            reached = {}
            for stage, level, orfs, _ in STAGES:
                reached[stage] = stage_files(tree, stage, level, orfs, variables)
            check_settings(tree, reached)
            check_signoff(tree)
            results[commit] = reached
    return results


def short(digest):
    return digest[:16] if digest else "absent"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", default="eecc626", help="release commit")
    parser.add_argument("--new", default="HEAD")
    parser.add_argument("--changed", action="store_true", help="print only the stages of make signoff whose files changed")
    parser.add_argument("--json", type=Path, help="write every stage, file and hash to this file")
    arguments = parser.parse_args()

    old = git("rev-parse", "--short", arguments.old).strip()
    new = git("rev-parse", "--short", arguments.new).strip()
    try:
        reached = analyse([old, new])
    except Unclassified as error:
        print(f"stage_scripts: {error}", file=sys.stderr)
        return 1

    hashes = {}
    report = []
    for stage, level, _, signoff in STAGES:
        paths = sorted(set(reached[old][stage]) | set(reached[new][stage]))
        files = []
        for path in paths:
            if path not in hashes:
                hashes[path] = (file_hash(old, path), file_hash(new, path))
            files.append({"path": path, old: hashes[path][0], new: hashes[path][1],
                          "changed": hashes[path][0] != hashes[path][1]})
        report.append({"stage": stage, "level": level, "make_signoff": signoff, "files": files,
                       "changed": any(entry["changed"] for entry in files)})

    if arguments.json:
        arguments.json.write_text(json.dumps({"old": old, "new": new, "stages": report}, indent=1) + "\n")
    if arguments.changed:
        for entry in report:
            if entry["changed"] and entry["make_signoff"]:
                print(entry["stage"])
        return 0

    readers = {}
    for entry in report:
        for item in entry["files"]:
            readers.setdefault(item["path"], []).append(entry["stage"])
    common = {path for path, stages in readers.items() if len(stages) == len(STAGES)}

    rows = []
    for entry in report:
        changed = [item["path"] for item in entry["files"] if item["changed"]]
        verdict = "changed" if changed else "unchanged"
        if not entry["make_signoff"]:
            verdict += ", not in make signoff"
        own = [path for path in changed if path not in common]
        shared = len(changed) - len(own)
        rows.append([entry["stage"], str(len(entry["files"])), verdict,
                     ", ".join(own + ([f"{shared} read by every stage"] if shared else [])) or "none"])
    print(f"Stages of the one-lane block, files at {old} and {new}\n")
    print(rst_table(["stage", "files", "scripts", "changed files"], rows))
    rows = []
    for path in sorted(readers):
        stages = readers[path]
        named = "every stage" if len(stages) == len(STAGES) else ", ".join(stages)
        rows.append([path, short(hashes[path][0]), short(hashes[path][1]),
                     "changed" if hashes[path][0] != hashes[path][1] else "equal", named])
    print(f"\nFiles, SHA-256 (first 16 digits)\n")
    print(rst_table(["file", old, new, "", "read by"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
