#!/usr/bin/env python3
"""Adds the static IR drop of the two levels on each rail: the top's and the worst partition's.

    check_ir.py [--signoff DIR] [--set SUFFIX] [--report LEVEL=FILE ...]

Each level's drop per rail is the item drop/RAIL of the ir check in the sign-off report,
DIR/LEVEL/report.json, as a share of the supply. A missing report, check or figure fails.
With --set _900 the reports are those of the grade's configurations (vsu_900 and so on).
The top must also have read its own set's partition runs: its levels check names their
reports, and the power that it counts for its partitions equals theirs.
"""
import argparse
import json
import os
import re
import sys

TOP = "vsu"
PARTITIONS = ["vsu_splitter", "vsu_slice"]
RAILS = ["VDD", "VSS"]
COPIES = {"vsu_splitter": 1, "vsu_slice": 4}
LIMIT = 2.5
# the top's partition power against the sum of its partitions' runs, as a share
POWER_TOLERANCE = 0.01
VALUE = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?\d+)?)\s*%")


def read(path, level):
    """The report, or the reason that it cannot be read."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, "%s has no readable report %s (%s)" % (level, path, error)
    if report.get("top") not in (None, level):
        return None, "%s is the report of %s, not %s" % (path, report.get("top"), level)
    return report, None


def drops(report, path, level):
    """The drop per rail in percent, and what could not be read."""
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


def own_set(reports, paths):
    """Failures where the top read another set's partition runs."""
    failures = []
    top = reports[TOP]
    said = {item.get("name"): item.get("text", "")
            for item in top.get("checks", {}).get("levels", {}).get("items", [])}
    for level in PARTITIONS:
        text = said.get(level)
        if text is None:
            failures.append("the top's levels check names no report of %s" % level)
        elif not text.startswith(paths[level] + " "):
            failures.append("the top read %s for %s, not its own set's %s" % (text.split()[0], level, paths[level]))
    counted = top.get("figures", {}).get("macro_power_mw")
    parts = [reports[level].get("figures", {}).get("power_mw") if reports[level] else None for level in PARTITIONS]
    if counted is None or None in parts:
        failures.append("the top's partition power or a partition's power is missing")
        return failures
    expected = sum(COPIES[level] * power for level, power in zip(PARTITIONS, parts))
    print("ir: the top counts %.2f mW for its partitions, its set's partition runs give %.2f mW"
          % (counted, expected))
    if abs(counted - expected) > POWER_TOLERANCE * expected:
        failures.append("the top counts %.2f mW for its partitions, %.1f%% off the %.2f mW of its set's runs"
                        % (counted, 100.0 * (counted - expected) / expected, expected))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--set", default="", help="suffix of the configurations' names, _900 for the grade")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE")
    args = parser.parse_args()
    given = dict(item.split("=", 1) for item in args.report)
    failures = []

    figures = {}
    reports, paths = {}, {}
    for level in [TOP] + PARTITIONS:
        path = given.get(level, os.path.join(args.signoff, level + args.set, "report.json"))
        paths[level] = path
        reports[level], problem = read(path, level)
        if problem:
            failures.append(problem)
            figures[level] = {}
        else:
            figures[level], problems = drops(reports[level], path, level)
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

    if reports[TOP] is not None:
        failures += own_set(reports, paths)

    for failure in failures:
        print("ir: FAIL " + failure)
    print("ir: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
