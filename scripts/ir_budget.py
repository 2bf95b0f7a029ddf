#!/usr/bin/env python3
"""Static IR drop of the tile and the top, added rail by rail, from each level's sign-off report."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ("VDD", "VSS")

# Specification, section Power: 3% of the SS supply per rail, shared 0.75% tile and 2.25% top
SUPPLY_MV = 630.0
LIMIT_PCT = 3.0
SHARES_PCT = {"tile": 0.75, "forcepipe": 2.25}

NUMBER = r"(-?\d+(?:\.\d+)?)"


class BudgetError(Exception):
    pass


def rail_figures(path, level):
    """{rail: drop in mV} of one level's report.json, and the report's own worst drop in mV."""
    if not os.path.isfile(path):
        raise BudgetError(f"no report {path}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise BudgetError(f"{path} is a report of {report.get('top')!r}, not of {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise BudgetError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    # A check's own figures carry their value in a table with its recording state
    figures = {key: value["value"] if isinstance(value, dict) else value for key, value in figures.items()}

    found = {}
    for key, value in figures.items():
        named = re.fullmatch(r"ir_drop_(\w+?)_(mv|pct)", key)
        if named and named.group(1) in RAILS:
            found.setdefault(named.group(1), {})[named.group(2)] = float(value)
    for item in check.get("items", []):
        parts = re.split(r"[/:]", item.get("name", ""))
        rails = [part for part in parts if part in RAILS]
        if not rails:
            continue
        text = item.get("text", "")
        millivolts = re.search(NUMBER + r"\s*mV", text)
        percent = re.search(NUMBER + r"\s*%", text)
        if not millivolts and not percent:
            raise BudgetError(f"{path}: unparsed ir item {item.get('name')!r}: {text!r}")
        if millivolts:
            found.setdefault(rails[0], {}).setdefault("mv", float(millivolts.group(1)))
        if percent:
            found.setdefault(rails[0], {}).setdefault("pct", float(percent.group(1)))

    drops = {}
    for rail in RAILS:
        values = found.get(rail)
        if not values:
            raise BudgetError(f"{path}: no IR drop of {rail}")
        drops[rail] = values["mv"] if "mv" in values else values["pct"] / 100.0 * SUPPLY_MV

    if "ir_drop_mv" not in figures and "ir_drop_pct" not in figures:
        raise BudgetError(f"{path}: no figure ir_drop_mv or ir_drop_pct")
    worst = float(figures["ir_drop_mv"]) if "ir_drop_mv" in figures else float(figures["ir_drop_pct"]) / 100.0 * SUPPLY_MV
    # The worst rail must be the report's own figure, or an item was read wrongly
    if abs(max(drops.values()) - worst) > max(0.05, 0.01 * worst):
        raise BudgetError(f"{path}: rails give {max(drops.values()):.2f} mV at worst, the report {worst:.2f} mV")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-master", default="tile", help="the tile's module (tile_dual for the derivative)")
    parser.add_argument("--top", default="forcepipe", help="the top's module (forcepipe_dual for the derivative)")
    parser.add_argument("--tile-report", help="default build/signoff/TILE_MASTER/report.json")
    parser.add_argument("--top-report", help="default build/signoff/TOP/report.json")
    arguments = parser.parse_args()

    names = {"tile": arguments.tile_master, "forcepipe": arguments.top}
    runs = os.path.join(ROOT, "build", "signoff")
    reports = {"tile": arguments.tile_report or os.path.join(runs, arguments.tile_master, "report.json"),
               "forcepipe": arguments.top_report or os.path.join(runs, arguments.top, "report.json")}
    drops = {}
    errors = []
    for level, path in reports.items():
        try:
            drops[level] = rail_figures(path, names[level])
        except (BudgetError, OSError, ValueError, TypeError, AttributeError) as error:
            errors.append(f"{names[level]}: {error}")
    if errors:
        for error in errors:
            print(f"ir_budget: {error}")
        print(f"0 passed, {len(errors)} failed")
        return 1

    limit = LIMIT_PCT / 100.0 * SUPPLY_MV
    print(f"ir_budget: tile {reports['tile']}, top {reports['forcepipe']}")
    print(f"{'rail':5} {'tile mV':>8} {'top mV':>8} {'sum mV':>8} {'sum %':>6}")
    for rail in RAILS:
        total = drops["tile"][rail] + drops["forcepipe"][rail]
        print(f"{rail:5} {drops['tile'][rail]:8.2f} {drops['forcepipe'][rail]:8.2f} {total:8.2f} "
              f"{100.0 * total / SUPPLY_MV:6.2f}")

    passed = failed = 0
    for rail in RAILS:
        results = []
        for level, share in SHARES_PCT.items():
            drop = drops[level][rail]
            results.append((drop <= share / 100.0 * SUPPLY_MV,
                            f"{rail} {names[level]} {drop:.2f} mV, its share is {share}% "
                            f"({share / 100.0 * SUPPLY_MV:.2f} mV)"))
        total = drops["tile"][rail] + drops["forcepipe"][rail]
        results.append((total <= limit, f"{rail} tile and top {total:.2f} mV, at most {LIMIT_PCT:g}% ({limit:.1f} mV)"))
        for good, text in results:
            print(("PASS " if good else "FAIL ") + text)
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
