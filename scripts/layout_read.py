import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SLVT = re.compile(r"_ASAP7_75t_SL$")
# no logic: taps, fill and decap, which the placement and route add
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def logic_cell(master):
    return bool(KIT_CELL.search(master)) and not PHYSICAL.match(master)


def netlist_masters(path):
    """The master of every instance of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    return [master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS]


def read_def(path):
    """Die, rows and components of a DEF, in um."""
    design = {"die": None, "rows": [], "components": []}
    scale = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if inside:
                if words[0] == "-" and len(words) > 2:
                    design["components"].append((words[1], words[2]))
                elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    inside = False
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if re.match(r"^-?\d+$", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
    return design


def read_sizes(paths):
    """Width, height and whether it is a block, for every macro of the LEF files."""
    sizes = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, False]
                elif name and words[0] == "CLASS" and len(words) > 1:
                    sizes[name][2] = sizes[name][2] or words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    sizes[name][0:2] = [float(words[1]), float(words[3])]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return {name: tuple(size) for name, size in sizes.items()}


def kit_lefs():
    folder = os.path.join(PLATFORM, "lef")
    return [os.path.join(folder, name) for name in sorted(os.listdir(folder))
            if name.startswith(("asap7sc7p5t_28_", "fake"))]
