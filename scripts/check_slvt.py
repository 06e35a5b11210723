#!/usr/bin/env python3
"""Holds the SLVT share of the unit's logic cells, every copy of a partition counted, to a quarter.

    check_slvt.py [--build DIR] [--netlist LEVEL=FILE ...]

Each level is read from BUILD/LEVEL/final.v, or from BUILD/LEVEL/placed.def where the level is
not routed yet. --netlist gives a level's netlist or DEF in their place. The copies of each
partition are counted from the top's netlist.
"""
import argparse
import os
import sys

from layout_read import SLVT, logic_cell, netlist_masters, read_def

TOP = "vsu"
PARTITIONS = ["vsu_splitter", "vsu_slice"]
SHARE = 0.25


def masters_of(path):
    if path.endswith(".def"):
        return [master for _, master in read_def(path)["components"]]
    return netlist_masters(path)


def source(build, level, given):
    if level in given:
        return given[level], "given file"
    final = os.path.join(build, level, "final.v")
    placed = os.path.join(build, level, "placed.def")
    if os.path.exists(final):
        return final, "final netlist"
    if os.path.exists(placed):
        return placed, "placed DEF (no final netlist yet)"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    args = parser.parse_args()
    given = dict(item.split("=", 1) for item in args.netlist)
    failures = []

    # each level's own cells
    counts = {}
    copies = {}
    for level in [TOP] + PARTITIONS:
        path, kind = source(args.build, level, given)
        if path is None:
            failures.append("%s has neither final.v nor placed.def in %s" % (level, os.path.join(args.build, level)))
            continue
        masters = masters_of(path)
        cells = [master for master in masters if logic_cell(master)]
        slvt = sum(1 for master in cells if SLVT.search(master))
        counts[level] = (len(cells), slvt)
        if level == TOP:
            copies = {partition: masters.count(partition) for partition in PARTITIONS}
        if not cells:
            failures.append("%s has no logic cell in %s" % (level, path))
        share = 100.0 * slvt / max(len(cells), 1)
        print("slvt: %s: %d cells, %d SLVT, %.1f%%, from the %s %s" % (level, len(cells), slvt, share, kind, path))

    # the unit
    if not failures:
        for partition in PARTITIONS:
            if copies[partition] == 0:
                failures.append("the top holds no %s" % partition)
        cells = counts[TOP][0] + sum(copies[p] * counts[p][0] for p in PARTITIONS)
        slvt = counts[TOP][1] + sum(copies[p] * counts[p][1] for p in PARTITIONS)
        share = slvt / max(cells, 1)
        held = " and ".join("%d %s" % (copies[p], p) for p in PARTITIONS)
        print("slvt: unit, the top with %s: %d cells, %d SLVT, %.1f%% (at most %.0f%%)"
              % (held, cells, slvt, 100 * share, 100 * SHARE))
        if share > SHARE:
            failures.append("%.1f%% of the unit's cells are SLVT, over %.0f%%" % (100 * share, 100 * SHARE))
    for failure in failures:
        print("slvt: FAIL " + failure)
    print("slvt: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
