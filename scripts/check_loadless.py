#!/usr/bin/env python3
"""Fails a level's layout on any cell whose outputs drive nothing.

    check_loadless.py LEVEL --def LAYOUT.def [--lef VIEW.lef ...]

A load is an input of a cell or an output port. A cell none of whose outputs has a load is named
on a FAIL line, unless it is a spare of the plan, left open on purpose for a metal-only change.
The cells that pass without feeding the logic are counted by class: taps, fill and decap, which
have no output, the spares, the ties that hold spares alone, the cells that drive ports alone,
and the cells with an open output beside a loaded one, such as a full adder whose sum alone is
used. --lef adds the views of blocks that the kit lacks, such as the partitions under the top.
"""
import argparse
import glob
import os
import re
import sys
from collections import Counter

from check_floorplan import PLATFORM, Netlist, read_def, read_lefs
from check_spares import FLAVOR, GROUP, NAME
from layout_read import PHYSICAL

LEVELS = ("vsu_slice", "vsu_splitter", "vsu")
TIE = re.compile(r"^TIE(HI|LO)")
CLASSES = ("taps, fill and decap", "spares without a load", "ties that hold spares alone",
           "cells that drive ports alone", "cells with an open output beside a loaded one")


def spare(name, master):
    match = NAME.match(name)
    return bool(match) and GROUP.get(match.group(2), "") + FLAVOR == master


def unreadable(design, macros):
    """What the layout names and the views lack, since a cell read wrong would pass unseen."""
    problems = []
    for name, (master, *_) in sorted(design["components"].items()):
        if master not in macros:
            problems.append("cell %s is a %s, which no LEF gives" % (name, master))
    for net, connections in sorted(design["nets"].items()):
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in design["pins"]:
                    problems.append("net %s names port %s, which the layout has not" % (net, pin))
            elif inst not in design["components"]:
                problems.append("net %s names cell %s, which the layout has not" % (net, inst))
            elif design["components"][inst][0] in macros and pin not in macros[design["components"][inst][0]]["pins"]:
                problems.append("net %s names pin %s of %s, which its LEF has not" % (net, pin, inst))
    return problems


def check_loadless(design, netlist, macros):
    failures = []
    classes = dict.fromkeys(CLASSES, 0)
    open_beside = Counter()
    judged = 0
    for name, (master, *_) in sorted(design["components"].items()):
        if PHYSICAL.match(master):
            classes["taps, fill and decap"] += 1
            continue
        outputs = sorted(pin for pin, direction in macros[master]["pins"].items() if direction == "OUTPUT")
        if not outputs:
            continue
        judged += 1
        loads = {pin: netlist.loads.get(netlist.net_of.get((name, pin)), []) for pin in outputs}
        loaded = [pin for pin in outputs if loads[pin]]
        if not loaded:
            if spare(name, master):
                classes["spares without a load"] += 1
            else:
                failures.append("%s (%s) drives nothing from %s" % (name, master, " ".join(outputs)))
            continue

        sinks = [inst for pin in loaded for inst, _ in loads[pin]]
        if all(inst == "PIN" for inst in sinks):
            classes["cells that drive ports alone"] += 1
        elif TIE.match(master) and all(inst != "PIN" and spare(inst, design["components"][inst][0]) for inst in sinks):
            classes["ties that hold spares alone"] += 1
        if len(loaded) < len(outputs):
            classes["cells with an open output beside a loaded one"] += 1
        for pin in outputs:
            if pin not in loaded:
                open_beside[(master, pin)] += 1
    return judged, classes, open_beside, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[], help="views of blocks that the kit lacks")
    args = parser.parse_args()
    prefix = "check_loadless: %s:" % args.level

    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("L", "SL")]
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")) + args.lef
    missing = [path for path in [args.layout] + lefs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print("%s FAIL no file %s" % (prefix, path))
        print("%s FAIL, %d failed" % (prefix, len(missing)))
        return 1
    macros = read_lefs(lefs)
    design = read_def(args.layout)

    failures = unreadable(design, macros)
    if not design["components"] or not design["nets"]:
        failures.append("%s has no components or no nets" % args.layout)
    if not failures:
        judged, classes, open_beside, failures = check_loadless(design, Netlist(design, macros), macros)
        print("%s %d cells with an output in %s, %d without a load" % (prefix, judged, args.layout, len(failures)))
        for label, count in classes.items():
            print("%s passed as %s: %d" % (prefix, label, count))
        for (master, pin), count in sorted(open_beside.items()):
            print("%s open %s of %s: %d" % (prefix, pin, master, count))
    for failure in failures:
        print("%s FAIL %s" % (prefix, failure))
    print("%s %s, %d failed" % (prefix, "FAIL" if failures else "pass", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
