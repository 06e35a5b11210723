#!/usr/bin/env python3
"""Reports each partition's utilization at placement and in its final database, against the
figure that release 1.0 froze it at and the released outline's own.

    check_utilization.py [LEVEL ...] [--build DIR] [--outline LEVEL=FILE] [--synth LEVEL=FILE]
                         [--placed LEVEL=FILE] [--final LEVEL=FILE]

Utilization is the area of the logic cells (no taps, fill or decap) over the core area less the
macros. The outline's figure is that of the synthesized netlist, every flop at the area of its
scan twin, in the core of BUILD/LEVEL/outline.mk. A level fails when a file is missing or a
database does not have the outline's core, since its growth would then mean nothing.
"""
import argparse
import os
import re
import sys

from layout_read import PHYSICAL, kit_lefs, logic_cell, netlist_masters, read_def, read_sizes

# release 1.0 at its freeze; the outline has stayed since
FROZEN = {"vsu_slice": 0.48, "vsu_splitter": 0.58}
ROW = 0.27


def outline_core(path):
    with open(path) as handle:
        match = re.search(r"^CORE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", handle.read(), re.M)
    if not match:
        return None
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return (x2 - x1) * (y2 - y1)


def areas(masters, sizes, scan_twins=False):
    cells = macros = 0.0
    unknown = set()
    for master in masters:
        if scan_twins:
            master = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if master not in sizes:
            unknown.add(master)
            continue
        width, height, block = sizes[master]
        if block:
            macros += width * height
        elif logic_cell(master):
            cells += width * height
        elif not PHYSICAL.match(master):
            unknown.add(master)
    return cells, macros, unknown


def database(path, sizes):
    design = read_def(path)
    if not design["rows"]:
        return None, None, None, {"no rows"}
    x1 = min(row[0] for row in design["rows"])
    x2 = max(row[2] for row in design["rows"])
    y1 = min(row[1] for row in design["rows"])
    y2 = max(row[1] for row in design["rows"]) + ROW
    cells, macros, unknown = areas([master for _, master in design["components"]], sizes)
    return (x2 - x1) * (y2 - y1), cells, macros, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=sorted(FROZEN))
    parser.add_argument("--build", default="build")
    for stage in ("outline", "synth", "placed", "final"):
        parser.add_argument("--" + stage, action="append", default=[], metavar="LEVEL=FILE")
    args = parser.parse_args()
    sizes = read_sizes(kit_lefs())
    failures = []

    for level in args.levels:
        if level not in FROZEN:
            failures.append("%s has no frozen utilization" % level)
            continue
        files = {"outline": "outline.mk", "synth": "synth.v", "placed": "placed.def", "final": "final.def"}
        for stage in files:
            given = dict(item.split("=", 1) for item in getattr(args, stage))
            files[stage] = given.get(level, os.path.join(args.build, level, files[stage]))
        missing = [path for path in files.values() if not os.path.exists(path)]
        if missing:
            failures.append("%s lacks %s" % (level, ", ".join(missing)))

        # synthesized cells on the outline
        outline = None
        if os.path.exists(files["outline"]) and os.path.exists(files["synth"]):
            core = outline_core(files["outline"])
            cells, macros, unknown = areas(netlist_masters(files["synth"]), sizes, scan_twins=True)
            if core is None or unknown:
                failures.append("%s: no core in %s, or cells of no LEF: %s"
                                % (level, files["outline"], " ".join(sorted(unknown)[:3])))
            else:
                outline = (core, cells / (core - macros))
                print("utilization: %s %.1f%% synthesized on the released outline, %.0f%% at release 1.0's freeze "
                      "(%.1f um2 of synthesized cells, flops as scan flops)"
                      % (level, 100 * outline[1], 100 * FROZEN[level], cells))

        # placement and the final database
        for stage in ("placed", "final"):
            if not os.path.exists(files[stage]):
                continue
            core, cells, macros, unknown = database(files[stage], sizes)
            if unknown:
                failures.append("%s: %s has cells of no LEF or no rows: %s"
                                % (level, files[stage], " ".join(sorted(unknown)[:3])))
                continue
            if outline and abs(core - outline[0]) > 0.5:
                failures.append("%s: the core of %s is %.1f um2, not the outline's %.1f um2"
                                % (level, files[stage], core, outline[0]))
                continue
            share = cells / (core - macros)
            growth = " (%+.1f points from the outline)" % (100 * (share - outline[1])) if outline else ""
            print("utilization: %s %s %.1f%%%s, %.1f um2 of cells in %.1f um2 of core less %.1f um2 of macros, %s"
                  % (level, stage, 100 * share, growth, cells, core, macros, files[stage]))

    for failure in failures:
        print("utilization: FAIL " + failure)
    print("utilization: %s" % ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
