#!/usr/bin/env python3
"""Adds the static IR drop of the two levels on each rail: the top's and the worst partition's.

    check_ir.py [--signoff DIR] [--report LEVEL=FILE ...]

Each level's drop per rail is the item drop/RAIL of the ir check in the sign-off report,
DIR/LEVEL/report.json, as a share of the supply. A missing report, check or figure fails.
"""
import argparse
import json
import os
import re
import sys

TOP = "vsu"
PARTITIONS = ["vsu_splitter", "vsu_slice"]
RAILS = ["VDD", "VSS"]
LIMIT = 2.5
VALUE = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?\d+)?)\s*%")


def drops(path, level):
    """The drop per rail in percent, and what could not be read."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return {}, ["%s has no readable report %s (%s)" % (level, path, error)]
    if report.get("top") not in (None, level):
        return {}, ["%s is the report of %s, not %s" % (path, report.get("top"), level)]
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run"):
        return {}, ["%s has no ir check in %s" % (level, path)]
    found, problems = {}, []
    items = {item.get("name"): item for item in check.get("items", [])}
    if not any(name.startswith("drop/") for name in items):
        said = "; ".join(item.get("text", "")[:160] for item in check.get("items", [])) or "no items"
        return {}, ["%s has no drop figures in %s, its ir check ended %s (%s)"
                    % (level, path, check.get("status"), said)]
    for rail in RAILS:
        item = items.get("drop/" + rail)
        match = VALUE.match(item.get("text", "")) if item else None
        if not match:
            said = item.get("text", "") if item else "no item drop/%s" % rail
            problems.append("%s has no figure for %s in %s (%s)" % (level, rail, path, said[:160]))
            continue
        found[rail] = float(match.group(1))
    return found, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE")
    args = parser.parse_args()
    given = dict(item.split("=", 1) for item in args.report)
    failures = []

    figures = {}
    for level in [TOP] + PARTITIONS:
        path = given.get(level, os.path.join(args.signoff, level, "report.json"))
        figures[level], problems = drops(path, level)
        failures += problems
        shown = ", ".join("%s %.3f%%" % (rail, value) for rail, value in sorted(figures[level].items()))
        print("ir: %s %s, from %s" % (level, shown or "no figures", path))

    for rail in RAILS:
        top = figures[TOP].get(rail)
        parts = {level: figures[level][rail] for level in PARTITIONS if rail in figures[level]}
        if top is None or len(parts) < len(PARTITIONS):
            continue
        worst = max(parts, key=parts.get)
        total = top + parts[worst]
        print("ir: %s %.3f%% in the top and %.3f%% in %s, %.3f%% over both levels (at most %.1f%%)"
              % (rail, top, parts[worst], worst, total, LIMIT))
        if total > LIMIT:
            failures.append("%s drops %.3f%% over both levels, over %.1f%%" % (rail, total, LIMIT))

    for failure in failures:
        print("ir: FAIL " + failure)
    print("ir: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
