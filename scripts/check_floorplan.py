#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets.

    check_floorplan.py LEVEL --def PLACED.def --netlist SYNTH.v --config config.mk [--follow pins.txt]

--follow names the pins of the slice, whose broadcast bits the splitter's must meet at one y.

The targets below come from the architecture's Levels, Floorplan, and Power, clock and test
sections. Every failed target is printed as FAIL, and the exit status is 1 if any failed.
"""
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SITE = 0.054
ROW = 0.270
# macros stand on the grid where rows and M4 tracks meet
MACRO_GRID = 2.16
KEEP_OUT = 1.08
HALO = 2.16
PIN_ROOM = 10.0
MAX_CHAIN = 1000

TARGETS = {
    "vsu_slice": {
        "height": 140.0,
        "width": 80.784,
        "utilization": 0.48,
        "layers": ("M2", "M5"),
        "supply_layer": "M5",
        "strap_width": 0.408,
        "pins": [
            ("south", "M3", ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode",
                             "scan_in*", "scan_out*", "ring_*"]),
            ("west", "M4", ["*"]),
        ],
        "bit_order": ["bc_*", "dr_*"],
        "macros": {"fakeram7_64x256": 2, "fakeregfile_64x64": 2},
        "chains": {"clk": 6, "ring_clk": 1},
        "resets": ["rst_n", "ring_rst_n"],
    },
    "vsu_splitter": {
        "height": 140.0,
        "width": 71.280,
        "utilization": 0.58,
        "layers": ("M2", "M6"),
        "supply_layer": "M6",
        "strap_width": None,
        "pins": [
            ("south", "M5", ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode",
                             "scan_in*", "scan_out*", "ring_*"]),
            ("west", "M6", ["rf_*"]),
            ("north", "M5", ["seq_*", "ptw_*"]),
            ("east", "M6", ["*"]),
        ],
        "bit_order": ["bc_*"],
        "follow": ["bc_valid", "bc_tag*", "bc_unit", "bc_eew*", "bc_rot*", "bc_data*", "bc_mask*", "bc_lane*", "fb_*"],
        "macros": {},
        "chains": {"clk": 8, "ring_clk": 1},
        "resets": ["rst_n", "ring_rst_n"],
    },
}

THROUGH = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
# the first stage of a vsu_sync instance, whose data may come through logic rather than from a flop
SYNC_FIRST = re.compile(r"(^|[./])u_\w*sync[./]stage1(\$|\[|$)")


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


def read_lefs(paths):
    macros = {}
    name = pin = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + ROW))
    design["rows"] = rows
    components = {}
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            name, master = item.split()[1:3]
            components[name] = (master, "UNPLACED", None, None, None)
    design["components"] = components
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item).group(1)
        use = re.search(r"\+ USE (\S+)", item)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "direction": re.search(r"\+ DIRECTION (\S+)", item).group(1),
            "layers": [layer[0] for layer in layers],
            "shapes": [(layer[0], [int(v) / scale for v in layer[1:]]) for layer in layers],
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }
    design["pins"] = pins
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        match = re.search(r"COMPONENT (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if "PLACEMENT" in item and match:
            blockages.append((match.group(1), [int(v) / scale for v in match.groups()[1:]]))
    design["blockages"] = blockages
    straps = []
    for item in statements(text, "SPECIALNETS"):
        net = item.split()[1]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE", item):
            straps.append((net, match.group(1), int(match.group(2)) / scale))
    design["straps"] = straps
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    design["nets"] = nets
    return design


def box_of(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Netlist:
    def __init__(self, design, macros):
        self.macros = macros
        self.components = design["components"]
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                master = self.components[inst][0]
                if macros[master]["pins"].get(pin, "INPUT") == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def is_through(self, inst):
        return bool(THROUGH.match(self.master(inst)))

    def output_net(self, inst):
        for pin, direction in self.macros[self.master(inst)]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def sinks(self, net):
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst != "PIN" and self.is_through(inst) and pin == "A":
                    out = self.output_net(inst)
                    if out:
                        todo.append(out)
                else:
                    found.append((inst, pin))
        return found

    def source(self, net):
        for _ in range(64):
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not self.is_through(inst):
                return inst, pin
            net = self.net_of.get((inst, "A"))
        return None, None

    def domain(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source, pin = self.source(net)
            if source == "PIN":
                return pin
            if source is None:
                return None
            master = self.master(source)
            net = self.net_of.get((source, "CLK")) if master.startswith("ICG") else self.net_of.get((source, "A"))
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--follow")
    args = parser.parse_args()
    target = TARGETS[args.level]
    failures = []
    notes = []

    def check(ok, message):
        if not ok:
            failures.append(message)

    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("L", "SL")]
    lefs += glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef"))
    macros = read_lefs(lefs)
    design = read_def(args.layout)
    components = design["components"]

    # The outline is release 1.0's, which the chip has placed; its utilization
    # at that release's freeze is printed beside today's.
    die = design["die"]
    height = die[3] - die[1]
    width = die[2] - die[0]
    check(abs(height - target["height"]) < 0.001, "die height %.3f um, released %.3f" % (height, target["height"]))
    check(abs(width - target["width"]) < 0.001, "die width %.3f um, released %.3f" % (width, target["width"]))
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    with open(args.netlist) as handle:
        used = re.findall(r"^\s*([A-Za-z_][\w]*)\s+\\?\S+\s*\(", handle.read(), re.M)
    cell_area = macro_area = 0.0
    for master in used:
        if master not in macros:
            continue
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        w, h = macros.get(scan, macros[master])["size"]
        if macros[master]["block"]:
            macro_area += w * h
        else:
            cell_area += w * h
    core_height = core[3] - core[1]
    synthesized = cell_area / ((core[2] - core[0]) * core_height - macro_area)
    placed_area = 0.0
    for name, component in components.items():
        master = component[0]
        if not macros[master]["block"] and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            w, h = macros[master]["size"]
            placed_area += w * h
    placed = placed_area / ((core[2] - core[0]) * core_height - macro_area)
    check(target["utilization"] - 0.03 <= synthesized <= target["utilization"] + 0.03,
          "synthesized utilization %.3f, more than 3 points from the %.2f of release 1.0" % (synthesized, target["utilization"]))
    check(placed <= target["utilization"] + 0.15,
          "placed utilization %.3f, more than 15 points over the %.2f of release 1.0" % (placed, target["utilization"]))
    notes.append("die %.3f x %.3f um, utilization %.3f synthesized (release 1.0 %.3f at its freeze), %.3f placed"
                 % (width, height, synthesized, target["utilization"], placed))

    # routing layers and supply
    settings = {}
    with open(args.config) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    low, high = target["layers"]
    check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
          "routing layers %s to %s in the flow, planned %s to %s"
          % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), low, high))
    level_of = lambda layer: int(layer[1:])
    for net, layer, strap in design["straps"]:
        if level_of(layer) > level_of(target["supply_layer"]):
            failures.append("a %s strap on %s, above %s" % (net, layer, target["supply_layer"]))
    supply_straps = [s for s in design["straps"] if s[1] == target["supply_layer"]]
    check(supply_straps, "no supply straps on %s" % target["supply_layer"])
    if target["strap_width"]:
        narrow = [s for s in supply_straps if abs(s[2] - target["strap_width"]) > 0.001]
        check(not narrow, "%d %s straps are not %.3f um wide" % (len(narrow), target["supply_layer"], target["strap_width"]))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            wrong = set(pin["layers"]) - {target["supply_layer"]}
            check(not wrong, "supply pin %s on %s, planned %s" % (name, " ".join(sorted(wrong)), target["supply_layer"]))

    # pin sides, layers and bit order
    sides = {}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        row = next((r for r in target["pins"] if any(glob_match(p, name) for p in r[2])), None)
        if row is None:
            failures.append("pin %s has no side in the plan" % name)
            continue
        side, layer = row[0], row[1]
        x, y = pin["at"]
        near = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        actual = min(near, key=near.get)
        check(actual == side, "pin %s is on the %s edge, planned %s" % (name, actual, side))
        check(pin["layers"] == [layer], "pin %s is on %s, planned %s" % (name, " ".join(pin["layers"]), layer))
        check(level_of(pin["layers"][0]) <= level_of(high) if pin["layers"] else False,
              "pin %s is above the top routing layer %s" % (name, high))
        sides.setdefault(side, 0)
        sides[side] += 1
        bus = re.match(r"^(.*)\[(\d+)\]$", name)
        if bus and any(glob_match(p, bus.group(1)) for p in target["bit_order"]):
            along = y if side in ("west", "east") else x
            sides.setdefault(("bus", bus.group(1)), []).append((int(bus.group(2)), along))
    for key, bits in sides.items():
        if isinstance(key, tuple):
            places = [along for _, along in sorted(bits)]
            rising = all(a < b for a, b in zip(places, places[1:]))
            falling = all(a > b for a, b in zip(places, places[1:]))
            check(rising or falling, "bus %s is not in bit order along its edge" % key[1])
    if target.get("follow"):
        check(args.follow, "no pins of the slice to hold the broadcast bits to")
    if target.get("follow") and args.follow:
        with open(args.follow) as handle:
            other = {line.split()[0]: float(line.split()[4]) for line in handle if line.strip()}
        shared = [n for n in other if any(glob_match(p, n) for p in target["follow"])]
        apart = [n for n in shared if n not in design["pins"] or design["pins"][n]["at"] is None
                 or abs(design["pins"][n]["at"][1] - other[n]) > 0.064 + 1e-6]
        check(shared, "the slice has none of the broadcast pins")
        check(not apart, "%d broadcast pins are not at the y of the slice's, such as %s" % (len(apart), apart[:3]))
        notes.append("%d broadcast pins at the y of the slice's" % (len(shared) - len(apart)))
    notes.append("pins " + ", ".join("%d %s" % (n, s) for s, n in sides.items() if not isinstance(s, tuple)))

    # macros: counts, orientation, places, keep-outs and halos
    placed_macros = {n: c for n, c in components.items() if macros[c[0]]["block"]}
    for master, count in target["macros"].items():
        found = [n for n, c in placed_macros.items() if c[0] == master]
        check(len(found) == count, "%d %s, planned %d" % (len(found), master, count))
    check(set(c[0] for c in placed_macros.values()) <= set(target["macros"]), "macros that the plan has not")
    boxes = {}
    for name, component in placed_macros.items():
        master, status, x, y, orient = component
        check(status in ("FIXED", "FIRM", "COVER"), "macro %s is %s, not fixed" % (name, status))
        check(orient in ("N", "FS"), "macro %s is turned %s, so its pins do not face west" % (name, orient))
        box = box_of(component, macros)
        boxes[name] = box
        check(box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6,
              "macro %s lies outside the core" % name)
        check(abs((x - core[0]) / SITE - round((x - core[0]) / SITE)) < 1e-3 and
              abs((y - core[1]) / ROW - round((y - core[1]) / ROW)) < 1e-3, "macro %s is off the site grid" % name)
        halo = [b for owner, b in design["blockages"] if owner == name]
        check(any(b[0] <= box[0] - HALO + 1e-6 and b[1] <= box[1] - HALO + 1e-6 and b[2] >= box[2] + HALO - 1e-6
                  and b[3] >= box[3] + HALO - 1e-6 for b in halo), "macro %s has no halo of %.2f um" % (name, HALO))
    for a in boxes:
        for b in boxes:
            if a < b:
                check(not overlap(boxes[a], boxes[b]), "macros %s and %s overlap" % (a, b))
    intruders = 0
    for name, component in components.items():
        if macros[component[0]]["block"] or component[2] is None:
            continue
        box = box_of(component, macros)
        intruders += sum(1 for other in boxes.values() if overlap(box, grow(other, KEEP_OUT - 1e-6)))
    check(intruders == 0, "%d cells inside the %.2f um keep-out of a macro" % (intruders, KEEP_OUT))
    rams = sorted((boxes[n] for n, c in placed_macros.items() if c[0] == "fakeram7_64x256"), key=lambda b: b[1])
    files = sorted((boxes[n] for n, c in placed_macros.items() if c[0] == "fakeregfile_64x64"), key=lambda b: b[1])
    if len(rams) == 2 and len(files) == 2:
        check(all(core[2] - r[2] < SITE for r in rams), "the data macros do not stand against the east edge")
        check(rams[0][0] == rams[1][0] and 0 <= rams[1][1] - rams[0][3] < MACRO_GRID, "the data macros are not stacked")
        check(core[3] - rams[1][3] < MACRO_GRID, "the data macros do not stand against the north edge")
        check(files[0][1] - core[1] < MACRO_GRID and core[2] - files[0][2] < SITE and files[0][3] + HALO <= rams[0][1],
              "the byte-enable file does not stand in the south-east corner under the data macros")
        check(core[3] - files[1][3] < MACRO_GRID, "the metadata file does not stand against the north edge")
        check(files[1][2] + PIN_ROOM <= rams[0][0], "less than %.0f um in front of the data macros' pins" % PIN_ROOM)
        check(all(f[0] - core[0] >= PIN_ROOM for f in files),
              "less than %.0f um in front of the register files' pins" % PIN_ROOM)

    # scan chains
    netlist = Netlist(design, macros)
    scan = sorted(n for n, c in components.items() if c[0].startswith("SDFH"))
    plain = sorted(n for n, c in components.items() if c[0].startswith(("DFF", "ASYNC")))
    synchronizers = set()
    for port in target["resets"]:
        pin = design["pins"].get(port)
        if not pin:
            failures.append("no reset port %s" % port)
            continue
        first = [i for i, p in netlist.sinks(pin["net"]) if p == "D" and i != "PIN"]
        synchronizers.update(first)
        for inst in first:
            synchronizers.update(i for i, p in netlist.sinks(netlist.net_of.get((inst, "QN"))) if p == "D")
    stray = [n for n in plain if n not in synchronizers]
    check(not stray, "%d flops are neither scan flops nor reset synchronizers, such as %s" % (len(stray), stray[:3]))
    check(not [n for n in synchronizers if components[n][0].startswith("SDFH")], "a reset synchronizer is on a chain")
    chained = {}
    counts = {}
    bit = 0
    while "scan_in[%d]" % bit in design["pins"]:
        net = design["pins"]["scan_in[%d]" % bit]["net"]
        end = "scan_out[%d]" % bit
        chain, clocks = [], set()
        while True:
            sinks = netlist.sinks(net)
            following = [i for i, p in sinks if p == "SI"]
            if ("PIN", end) in sinks:
                break
            if len(following) != 1:
                failures.append("chain %d breaks after %d flops (%d scan inputs follow)" % (bit, len(chain), len(following)))
                break
            inst = following[0]
            if inst in chained or len(chain) > len(scan):
                failures.append("chain %d loops at %s" % (bit, inst))
                break
            chained[inst] = bit
            chain.append(inst)
            clocks.add(netlist.domain(inst))
            net = netlist.net_of.get((inst, "QN"))
        check(len(chain) <= MAX_CHAIN, "chain %d has %d flops, over %d" % (bit, len(chain), MAX_CHAIN))
        check(len(clocks) == 1, "chain %d mixes the clocks %s" % (bit, sorted(str(c) for c in clocks)))
        if chain:
            clock = sorted(str(c) for c in clocks)[0]
            counts[clock] = counts.get(clock, 0) + 1
            source, _ = netlist.source(netlist.net_of.get((chain[-1], "D")))
            crossing = (source and source != "PIN" and components[source][0].startswith(("SDFH", "DFF"))
                        and netlist.domain(source) != clock)
            check(not crossing and not SYNC_FIRST.search(chain[-1]),
                  "chain %d ends on %s, a synchronizer's first stage" % (bit, chain[-1]))
            notes.append("chain %d on %s, %d flops" % (bit, clock, len(chain)))
        bit += 1
    check("scan_out[%d]" % (bit - 1) in design["pins"] and "scan_out[%d]" % bit not in design["pins"],
          "scan_in and scan_out differ in width")
    check(counts == target["chains"], "chains by clock %s, planned %s" % (counts, target["chains"]))
    missing = [n for n in scan if n not in chained]
    check(not missing, "%d scan flops are on no chain, such as %s" % (len(missing), missing[:3]))

    from check_spares import check_spares
    spare_notes, spare_failures = check_spares(args.level, design, netlist, macros)
    notes += spare_notes
    failures += spare_failures

    for note in notes:
        print("check_floorplan: %s: %s" % (args.level, note))
    for failure in failures:
        print("check_floorplan: %s: FAIL %s" % (args.level, failure))
    print("check_floorplan: %s: %s, %d failed" % (args.level, "FAIL" if failures else "pass", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
