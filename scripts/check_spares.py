#!/usr/bin/env python3
"""Counts a level's spare groups in its layout and holds each to the plan.

    check_spares.py LEVEL --def LAYOUT.def [--taken FILE]

A group has every planned cell, its inputs on the group's own ties, its flops on clk with their
enable on scan_en, on a scan chain, and its cells within a few microns of one another. A spare
that a metal-only change has taken into service (named in the --taken file, one a line) has
every input off the ties instead, and a taken flop stays on clk, scan_en and its chain.
"""
import argparse
import glob
import os
import re
import sys

from check_floorplan import PLATFORM, Netlist, read_def, read_lefs

FLAVOR = "_ASAP7_75t_L"
GROUP = {
    "flop_0": "SDFHx1", "flop_1": "SDFHx1",
    "inv_0": "INVx1", "inv_1": "INVx1",
    "nand_0": "NAND2x1", "nand_1": "NAND2x1",
    "nor_0": "NOR2x1", "nor_1": "NOR2x1",
    "aoi_0": "AOI21x1", "oai_0": "OAI21x1", "xor_0": "XOR2x1",
    "tie_high": "TIEHIx1", "tie_low": "TIELOx1",
}
# inputs held high, the rest are held low
HELD_HIGH = ("nor_", "oai_")
GROUPS = {"vsu_slice": 16, "vsu_splitter": 24, "vsu": 8}
SPREAD = 10.0
NAME = re.compile(r"^spare_(\d+)_(\w+)$")


def chained_flops(design, netlist):
    """Scan flops reached from a scan_in port through SI pins and buffers, chain by chain."""
    reached = set()
    bit = 0
    while "scan_in[%d]" % bit in design["pins"]:
        net = design["pins"]["scan_in[%d]" % bit]["net"]
        for _ in range(len(design["components"]) + 1):
            following = [inst for inst, pin in netlist.sinks(net)
                         if pin == "SI" and inst != "PIN" and netlist.master(inst).startswith("SDFH")]
            if len(following) != 1 or following[0] in reached:
                break
            reached.add(following[0])
            net = netlist.net_of.get((following[0], "QN"))
        bit += 1
    return reached


def check_spares(level, design, netlist, macros, taken=()):
    failures = []
    notes = []
    components = design["components"]
    groups = {}
    for name in components:
        match = NAME.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name

    for name in taken:
        if not NAME.match(name) or name not in components:
            failures.append("taken spare %s is not a spare of the layout" % name)
    ties = set()
    for index, members in groups.items():
        ties.add(netlist.net_of.get((members.get("tie_high"), "H")))
        ties.add(netlist.net_of.get((members.get("tie_low"), "L")))

    expected = GROUPS[level]
    if sorted(groups) != list(range(expected)):
        failures.append("spare groups %s, planned %d" % (sorted(groups), expected))
    chained = chained_flops(design, netlist)

    cells = flops = 0
    area = 0.0
    for index, members in sorted(groups.items()):
        for cell, master in GROUP.items():
            if cell not in members:
                failures.append("spare group %d has no %s" % (index, cell))
            elif components[members[cell]][0] != master + FLAVOR:
                failures.append("spare %s is %s, planned %s" % (members[cell], components[members[cell]][0], master + FLAVOR))
        for cell in members:
            if cell not in GROUP:
                failures.append("spare %s is not in the plan" % members[cell])
        placed = [components[n] for n in members.values() if components[n][1] != "UNPLACED"]
        if len(placed) != len(members):
            failures.append("spare group %d has unplaced cells" % index)
        if placed:
            xs = [p[2] for p in placed]
            ys = [p[3] for p in placed]
            if max(xs) - min(xs) > SPREAD or max(ys) - min(ys) > SPREAD:
                failures.append("spare group %d spreads over %.1f by %.1f um" % (index, max(xs) - min(xs), max(ys) - min(ys)))

        high = netlist.net_of.get((members.get("tie_high"), "H"))
        low = netlist.net_of.get((members.get("tie_low"), "L"))
        for cell, name in members.items():
            master = components[name][0]
            if master not in macros:
                continue
            cells += 1
            width, height = macros[master]["size"]
            area += width * height
            pins = [pin for pin, direction in macros[master]["pins"].items()
                    if direction == "INPUT" and pin not in ("VDD", "VSS")]
            if name in taken:
                for pin in pins:
                    if pin not in ("SE", "SI") and netlist.net_of.get((name, pin)) in ties:
                        failures.append("taken spare %s input %s is still on a tie" % (name, pin))
            if master.startswith("SDFH"):
                flops += 1
                if name in taken:
                    pass
                elif netlist.net_of.get((name, "D")) != low or low is None:
                    failures.append("spare flop %s has D off its group's low tie" % name)
                source, pin = netlist.source(netlist.net_of.get((name, "SE")))
                if (source, pin) != ("PIN", "scan_en"):
                    failures.append("spare flop %s has SE off scan_en" % name)
                if netlist.domain(name) != "clk":
                    failures.append("spare flop %s is clocked by %s, not clk" % (name, netlist.domain(name)))
                if name not in chained:
                    failures.append("spare flop %s is on no scan chain" % name)
                continue
            if name in taken:
                continue
            tie = high if cell.startswith(HELD_HIGH) else low
            for pin in pins:
                if tie is None or netlist.net_of.get((name, pin)) != tie:
                    failures.append("spare %s input %s is off its group's %s tie" % (
                        name, pin, "high" if cell.startswith(HELD_HIGH) else "low"))

    notes.append("%d spare groups, %d cells, %.1f um2, %d spare flops on chains, %d cells taken into service" % (
        len(groups), cells, area, len([f for f in chained if NAME.match(f)]), len(taken)))
    return notes, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--taken", help="spares taken into service, one a line")
    args = parser.parse_args()
    taken = []
    if args.taken:
        with open(args.taken) as handle:
            taken = [line.strip() for line in handle if line.strip()]
        if not taken:
            print("check_spares: %s: FAIL %s names no spare" % (args.level, args.taken))
            return 1

    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("L", "SL")]
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    macros = read_lefs(lefs)
    design = read_def(args.layout)
    # partitions at the top are blocks without a view here, and their pins are inputs
    for master, *_ in design["components"].values():
        macros.setdefault(master, {"size": (0.0, 0.0), "block": True, "pins": {}})
    notes, failures = check_spares(args.level, design, Netlist(design, macros), macros, taken)
    for note in notes:
        print("check_spares: %s: %s" % (args.level, note))
    for failure in failures:
        print("check_spares: %s: FAIL %s" % (args.level, failure))
    print("check_spares: %s: %s, %d failed" % (args.level, "FAIL" if failures else "pass", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
