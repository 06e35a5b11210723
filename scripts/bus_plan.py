#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

M6_PITCH = 0.064
M6_OFFSET = 0.016
M6_WIDTH = 0.032
M6_SPACING = 0.032
SLICES = 4


def read_lanes():
    with open(os.path.join(ROOT, "rtl", "vsu_config.vh")) as handle:
        return int(re.search(r"`define\s+VSU_LANES\s+(\d+)", handle.read()).group(1))


LANES = read_lanes()

PLANNED = {
    "VSU_MARGIN": 5.0,
    "VSU_CHANNEL": 10.0,
    "VSU_EAST": 16.0,
    "VSU_M8_PITCH": 20.0,
    "VSU_M8_WIDTH": 1.6,
    "VSU_M8_SPACING": 1.0,
    "VSU_M8_OFFSET": 13.42,
}
PLANNED_SLICE = (100.0, 140.0)
PLANNED_SPLITTER = (40.0, 140.0)

SHARED_BROADCAST = [
    ("bc_valid", 1), ("bc_tag", 5), ("bc_unit", 1), ("bc_eew", 2),
    ("bc_rot", 6), ("bc_data", 512), ("bc_mask", 64), ("bc_lane", 12 * LANES),
]
SLICE_BROADCAST = [
    ("bc_hit", 1), ("bc_new", 1), ("bc_close", 1), ("bc_upper", 1),
    ("bc_addr", 42), ("bc_first", 11), ("bc_last", 11),
]
FAULT = [("fb_valid", 1), ("fb_trim", 1), ("fb_lo", 6), ("fb_hi", 6)]
DRAIN = [("dr_valid", 1), ("dr_addr", 42), ("dr_be", 64), ("dr_data", 512)]
HEAD = [
    ("hd_valid", 1), ("hd_ready", 1), ("hd_full", 1), ("hd_tag", 5),
    ("hd_first", 11), ("hd_last", 11),
    ("gnt_valid", 1), ("gnt_trim", 1), ("gnt_drop", 1),
]
PROGRESS = [
    ("cp_valid", 1), ("cp_tag", 5), ("cp_passed", 12), ("cp_end", 1),
    ("cp_status", 2), ("cp_lines", 11),
]
CREDIT = [("cr_slot", 1), ("cr_park", 1)]
COMPLETION = [("flt_valid", 1)]
RING = [
    ("ring_in_valid", 1), ("ring_in_write", 1), ("ring_in_addr", 8), ("ring_in_data", 32),
    ("ring_in_done", 1), ("ring_in_error", 1),
]


def width(fields):
    return sum(bits for _, bits in fields)


