#!/usr/bin/env python3
"""Writes the feed points of each level's drop analysis into its sign-off configuration.

The top is fed at its pad footprints, at points every 4 um along each M9 strap under a
footprint. A slice is fed where the top's M8 straps cross its M5 supply pins, and the splitter
at its M6 supply strap nearest each M8 strap, under each of the top's M7 straps over it. The
points come from the top's DEF, its pad list and the partitions' LEFs, so that they follow the
grid as built. With --check the configurations are only compared.
"""

import argparse
import re
import sys
from pathlib import Path

STEP = 4.0


class Failure(Exception):
    pass


def special_shapes(def_path):
    """Straps of VDD and VSS in a DEF, as (net, layer, x0, y0, x1, y1) in microns."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{def_path} has no UNITS line")
    scale = float(units.group(1))
    start, end = text.find("\nSPECIALNETS"), text.find("\nEND SPECIALNETS")
    if start < 0 or end < 0:
        raise Failure(f"{def_path} has no SPECIALNETS section")
    shapes, net = [], None
    pattern = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    for line in text[start:end].splitlines():
        named = re.match(r"\s*- (\S+)", line)
        if named:
            net = named.group(1)
        found = pattern.search(line)
        if found and net in ("VDD", "VSS"):
            layer, width, x0, y0, x1, y1 = found.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            shapes.append((net, layer) + tuple(value / scale for value in box))
    if not shapes:
        raise Failure(f"{def_path} has no supply straps")
    return shapes, text, scale


def placement(text, scale, instance):
    found = re.search(rf"- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", text)
    if not found:
        raise Failure(f"no unturned placement of {instance} in the top's DEF")
    return int(found.group(1)) / scale, int(found.group(2)) / scale


def lef_pins(lef_path, macro):
    """Supply pin rectangles of a macro, as (net, layer, x0, y0, x1, y1)."""
    text = Path(lef_path).read_text()
    body = re.search(rf"MACRO {macro}\b(.*?)END {macro}\b", text, re.S)
    if not body:
        raise Failure(f"{lef_path} has no macro {macro}")
    pins = []
    for net in ("VDD", "VSS"):
        pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", body.group(1), re.S)
        if not pin:
            raise Failure(f"{macro} has no pin {net}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((net, layer) + tuple(float(word) for word in words[1:5]))
    return pins


def pads(path):
    footprints = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0] not in ("VDD", "VSS"):
            raise Failure(f"{path}: cannot read '{line}'")
        footprints.append((words[0], float(words[1]), float(words[2]), float(words[3])))
    if not footprints:
        raise Failure(f"{path} lists no pad")
    return footprints


def top_points(shapes, footprints):
    points = {"VDD": [], "VSS": []}
    for net, x, y, size in footprints:
        straps = [shape for shape in shapes if shape[0] == net and shape[1] == "M9"
                  and abs((shape[2] + shape[4]) / 2 - x) <= size / 2]
        if not straps:
            raise Failure(f"no M9 strap of {net} under the pad at ({x:.3f}, {y:.3f})")
        for strap in sorted(straps, key=lambda shape: shape[2]):
            centre = (strap[2] + strap[4]) / 2
            along = y - size / 2
            while along <= y + size / 2 + 1e-6:
                points[net].append(("M9", round(centre, 3), round(along, 3)))
                along += STEP
    return points


def m8_straps(shapes, die_width):
    return [shape for shape in shapes if shape[1] == "M8" and shape[4] - shape[2] > die_width / 2]


def slice_points(shapes, pins, origin, die_width):
    x0, y0 = origin
    points = {"VDD": [], "VSS": []}
    for net, layer, px0, py0, px1, py1 in pins:
        if layer != "M5":
            raise Failure(f"a slice supply pin of {net} lies on {layer}, not M5")
        for strap in m8_straps(shapes, die_width):
            centre = (strap[3] + strap[5]) / 2 - y0
            if strap[0] == net and py0 <= centre <= py1:
                points[net].append(("M5", round((px0 + px1) / 2, 3), round(centre, 3)))
    return points


def splitter_points(shapes, pins, origin, width, die_width):
    x0, y0 = origin
    points = {"VDD": [], "VSS": []}
    for net in ("VDD", "VSS"):
        columns = sorted({round((shape[2] + shape[4]) / 2, 3) for shape in shapes
                          if shape[0] == net and shape[1] == "M7" and x0 < (shape[2] + shape[4]) / 2 < x0 + width})
        if not columns:
            raise Failure(f"no M7 strap of {net} over the splitter")
        rows = [pin for pin in pins if pin[0] == net and pin[1] == "M6"]
        if not rows:
            raise Failure(f"the splitter has no M6 supply pin of {net}")
        for strap in m8_straps(shapes, die_width):
            if strap[0] != net:
                continue
            centre = (strap[3] + strap[5]) / 2 - y0
            nearest = min(rows, key=lambda pin: abs((pin[3] + pin[5]) / 2 - centre))
            if abs((nearest[3] + nearest[5]) / 2 - centre) > 12.5:
                continue
            for column in columns:
                points[net].append(("M6", round(column - x0, 3), round((nearest[3] + nearest[5]) / 2, 3)))
    return points


def power_block(points):
    lines = []
    for net in ("VDD", "VSS"):
        if not points[net]:
            raise Failure(f"no feed point for {net}")
        lines.append(f"sources.{net} = [")
        rows = {}
        for layer, x, y in sorted(set(points[net]), key=lambda point: (point[2], point[1])):
            rows.setdefault(y, []).append(f'["{layer}", {x:g}, {y:g}]')
        for y in sorted(rows):
            lines.append("  " + ", ".join(rows[y]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def replace_block(path, block, check):
    text = Path(path).read_text()
    found = re.search(r"(?<=\n)sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]\n", text, re.S)
    if not found or text.rfind("\n[", 0, found.start()) != text.rfind("\n[power]\n", 0, found.start()):
        raise Failure(f"{path} has no [power] table with sources.VDD and sources.VSS")
    if found.group(0) == block:
        return True
    if not check:
        Path(path).write_text(text[:found.start()] + block + text[found.end():])
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the top with its grid")
    parser.add_argument("--pads", required=True, help="the top's pad footprints")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--splitter-lef", required=True)
    parser.add_argument("--top", action="append", help="default: signoff/vsu.toml and signoff/vsu_900.toml")
    parser.add_argument("--slice", action="append", help="default: the slice's configurations of both sets")
    parser.add_argument("--splitter", action="append", help="default: the splitter's configurations of both sets")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    arguments = parser.parse_args()
    try:
        shapes, text, scale = special_shapes(arguments.def_path)
        die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
        if not die:
            raise Failure(f"{arguments.def_path} has no DIEAREA from the origin")
        die_width = int(die.group(1)) / scale
        slice_pins = lef_pins(arguments.slice_lef, "vsu_slice")
        splitter_pins = lef_pins(arguments.splitter_lef, "vsu_splitter")
        splitter_size = re.search(r"SIZE ([\d.]+) BY", re.search(r"MACRO vsu_splitter\b(.*?)END vsu_splitter\b",
                                                                   Path(arguments.splitter_lef).read_text(), re.S).group(1))
        top_block = power_block(top_points(shapes, pads(arguments.pads)))
        slice_block = power_block(slice_points(shapes, slice_pins, placement(text, scale, "u_slice_0"), die_width))
        splitter_block = power_block(splitter_points(shapes, splitter_pins, placement(text, scale, "u_splitter"),
                                                     float(splitter_size.group(1)), die_width))
        blocks = {}
        for paths, block, level in ((arguments.top, top_block, "vsu"), (arguments.slice, slice_block, "vsu_slice"),
                                    (arguments.splitter, splitter_block, "vsu_splitter")):
            for path in paths or [f"signoff/{level}.toml", f"signoff/{level}_900.toml"]:
                blocks[path] = block
        stale = [path for path, block in blocks.items() if not replace_block(path, block, arguments.check)]
    except (Failure, OSError) as error:
        print(f"power_sources: FAIL {error}")
        return 1
    for path, block in blocks.items():
        count = block.count('["')
        state = "differs from the grid" if path in stale else "matches the grid"
        if not arguments.check and path in stale:
            state = "written"
        print(f"power_sources: {path} {count} feed points, {state}")
    if arguments.check and stale:
        print("power_sources: FAIL feed points differ from the grid as built; run make power-sources")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