def read_config(path):
    values = dict(PLANNED)
    pattern = re.compile(r"^\s*export\s+(VSU_[A-Z0-9_]+)\s*\??=\s*([0-9.]+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def read_lef(path, name):
    if not path or not os.path.exists(path):
        return None
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "pins": {}} if words[1] == name else None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["width"] = float(words[1])
                macro["height"] = float(words[3])
            elif words[0] == "PIN":
                pin = {"rects": [], "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == name:
                    return macro
    return macro


def pin_bits(macro):
    counts = {}
    for name, pin in macro["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        base = name.split("[")[0]
        counts[base] = counts.get(base, 0) + 1
    return counts


def read_pairs(path):
    if not path or not os.path.exists(path):
        return None
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                values[words[0]] = [float(word) for word in words[1:]]
    return values


def snap(value, grid):
    # partitions stand on the grids of flow/vsu/plan.tcl
    return round(value / grid) * grid


class Floorplan:
    def __init__(self, config, slice_macro, splitter_macro, placed, straps):
        self.config = config
        self.placed = placed is not None
        if placed:
            self.margin = config["VSU_MARGIN"]
            self.bottom = placed["bottom"][0]
            self.top = placed["top"][0]
            self.partition_height = placed["partition_height"][0]
            self.width = placed["width"][0]
            self.height = placed["height"][0]
            self.splitter = placed["u_splitter"]
            self.slices = [placed[f"u_slice_{index}"] for index in range(SLICES)]
            self.channels = [placed[f"c{index}"] for index in range(SLICES)]
            self.east = placed["east"]
        else:
            slice_size = (slice_macro["width"], slice_macro["height"]) if slice_macro else PLANNED_SLICE
            splitter_size = ((splitter_macro["width"], splitter_macro["height"])
                             if splitter_macro else PLANNED_SPLITTER)
            self.margin = config["VSU_MARGIN"]
            self.partition_height = max(slice_size[1], splitter_size[1])
            self.bottom = snap(self.margin, 0.192)
            self.top = self.bottom + self.partition_height
            x = snap(self.margin, 0.432)
            self.splitter = [x, self.bottom, *splitter_size]
            x += splitter_size[0]
            self.slices = []
            self.channels = []
            for _ in range(SLICES):
                slice_x = snap(x + config["VSU_CHANNEL"], 0.432)
                self.channels.append([x, slice_x])
                self.slices.append([slice_x, self.bottom, *slice_size])
                x = slice_x + slice_size[0]
            self.east = [x, math.ceil((x + config["VSU_EAST"]) / 0.054) * 0.054]
            self.width = self.east[1]
            self.height = math.ceil((self.top + self.margin) / 0.27) * 0.27
        self.built_straps = straps is not None
        self.straps = straps if straps is not None else self.planned_straps()

    def planned_straps(self):
        pitch = self.config["VSU_M8_PITCH"]
        strap = self.config["VSU_M8_WIDTH"]
        spacing = self.config["VSU_M8_SPACING"]
        straps = []
        centre = self.config["VSU_M8_OFFSET"]
        while centre + 1.5 * strap + spacing < self.height:
            for middle in (centre, centre + strap + spacing):
                straps.append((round(middle - strap / 2, 4), round(middle + strap / 2, 4)))
            centre += pitch
        return sorted(straps)


def read_straps(path):
    if not path or not os.path.exists(path):
        return None
    straps = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                straps.append((round(float(words[1]), 4), round(float(words[2]), 4)))
    return sorted(set(straps))


def m6_tracks(bottom, top):
    first = math.ceil((bottom - M6_OFFSET) / M6_PITCH)
    last = math.floor((top - M6_OFFSET) / M6_PITCH)
    return [round(M6_OFFSET + index * M6_PITCH, 4) for index in range(first, last + 1)]


def capacity(plan):
    reach = M6_SPACING + M6_WIDTH / 2
    tracks = m6_tracks(plan.bottom, plan.top)
    free = [track for track in tracks
            if not any(low - reach < track < high + reach for low, high in plan.straps)]
    inside = [strap for strap in plan.straps if strap[0] < plan.top and strap[1] > plan.bottom]
    return tracks, free, inside


class Bus:
    def __init__(self, name, fields, source, sink, layer, stations, spans, copies=None, timing=(), pins=()):
        self.name = name
        self.fields = fields
        self.source = source
        self.sink = sink
        self.layer = layer
        self.stations = stations
        self.spans = spans
        self.copies = copies
        self.timing = timing
        self.pins = pins

    def bits(self):
        return width(self.fields) * (len(self.copies) if self.copies else 1)

    def bits_over(self, index):
        if self.copies:
            return width(self.fields) * sum(index in spans for spans in self.copies.values())
        return width(self.fields) if index in self.spans else 0


def bus_list():
    return [
        Bus("bc_ shared", SHARED_BROADCAST, "splitter broadcast register",
            "input station of every slice", "M6", "repeaters in c0, c1 and c2", {0, 1, 2},
            timing=[f"bc_ to slice {index}" for index in range(SLICES)],
            pins=[("u_splitter", SHARED_BROADCAST, "out")]),
        Bus("bc_ own", SLICE_BROADCAST, "splitter broadcast register",
            "input station of its slice", "M6", "repeaters in the channels up to its slice", None,
            {index: set(range(index)) for index in range(SLICES)},
            timing=[f"bc_ to slice {index}" for index in range(SLICES)],
            pins=[("u_splitter", SLICE_BROADCAST, "out")]),
        Bus("fb_", FAULT, "splitter fault broadcast register", "fault register of every slice",
            "M6", "repeaters in c0, c1 and c2", {0, 1, 2}, timing=["fb_ to the slices"],
            pins=[("u_splitter", FAULT, "out")]),
        Bus("dr_", DRAIN, "drain register of each slice", "L2 register in the east region",
            "M6", "one drain station in each of c0 to c3", {0, 1, 2, 3},
            timing=[f"dr_ from slice {index}" for index in range(SLICES)],
            pins=[("u_slice_*", DRAIN, "out")] + CHAIN),
        Bus("hd_, gnt_", HEAD, "head register of each slice",
            "arbiter in c2, and back in the same cycle", "M6, M7 across the channels", "none",
            None, {0: {0, 1}, 1: {1}, 2: set(), 3: {2}},
            timing=[f"hd_ to gnt_, slice {index}" for index in range(SLICES)],
            pins=[("u_slice_*", HEAD[:6], "out"), ("u_slice_*", HEAD[6:], "in")]),
        Bus("cp_", PROGRESS, "splitter progress register", "arbiter in c2", "M6",
            "one register in c1", {0, 1}, timing=["cp_ to c1"], pins=[("u_splitter", PROGRESS, "out")]),
        Bus("cr_", CREDIT, "credit register of each slice", "splitter credit counters",
            "M6", "none", None, {index: set(range(index)) for index in range(SLICES)},
            timing=["cr_ to the splitter"], pins=[("u_slice_*", CREDIT, "out")]),
        Bus("flt_", COMPLETION, "arbiter report register", "splitter held count",
            "M6", "none", {0, 1}, timing=["flt_ to the splitter"], pins=[("u_splitter", COMPLETION, "in")]),
        Bus("ring_", RING, "ring node of each partition", "next ring node on ring_clk",
            "M4 and M6 in the south margin", "none between the nodes", set(),
            pins=[("u_*", RING_OUT, "out")]),
    ]


def assign_tracks(plan, buses):
    # south to north: byte enables and masks, then each data byte with its
    # drain and broadcast bits side by side, then the control fields
    _, free, _ = capacity(plan)
    order = []
    for byte in range(64):
        order += [("dr_be", byte), ("bc_mask", byte)]
    for byte in range(64):
        order += [("dr_data", 8 * byte + bit) for bit in range(8)]
        order += [("bc_data", 8 * byte + bit) for bit in range(8)]
    done = {"dr_be", "bc_mask", "dr_data", "bc_data"}
    for bus in buses:
        if bus.name == "ring_":
            continue
        for copy in (sorted(bus.copies, reverse=True) if bus.copies else [None]):
            for name, bits in bus.fields:
                if name in done:
                    continue
                key = name if copy is None else f"{name}@{copy}"
                order += [(key, bit) for bit in range(bits)]
    if len(order) > len(free):
        return None, order
    start = (len(free) - len(order)) // 2
    return {signal: free[start + index] for index, signal in enumerate(order)}, order


def pin_copy(buses, name):
    # the copy that crosses no slice, so that no other copy passes its pin
    for bus in buses:
        if bus.copies and name in dict(bus.fields):
            return min(bus.copies, key=lambda copy: (len(bus.copies[copy]), copy))
    return None


def slice_pin_y(tracks, buses, name, bit):
    copy = pin_copy(buses, name)
    if copy is None:
        return tracks.get((name, bit))
    return tracks[(f"{name}@{copy}", bit)]


def partition_pins(plan, tracks, buses, partition):
    sizes = dict(SHARED_BROADCAST + SLICE_BROADCAST + FAULT + DRAIN + HEAD + CREDIT
                 + PROGRESS + COMPLETION)
    pins = []
    for (name, bit), y in sorted(tracks.items(), key=lambda item: item[1]):
        base, _, copy = name.partition("@")
        size = sizes[base]
        if partition == "vsu_slice":
            if base in dict(PROGRESS + COMPLETION):
                continue
            if copy and y != slice_pin_y(tracks, buses, base, bit):
                continue
            pin = base if size == 1 else f"{base}[{bit}]"
        else:
            if base in dict(DRAIN + HEAD):
                continue
            copies = SLICES if copy else 1
            index = int(copy) * size + bit if copy else bit
            pin = base if size * copies == 1 else f"{base}[{index}]"
        pins.append((pin, y - plan.bottom))
    return pins


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def worst(bus, slacks):
    found = [slacks[name] for name in bus.timing if name in slacks]
    if not found:
        return "not timed"
    return f"{min(found):.0f}"


def read_route(path):
    if not path or not os.path.exists(path):
        return None
    layers = {}
    final = False
    with open(path) as handle:
        for line in handle:
            if "Final congestion report" in line:
                final = True
            words = line.split()
            if final and len(words) >= 8 and re.match(r"^M[0-9]$", words[0]):
                layers[words[0]] = {"resource": int(words[1]), "demand": int(words[2]),
                                    "usage": words[3], "overflow": int(words[-1])}
    return layers or None


CELL_LEFS = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                          f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
THROUGH = re.compile(r"^(BUF|HB[0-9]|CKBUF|INV|CKINV)")
REGISTER = re.compile(r"^(SDFH|DFF)")
LAYER_SHARE = 0.05
RING_OUT = [(name.replace("ring_in_", "ring_out_"), bits) for name, bits in RING]

# the drain chain, each station to the next and the last to the L2 register
CHAIN = [("u_drain_0", None, "out", "u_drain_1"), ("u_drain_1", None, "out", "u_drain_2"),
         ("u_drain_2", None, "out", "u_drain_3"), ("u_drain_3", None, "out", "u_l2")]
STATIONS = [
    ("u_drain_0", "drain station 0", "c0", [("u_slice_0", DRAIN, "out")], ["dr_ from slice 0"]),
    ("u_drain_1", "drain station 1", "c1", [("u_slice_1", DRAIN, "out"), CHAIN[0]], ["dr_ from slice 1"]),
    ("u_drain_2", "drain station 2", "c2", [("u_slice_2", DRAIN, "out"), CHAIN[1]], ["dr_ from slice 2"]),
    ("u_drain_3", "drain station 3", "c3", [("u_slice_3", DRAIN, "out"), CHAIN[2]], ["dr_ from slice 3"]),
    ("u_cp_station", "``cp_`` register", "c1", [("u_splitter", PROGRESS, "out")], ["cp_ to c1"]),
    ("u_arbiter", "arbiter", "c2", [("u_slice_*", HEAD[:6], "out"), ("u_slice_*", HEAD[6:], "in")],
     [f"hd_ to gnt_, slice {index}" for index in range(SLICES)]),
    ("u_report", "end records and report pipeline", "north margin", [("u_splitter", COMPLETION, "in")],
     ["flt_ to the splitter"]),
    ("u_l2", "L2 register and credit counter", "east region", [CHAIN[3]], []),
    ("u_ring", "ring node", "south margin", [("u_slice_3", RING_OUT, "out")], []),
]


def read_cell_pins(paths):
    pins = {}
    macro = pin = None
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
    return pins


class Routed:
    """Cells, connections and signal wires of a routed DEF, in um."""

    def __init__(self, path, cell_pins):
        self.path = path
        self.cell_pins = cell_pins
        self.components = {}
        self.loads = {}
        self.driver = {}
        self.net_of = {}
        self.lengths = {}
        self.m6 = []
        self.via_pads = {}
        self.pads = []
        self.scale = 1000.0
        section, statement = None, []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                statement += words
                if words[-1] != ";":
                    continue
                if section == "VIAS":
                    self.via(statement)
                elif section == "COMPONENTS":
                    self.component(statement)
                elif section == "SPECIALNETS":
                    self.supply(statement)
                else:
                    self.net(statement)
                statement = []

    def via(self, words):
        """The M6 box of each via that joins M5 to M6, in um from its origin."""
        layers = {}
        for index, word in enumerate(words):
            if word == "RECT" and index + 9 < len(words):
                layers.setdefault(words[index + 1], (float(words[index + 4]) / self.scale,
                                                     float(words[index + 8]) / self.scale))
        if "LAYERS" in words:
            at = words.index("LAYERS")
            if words[at + 1] == "M5" and words[at + 3] == "M6":
                if any(key in words for key in ("ORIGIN", "OFFSET", "PATTERN")):
                    raise SystemExit(f"bus plan: via {words[1]} has an origin, offset or pattern that is not read")
                rows = int(words[words.index("ROWCOL") + 1])
                cut = float(words[words.index("CUTSIZE") + 2])
                spacing = float(words[words.index("CUTSPACING") + 2])
                enclosure = float(words[words.index("ENCLOSURE") + 4])
                half = (rows * cut + (rows - 1) * spacing) / 2 + enclosure
                layers["M5"], layers["M6"] = None, (-half / self.scale, half / self.scale)
        if "M5" in layers and "M6" in layers:
            self.via_pads[words[1]] = layers["M6"]

    def supply(self, words):
        """The M6 pads of the stacked vias from M5 on the supply nets, as (x, low y, high y)."""
        if words[1] not in ("VDD", "VSS"):
            return
        for index, word in enumerate(words):
            if word in self.via_pads and index >= 4 and words[index - 1] == ")":
                x, y = float(words[index - 3]) / self.scale, float(words[index - 2]) / self.scale
                low, high = self.via_pads[word]
                self.pads.append((x, round(y + low, 4), round(y + high, 4)))

    def component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                x, y = float(words[index + 2]) / self.scale, float(words[index + 3]) / self.scale
                self.components[words[1]] = (words[2], x, y)
                return
        self.components[words[1]] = (words[2], None, None)

    def net(self, words):
        name = words[1]
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            inst, pin = words[index + 1], words[index + 2]
            index += 4
            if inst == "PIN":
                continue
            self.net_of[(inst, pin)] = name
            master = self.components.get(inst, ("",))[0]
            if self.cell_pins.get(master, {}).get(pin) == "OUTPUT":
                self.driver[name] = (inst, pin)
            else:
                self.loads.setdefault(name, []).append((inst, pin))
        lengths = self.lengths.setdefault(name, {})
        layer, last, skip = None, None, False
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer, last = words[index + 1], None
                index += 2
                continue
            if word in ("RECT", "VIRTUAL"):
                skip = True
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                if skip:
                    skip = False
                    continue
                x = last[0] if values[0] == "*" else float(values[0]) / self.scale
                y = last[1] if values[1] == "*" else float(values[1]) / self.scale
                if last is not None and layer:
                    lengths[layer] = lengths.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
                    if layer == "M6" and y == last[1] and x != last[0]:
                        self.m6.append((name, round(y, 4), min(x, last[0]), max(x, last[0])))
                last = (x, y)
                continue
            index += 1

    def through(self, inst):
        return bool(THROUGH.match(self.components.get(inst, ("",))[0]))

    def downstream(self, net):
        """The nets of a tree through buffers and inverters, and its repeaters."""
        nets, repeaters, todo = [], [], [net]
        while todo:
            net = todo.pop()
            nets.append(net)
            for inst, pin in self.loads.get(net, []):
                if self.through(inst) and pin == "A" and (inst, "Y") in self.net_of:
                    repeaters.append(inst)
                    todo.append(self.net_of[(inst, "Y")])
        return nets, repeaters

    def upstream(self, net):
        for _ in range(64):
            inst, _ = self.driver.get(net, (None, None))
            if inst is None or not self.through(inst) or (inst, "A") not in self.net_of:
                return net
            net = self.net_of[(inst, "A")]
        return net

    def bus_nets(self, pins):
        """The nets and repeaters between the given partition or station pins and their far ends."""
        nets, repeaters = set(), set()
        for pattern, fields, direction, *reach in pins:
            names = {name for name, _ in fields} if fields else None
            for (inst, pin), net in self.net_of.items():
                if not fnmatch.fnmatchcase(inst.split(".")[0], pattern):
                    continue
                if names is not None and pin.split("[")[0] not in names:
                    continue
                if names is None and self.driver.get(net) != (inst, pin):
                    continue
                root = net if direction == "out" else self.upstream(net)
                found, through = self.downstream(root)
                if reach and not any(inst.startswith(reach[0] + ".") for net in found
                                     for inst, _ in self.loads.get(net, [])):
                    continue
                nets.update(found)
                repeaters.update(through)
        return nets, repeaters

    def layers(self, nets):
        total = {}
        for net in nets:
            for layer, length in self.lengths.get(net, {}).items():
                total[layer] = total.get(layer, 0.0) + length
        length = sum(total.values())
        if not length:
            return "no wires"
        shares = sorted(((value / length, layer) for layer, value in total.items()), reverse=True)
        return ", ".join(f"{layer} {100 * share:.0f}%" for share, layer in shares if share >= LAYER_SHARE)


def region_of(plan, x, y):
    if y < plan.bottom:
        return "south margin"
    if y > plan.top:
        return "north margin"
    for index, (low, high) in enumerate(plan.channels):
        if low <= x < high:
            return f"c{index}"
    if x >= plan.east[0]:
        return "east region"
    if x < plan.splitter[0]:
        return "west margin"
    return "over a partition"


def routed_stations(plan, routed, slacks):
    rows, failures = [], []
    for name, held, region, pins, timing in STATIONS:
        registers = [(x, y) for inst, (master, x, y) in routed.components.items()
                     if inst.startswith(name + ".") and REGISTER.match(master) and x is not None]
        if not registers:
            failures.append(f"no register of {name} in {routed.path}")
            continue
        outside = sum(region_of(plan, x, y) != region for x, y in registers)
        xs, ys = [x for x, _ in registers], [y for _, y in registers]
        place = f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}"
        nets, _ = routed.bus_nets(pins)
        found = [slacks[path] for path in timing if path in slacks]
        if timing and len(found) < len(timing):
            failures.append(f"no routed slack of {', '.join(p for p in timing if p not in slacks)}")
        slack = f"{min(found):.0f}" if found else "not timed"
        rows.append([f"{held} (``{name}``)", region, place, f"{outside} of {len(registers)}",
                     routed.layers(nets), slack])
    repeaters = {}
    _, found = routed.bus_nets([("u_splitter", SHARED_BROADCAST + SLICE_BROADCAST + FAULT, "out")])
    for inst in found:
        _, x, y = routed.components[inst]
        repeaters.setdefault(region_of(plan, x, y), []).append(inst)
    slack = [slacks[f"bc_ to slice {index}"] for index in range(SLICES) if f"bc_ to slice {index}" in slacks]
    slack += [slacks["fb_ to the slices"]] if "fb_ to the slices" in slacks else []
    for region, cells in sorted(repeaters.items()):
        xs = [routed.components[inst][1] for inst in cells]
        ys = [routed.components[inst][2] for inst in cells]
        driven = [routed.net_of[(inst, "Y")] for inst in cells]
        count = f"{len(cells)} cell" + ("s" if len(cells) > 1 else "")
        rows.append(["``bc_`` and ``fb_`` repeaters", region,
                     f"{count}, x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}",
                     "none", routed.layers(driven), f"{min(slack):.0f}" if slack else "not timed"])
    return rows, failures


def routed_tracks(plan, routed, buses):
    """M6 tracks with wire over each slice, those crossing it end to end, and those in via bands.

    A band over a slice is the span of the M6 pads of the stacked vias from M5 that stand over
    it, so a strap whose stacks reach further over the channels than over the slices closes
    only the tracks of the slices' own stacks there."""
    _, free, _ = capacity(plan)
    reach = M6_SPACING + M6_WIDTH / 2
    rows, failures = [], []
    for index in range(SLICES):
        x, _, size, _ = plan.slices[index]
        low, high = x, x + size
        pads = [(bottom, top) for pad_x, bottom, top in routed.pads if low <= pad_x <= high]
        if not pads:
            failures.append(f"no stacked via from M5 to M6 of the supply stands over slice {index} "
                            f"in {routed.path}")
            continue
        spans = {}
        for net, y, start, end in routed.m6:
            if end > low and start < high and plan.bottom <= y <= plan.top:
                spans.setdefault((net, y), []).append((start, end))
        used, crossing = set(), set()
        for (net, y), pieces in spans.items():
            used.add(y)
            reach_x = low
            for start, end in sorted(pieces):
                if start > reach_x + M6_PITCH:
                    break
                reach_x = max(reach_x, end)
            if min(start for start, _ in pieces) <= low + M6_PITCH and reach_x >= high - M6_PITCH:
                crossing.add(y)
        banded = sorted(y for y in crossing if any(a - reach < y < b + reach for a, b in pads))
        if banded:
            tracks = f"{len(banded)} track" + ("s" if len(banded) > 1 else "")
            failures.append(f"M6 wires cross slice {index} on {tracks} in the via bands, "
                            f"such as y {banded[0]:.3f} um")
        planned = sum(bus.bits_over(index) for bus in buses)
        rows.append([f"slice {index}", str(planned), str(len(used)), str(len(crossing)),
                     f"{100.0 * len(crossing) / len(free):.0f}%"])
    return rows, failures


def pin_y(macro, name):
    pin = macro["pins"].get(name)
    if not pin or not pin["rects"]:
        return None
    rect = pin["rects"][0]
    return (rect[2] + rect[4]) / 2


def alignment(slice_macro, splitter_macro):
    rows = []
    shared = [(name, bits) for name, bits in SHARED_BROADCAST + FAULT]
    steps = []
    missing = 0
    for name, bits in shared:
        for bit in range(bits):
            pin = name if bits == 1 else f"{name}[{bit}]"
            here, there = pin_y(slice_macro, pin), pin_y(splitter_macro, pin)
            if here is None or there is None:
                missing += 1
                continue
            steps.append(abs(here - there))
    off = sum(step > M6_PITCH for step in steps)
    rows.append(["``bc_`` shared, ``fb_``", str(len(steps)), str(off),
                 f"{max(steps):.3f}" if steps else "none"])
    for label, fields in (("``bc_`` own", SLICE_BROADCAST), ("``cr_``", CREDIT)):
        for copy in range(SLICES):
            steps = []
            for name, bits in fields:
                for bit in range(bits):
                    here = pin_y(slice_macro, name if bits == 1 else f"{name}[{bit}]")
                    there = pin_y(splitter_macro, f"{name}[{copy * bits + bit}]")
                    if here is None or there is None:
                        missing += 1
                        continue
                    steps.append(abs(here - there))
            off = sum(step > M6_PITCH for step in steps)
            rows.append([f"{label}, slice {copy}", str(len(steps)), str(off),
                         f"{max(steps):.3f}" if steps else "none"])
    return rows, missing


def document(plan, buses, slice_macro, splitter_macro, slacks, route, routed=None):
    tracks_all, free, inside = capacity(plan)
    tracks, order = assign_tracks(plan, buses)
    sources = []
    if routed:
        sources.append(f"the routed top ({routed['path']})")
    sources.append("the placed floorplan" if plan.placed else "the planned floorplan")
    sources.append("the M8 straps as built" if plan.built_straps else "the planned M8 straps")
    if slice_macro and splitter_macro:
        sources.append("the partitions' LEF abstracts")
    else:
        sources.append("the planned partition sizes")
    if slacks:
        sources.append("the routed top's timing" if routed
                       else "the placed timing with the partitions' views")
    lines = ["Ussuri-VSU bus plan", "===================", ""]
    lines += textwrap.wrap(
        "This document is generated by scripts/bus_plan.py (``make bus-plan``) from "
        + ", ".join(sources[:-1]) + " and " + sources[-1] + ". It is not edited by hand.", 78)
    lines += [
        "",
        "The buses between the partitions run east and west on M6 over the slice row, one",
        "track a bit in bit order, so that a bit keeps one y in every slice, channel station",
        "and trunk. Steps north and south are made on M7 in the channels. M8 and M9 carry",
        f"power only, and the top routes no signal above M7. Widths are for ``LANES`` = {LANES}.",
        "",
        "Buses",
        "-----",
        "",
    ]
    rows = []
    for bus in buses:
        bits = f"{width(bus.fields)} a slice, {bus.bits()} in all" if bus.copies else str(bus.bits())
        rows.append([f"``{bus.name}``", bits, bus.source, bus.sink, bus.layer, bus.stations,
                     worst(bus, slacks)] + ([routed["layers"][bus.name]] if routed else []))
    lines += table(rows, ["Bus", "Bits", "From", "To", "Layer", "Stations", "Worst slack (ps)"]
                   + (["Wire as routed"] if routed else []))
    if routed:
        lines += textwrap.wrap(
            f"Slacks are from the routed top's timing report ({routed['timing']}) and cover the whole "
            "hop between the partitions' registers and the stations. The head and grant loop is the "
            "same-cycle path from a slice's head register through the arbiter to that slice's grant "
            "register. The wire of a bus is the routed length of the nets from its partition pins "
            "through the repeaters to the first logic cell, and of the drain chain from station to "
            "station, by layer, with layers under 5% left out.", 78)
        lines += [""]
    elif slacks:
        lines += [
            "Slacks are from the placed top at SS with the partitions' timing views and the",
            "wires of a first global route, with ideal clocks, and cover the whole hop",
            "between the partitions' registers and the stations. The head and grant loop is",
            "the same-cycle path from a slice's head register through the arbiter to that",
            "slice's grant register.",
            "",
        ]
    if slice_macro:
        counts = pin_bits(slice_macro)
        wrong = [name for name, bits in SHARED_BROADCAST + SLICE_BROADCAST + FAULT + DRAIN + HEAD
                 + CREDIT if counts.get(name, 0) != bits]
        if wrong:
            lines += ["The slice's abstract differs from the plan in the width of "
                      + ", ".join(f"``{name}``" for name in wrong) + ".", ""]
        else:
            lines += ["Every bus field of the slice's abstract has the width given here.", ""]

    lines += ["Floorplan", "---------", ""]
    rows = [["splitter", f"{plan.splitter[0]:.3f}", f"{plan.splitter[0] + plan.splitter[2]:.3f}",
             f"{plan.splitter[2]:.3f}"]]
    for index in range(SLICES):
        low, high = plan.channels[index]
        rows.append([f"c{index}", f"{low:.3f}", f"{high:.3f}", f"{high - low:.3f}"])
        x, _, size, _ = plan.slices[index]
        rows.append([f"slice {index}", f"{x:.3f}", f"{x + size:.3f}", f"{size:.3f}"])
    rows.append(["east region", f"{plan.east[0]:.3f}", f"{plan.east[1]:.3f}",
                 f"{plan.east[1] - plan.east[0]:.3f}"])
    lines += [
        f"The die is {plan.width:.3f} by {plan.height:.3f} um, a ratio of "
        f"{plan.width / plan.height:.2f} to 1, and the partitions",
        f"stand from y {plan.bottom:.3f} to {plan.top:.3f} um.",
        "",
    ]
    lines += table(rows, ["Region", "West edge (um)", "East edge (um)", "Width (um)"])

    lines += ["Stations", "--------", ""]
    if routed:
        lines += textwrap.wrap(
            "Each station stands where the routed top placed its registers. The place is the box "
            "around them, and the count outside is of those that stand outside the station's region. "
            "The wire is that of the nets that reach the station, and the slack the worst of the "
            "buses that end there.", 78)
        lines += [""]
        lines += table(routed["stations"], ["Station", "Region", "Place of its registers (um)",
                                            "Outside the region", "Wire as routed", "Worst slack (ps)"])
    else:
        held = {0: "drain station 0", 1: "drain station 1 and the ``cp_`` register",
                2: "drain station 2 and the arbiter", 3: "drain station 3"}
        rows = []
        for index in range(SLICES):
            low, high = plan.channels[index]
            rows.append([f"c{index}", held[index],
                         "``bc_`` and ``fb_`` repeaters" if index < 3 else "none"])
        rows.append(["east region", "L2 register and credit counter", "none"])
        rows.append(["south margin", "ring node and reset synchronizers", "none"])
        lines += table(rows, ["Place", "Holds", "Repeaters"])

    lines += ["M6 tracks", "---------", ""]
    lines += [
        f"Between the partitions' north and south edges ({plan.partition_height:.3f} um) lie",
        f"{len(tracks_all)} M6 tracks at a pitch of {M6_PITCH * 1000:.0f} nm. {len(inside)} M8 straps cross",
        "that height, and their stacked vias stand on every M5 strap of the slices, so",
        "no M6 track under a strap, or within one spacing of it, crosses a slice. These",
        f"via bands take {len(tracks_all) - len(free)} tracks, which leaves {len(free)}. The",
        "global route closes the same bands on M6 and leaves the rest of M6 at its full",
        "count, in place of the platform's blanket adjustment.",
        "",
    ]
    rows = []
    for index in range(SLICES):
        used = sum(bus.bits_over(index) for bus in buses)
        parts = ", ".join(f"``{bus.name}`` {bus.bits_over(index)}" for bus in buses
                          if bus.bits_over(index))
        rows.append([f"slice {index}", str(used), f"{100.0 * used / len(free):.0f}%", parts])
    lines += table(rows, ["Over", "Tracks used", f"Share of {len(free)}", "Buses"])
    if routed:
        lines += textwrap.wrap(
            "As routed, a track is used over a slice where a signal wire on M6 lies over any part "
            "of it, and crosses it where one net's wires on that track span the slice from edge to "
            "edge. Over a slice a via band is the span of the M6 pads of the stacked vias that stand "
            "over it, as routed. It holds only short wires between the stacks, and no track in it "
            "may cross the slice. The share is that of the crossing tracks.", 78)
        lines += [""]
        lines += table(routed["tracks"], ["Over", "Tracks planned", "Tracks used as routed",
                                          "Crossing end to end", f"Share of {len(free)}"])
    if route and "M6" in route:
        layer = route["M6"]
        others = sum(values["overflow"] for name, values in route.items() if name != "M6")
        lines += [
            f"The first global route of the placed top used {layer['usage']} of M6's capacity",
            f"over the whole die, with {layer['overflow']} tracks of overflow on M6 and {others} on the",
            "other layers together.",
            "",
        ]
    uses = [sum(bus.bits_over(index) for bus in buses) for index in range(SLICES)]
    densest = uses.index(max(uses))
    lines += [
        f"Over slice 1 the buses take {uses[1]} tracks. The densest span is slice",
        f"{densest}, with {uses[densest]}, since the own broadcast fields and the credits of",
        "three slices cross it.",
        "",
        "Bit positions",
        "-------------",
        "",
    ]
    if slice_macro and splitter_macro:
        rows, missing = alignment(slice_macro, splitter_macro)
        lines += [
            "The partitions' abstracts set the y of every bit. A shared bit keeps one y",
            "when the splitter's east pin and the slice's west pin lie within one M6 pitch.",
            "A field that each slice has for itself leaves the splitter once for each",
            "slice, and each copy steps on M7 in its slice's channel to the slice's pin,",
            "so its step is the distance between the two pins.",
            "",
        ]
        lines += table(rows, ["Bits", "Pairs", "More than one pitch apart", "Largest step (um)"])
        if missing:
            lines += [f"{missing} bus bits have no pin in one of the abstracts.", ""]
        return "\n".join(lines)
    if tracks is None:
        lines += [f"The buses need {len(order)} distinct tracks and only {len(free)} are free,",
                  "so no band is assigned and a bus must narrow.", ""]
        return "\n".join(lines)
    bands = {}
    for (name, bit), y in tracks.items():
        base, _, copy = name.partition("@")
        key = (base, copy or "all")
        low, high = bands.get(key, (y, y))
        bands[key] = (min(low, y), max(high, y))
    data_low = min(tracks[("dr_be", 0)], tracks[("bc_mask", 0)])
    data_high = tracks[("bc_data", 511)]
    lines += [
        f"Until the partitions' abstracts exist, each of the {len(order)} distinct bits is",
        f"planned on a track of its own. The byte enables and masks take the south band",
        f"from y {data_low:.3f} um, byte by byte. Then each data byte has its eight drain",
        "bits and its eight broadcast bits side by side, up to y "
        f"{data_high:.3f} um, and the",
        "control fields follow to the north, in the table below. A field that each slice",
        "has for itself has a copy for each slice. The slice's pin stands on the track of",
        "the copy that crosses no slice, which no other copy passes, and the other copies",
        "step to it on M7 in their slice's channel. ``make bus-plan`` writes these tracks",
        "for a partition with ``--pins``.",
        "",
    ]
    rows = []
    for (name, copy), (low, high) in sorted(bands.items(), key=lambda item: item[1][0]):
        if name in ("dr_data", "bc_data", "dr_be", "bc_mask"):
            continue
        owner = "every slice" if copy == "all" else f"slice {copy}"
        rows.append([f"``{name}``", owner, f"{low:.3f}", f"{high:.3f}"])
    lines += table(rows, ["Field", "Copy", "South track (um)", "North track (um)"])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/vsu/config.mk"))
    parser.add_argument("--slice-lef")
    parser.add_argument("--splitter-lef")
    parser.add_argument("--floorplan", help="the floorplan that the top's flow wrote")
    parser.add_argument("--straps", help="the M8 straps that the top's grid built")
    parser.add_argument("--timing", help="the bus slacks of the placed top, or of the routed one")
    parser.add_argument("--route", help="the log of a global route of the placed top")
    parser.add_argument("--routed", help="the routed top's DEF, from which the stations and M6 use are read")
    parser.add_argument("--output", default=os.path.join(ROOT, "doc/bus_plan.rst"))
    parser.add_argument("--pins", nargs=2, metavar=("PARTITION", "FILE"),
                        help="write the partition's bus pins and their y from its own origin")
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    slice_macro = read_lef(arguments.slice_lef, "vsu_slice")
    splitter_macro = read_lef(arguments.splitter_lef, "vsu_splitter")
    plan = Floorplan(config, slice_macro, splitter_macro, read_pairs(arguments.floorplan),
                     read_straps(arguments.straps))
    slacks = {}
    if arguments.timing and os.path.exists(arguments.timing):
        with open(arguments.timing) as handle:
            for line in handle:
                name, _, value = line.strip().rpartition(" ")
                if value not in ("", "untimed"):
                    slacks[name.strip()] = float(value)
    buses = bus_list()

    # the routed top, whose figures must all be there
    routed = None
    if arguments.routed:
        failures = []
        if not plan.placed or not plan.built_straps:
            failures.append("the routed top needs the floorplan and straps that its flow wrote")
        if not os.path.exists(arguments.routed):
            failures.append(f"no routed top {arguments.routed}")
        if not slacks:
            failures.append(f"no slacks of the routed top in {arguments.timing}")
        if not failures:
            wires = Routed(arguments.routed, read_cell_pins(CELL_LEFS))
            stations, missing = routed_stations(plan, wires, slacks)
            tracks, crowded = routed_tracks(plan, wires, buses)
            failures += missing + crowded
            layers = {bus.name: wires.layers(wires.bus_nets(bus.pins)[0]) for bus in buses}
            routed = {"path": arguments.routed, "timing": arguments.timing, "stations": stations,
                      "tracks": tracks, "layers": layers}
        for failure in failures:
            print(f"bus plan: FAIL {failure}")
        if failures:
            sys.exit(1)

    with open(arguments.output, "w") as handle:
        handle.write(document(plan, buses, slice_macro, splitter_macro, slacks,
                              read_route(arguments.route), routed))

    if arguments.pins:
        partition, path = arguments.pins
        tracks, order = assign_tracks(plan, buses)
        if tracks is None:
            sys.exit(f"bus plan: {len(order)} bits do not fit the free M6 tracks")
        with open(path, "w") as handle:
            for pin, y in partition_pins(plan, tracks, buses, partition):
                handle.write(f"{pin} {y:.3f}\n")


if __name__ == "__main__":
    main()
