#!/usr/bin/env python3
"""Compare each partition pin group's budget with flat timing (doc/port_budgets.rst)."""

import argparse
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path

SESSIONS = ("slow_func", "slow_shift", "fast_func", "fast_shift")
LEVELS = ("vsu_splitter", "vsu_slice")
NAMES = {"vsu_splitter": "splitter", "vsu_slice": "slice"}
MODES = ("func", "shift")

# clock grades beside the specification's, each with its own func constraints and sign-off configurations
GRADES = ("900",)

# Levels that time their own part of the cycle on the far side of a group
# whose budget was derived from the wire: the top, and the other partition
# when the far register stands in one. Each took its setup uncertainty off
# its share. Groups not listed have budgets that split a period by
# convention (ring, scan, resets, strap).
FAR_LEVELS = {
    ("vsu_splitter", "rf_", "in"): 1,
    ("vsu_splitter", "rf_", "out"): 1,
    ("vsu_splitter", "seq_", "in"): 1,
    ("vsu_splitter", "seq_", "out"): 1,
    ("vsu_splitter", "ptw_", "in"): 1,
    ("vsu_splitter", "ptw_", "out"): 1,
    ("vsu_splitter", "bc_", "out"): 2,
    ("vsu_splitter", "fb_", "out"): 2,
    ("vsu_splitter", "cp_", "out"): 1,
    ("vsu_splitter", "cr_", "in"): 2,
    ("vsu_splitter", "flt_", "in"): 1,
    ("vsu_slice", "bc_", "in"): 2,
    ("vsu_slice", "fb_", "in"): 2,
    ("vsu_slice", "hd_", "out"): 2,
    ("vsu_slice", "gnt_", "in"): 2,
    ("vsu_slice", "dr_", "out"): 1,
    ("vsu_slice", "cr_", "out"): 2,
}

# the plan's share of skew between the partitions' trees, which moves each
# level's mean clock against the others'
MEAN_SKEW = 20.0

FLOAT = r"-?\d+(?:\.\d+)?"
GROUP_LINE = re.compile(
    rf"group (\S+) (\S+) (in|out) (setup|hold) (clk|ring_clk|none) "
    rf"(?:pins (\d+) timed (\d+) slack ({FLOAT}) at (\S+) time ({FLOAT}) extreme ({FLOAT}) at (\S+)"
    rf"|(tied|untimed) (\d+))$")
OTHER_LINES = (
    re.compile(r"session (slow|fast) (func|shift)$"),
    re.compile(r"read .+ of \d{4}-\d\d-\d\d \d\d:\d\d$"),
    re.compile(r"copy (\S+) (\S+)$"),
    re.compile(rf"mean (\S+) (clk|ring_clk) ({FLOAT})$"),
    re.compile(r"port (\S+) (\w+)(?:\[(\d+):(\d+)\])? (\S+) (in|out)$"),
)


class Failure(Exception):
    pass


def tcl_words(text):
    words = []
    word = ""
    depth = 0
    quoted = False
    for char in text:
        if char in "[{" and not quoted:
            depth += 1
        elif char in "]}" and not quoted:
            depth -= 1
        elif char == '"' and depth == 0:
            quoted = not quoted
        if char.isspace() and depth == 0 and not quoted:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth or quoted:
        raise Failure(f"unbalanced command: {text}")
    if word:
        words.append(word)
    return words


def port_matches(pattern, name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if bus:
        base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        return bool(found) and found.group(1) == base and min(low, high) <= int(found.group(2)) <= max(low, high)
    if re.fullmatch(r"\w+\[\d+\]", pattern):
        return pattern == name
    return fnmatch.fnmatchcase(name, pattern)


class Constraints:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.periods = {}
        self.uncertainty = {}
        self.budget = {name: {} for name in ports}
        selections = {}
        clocks = {}
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.endswith("\\"):
                raise Failure(f"{path} line {number}: a command continued on the next line is not read")
            words = tcl_words(line)
            command = words[0]
            if command == "set" and len(words) == 3:
                if words[2].startswith("[get_ports"):
                    selections[words[1]] = self.select(words[2], path, number)
                elif words[2].startswith("[at_mean_arrival"):
                    clocks[words[1]] = words[2][1:-1].split()[1]
            elif command == "create_clock":
                self.periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            elif command == "set_clock_uncertainty":
                self.uncertainty[words[1].lstrip("-")] = float(words[2])
            elif command in ("set_input_delay", "set_output_delay"):
                self.delay(command, words, selections, clocks, path, number)
            elif command == "set_max_delay" and "-from" in words:
                target = words[words.index("-from") + 1]
                if target.startswith("[get_ports"):
                    for name in self.select(target, path, number):
                        self.budget[name]["bound"] = float(words[-3])
            elif command == "set_false_path" and "-hold" in words and "-from" in words:
                target = words[words.index("-from") + 1]
                if target.startswith("[get_ports"):
                    for name in self.select(target, path, number):
                        self.budget[name]["hold_false"] = True
        for side in ("setup", "hold"):
            if side not in self.uncertainty:
                raise Failure(f"{path} sets no {side} uncertainty")

    def select(self, expression, path, number):
        inner = tcl_words(expression[1:-1])
        if inner[0] != "get_ports":
            raise Failure(f"{path} line {number}: cannot read {expression}")
        patterns = tcl_words(inner[1].strip("{}")) if inner[1].startswith("{") else [inner[1]]
        direction = None
        if "-filter" in inner:
            found = re.fullmatch(r'"direction == (input|output)"', inner[inner.index("-filter") + 1])
            if not found:
                raise Failure(f"{path} line {number}: cannot read the filter of {expression}")
            direction = "in" if found.group(1) == "input" else "out"
        chosen = []
        for pattern in patterns:
            matched = [name for name, (group, way) in self.ports.items()
                       if port_matches(pattern, name) and direction in (None, way)]
            if not matched:
                raise Failure(f"{path} line {number}: {pattern} names no port in the flat report")
            chosen += matched
        return chosen

    def delay(self, command, words, selections, clocks, path, number):
        way = "in" if command == "set_input_delay" else "out"
        clock = None
        values = {}
        index = 1
        while index < len(words) - 1:
            word = words[index]
            if word.startswith("{*}$"):
                if word[4:] not in clocks:
                    raise Failure(f"{path} line {number}: {word[4:]} names no clock arrival")
                clock = clocks[word[4:]]
            elif word in ("-max", "-min"):
                values[word[1:]] = float(words[index + 1])
                index += 1
            elif re.fullmatch(FLOAT, word):
                values["max"] = values["min"] = float(word)
            else:
                raise Failure(f"{path} line {number}: cannot read {word} in {command}")
            index += 1
        target = words[-1]
        if target.startswith("$") and target[1:] not in selections:
            raise Failure(f"{path} line {number}: {target} names no ports")
        names = selections[target[1:]] if target.startswith("$") else self.select(target, path, number)
        for name in names:
            if self.ports[name][1] != way:
                continue
            budget = self.budget[name]
            budget["clock"] = clock
            for key, value in values.items():
                budget[key] = value


def toml_budgets(path, ports, mode, sdc_path):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    named = [files for entry in config.get("mode", []) if entry.get("name") == mode for files in entry.get("sdc", [])]
    if [Path(name).parts[-2:] for name in named] != [Path(sdc_path).parts[-2:]]:
        raise Failure(f"{path}: the {mode} mode reads {', '.join(named) or 'no constraints'}, "
                      f"not {sdc_path}, whose budgets are judged")
    found = {}
    for entry in config.get("timing", {}).get("port", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for key, way in (("input_ns", "in"), ("output_ns", "out")):
            if key not in entry:
                continue
            low, high = (round(value * 1000.0, 1) for value in entry[key])
            matched = [name for name, (group, direction) in ports.items()
                       if direction == way and port_matches(entry["name"], name)]
            if not matched:
                raise Failure(f"{path}: [[timing.port]] {entry['name']} {key} names no port of the flat report")
            for name in matched:
                if name in found and found[name] != (low, high):
                    raise Failure(f"{path}: {name} has two {key} budgets in {mode}")
                found[name] = (low, high)
    static = set()
    for crossing in config.get("crossing", []):
        if crossing.get("scheme") == "static":
            for pattern in crossing.get("from", []):
                static |= {name for name in ports if port_matches(pattern, name)
                           or port_matches(pattern + "*", name)}
    return found, static


def top_bounds(path):
    bounds = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        found = re.match(rf"set_max_delay -ignore_clock_latency ({FLOAT}) -from \[get_ports (\w+)\]$", line.strip())
        if found:
            bounds[found.group(2)] = float(found.group(1))
    return bounds


def read_report(path, session):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    report = {"copies": {}, "means": {}, "ports": {}, "groups": {}, "read": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = GROUP_LINE.match(line)
        if found:
            copy, group, way, side, clock = found.group(1, 2, 3, 4, 5)
            key = (copy, group, way, side)
            if key in report["groups"]:
                raise Failure(f"{path} line {number}: {copy} {group} {way} {side} is given twice")
            if found.group(13):
                report["groups"][key] = {"clock": clock, "state": found.group(13), "pins": int(found.group(14))}
            else:
                report["groups"][key] = {
                    "clock": clock, "state": "timed", "pins": int(found.group(6)), "timed": int(found.group(7)),
                    "slack": float(found.group(8)), "pin": found.group(9), "time": float(found.group(10)),
                    "extreme": float(found.group(11)), "extreme_pin": found.group(12)}
            continue
        kind = line.split(" ", 1)[0]
        matched = next((pattern.match(line) for pattern in OTHER_LINES if pattern.match(line)), None)
        if not matched:
            raise Failure(f"{path} line {number} is not understood: {line}")
        if kind == "session":
            report["session"] = "_".join(matched.groups())
        elif kind == "read":
            report["read"].append(line[5:])
        elif kind == "copy":
            report["copies"][matched.group(1)] = matched.group(2)
        elif kind == "mean":
            report["means"][(matched.group(1), matched.group(2))] = float(matched.group(3))
        elif kind == "port":
            module, base, high, low, group, way = matched.groups()
            names = [base] if high is None else [f"{base}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for name in names:
                report["ports"].setdefault(module, {})[name] = (group, way)
    if report.get("session") != session:
        raise Failure(f"{path} holds session {report.get('session')}, not {session}")
    return report


class Judge:
    def __init__(self, arguments, grade, flat):
        self.arguments = arguments
        self.suffix = f"_{grade}" if grade else ""
        self.flat = flat
        self.periods = {}
        self.failures = []
        self.notes = []
        self.rows = {}
        self.used = set()
        self.noted = set()

    def sdc_path(self, module, mode):
        suffix = self.suffix if mode == "func" else ""
        return f"{self.arguments.constraints}/{module}/{mode}{suffix}.sdc"

    def budgets(self, module, mode, ports):
        sdc = Constraints(self.sdc_path(module, mode), ports)
        toml, static = toml_budgets(f"{self.arguments.signoff}/{module}{self.suffix}.toml", ports, mode, sdc.path)
        groups = {}
        for name, (group, way) in ports.items():
            budget = sdc.budget[name]
            if way == "in" and "bound" in budget:
                entry = ("bound", budget.get("clock"), budget["bound"], budget.get("max", 0.0),
                         budget.get("hold_false", False))
            elif "max" in budget and "min" in budget and budget.get("clock"):
                entry = ("delay", budget["clock"], budget["max"], budget["min"], budget.get("hold_false", False))
                if toml.get(name) != (budget["min"], budget["max"]):
                    raise Failure(f"{module} {name} in {mode}: the SDC budget is {budget['min']:g} to "
                                  f"{budget['max']:g} ps, the sign-off configuration gives {toml.get(name)}")
            else:
                raise Failure(f"{module} {name} in {mode} has no budget in {sdc.path}")
            if entry[0] == "bound" and name in toml:
                raise Failure(f"{module} {name} is bounded in {sdc.path} and has a delay budget in its configuration")
            known = groups.setdefault((group, way), entry)
            if known != entry:
                raise Failure(f"{module} group {group} {way} in {mode} mixes budgets {known[1:4]} and {entry[1:4]}")
        return sdc, groups, static

    def run(self):
        reports = {}
        for session in self.arguments.sessions:
            path = Path(self.arguments.report.get(session, f"{self.flat}/{session}/port_groups.txt"))
            reports[session] = read_report(path, session)
        self.read = sorted({line for report in reports.values() for line in report["read"]})
        first = reports[self.arguments.sessions[0]]
        for module in self.arguments.levels:
            copies = [copy for copy, level in first["copies"].items() if level == module]
            if not copies:
                raise Failure(f"the flat report holds no copy of {module}")
            for session, report in reports.items():
                if [copy for copy, level in report["copies"].items() if level == module] != copies:
                    raise Failure(f"{session} holds other copies of {module} than {self.arguments.sessions[0]}")
                self.level(module, copies, session, report)
        for session, report in reports.items():
            for copy, group, way, side in report["groups"]:
                if report["copies"].get(copy) in self.arguments.levels and (copy, group, way, side) not in self.used:
                    raise Failure(f"{session}: {copy} {group} {way} {side} belongs to no port of the report")

    def level(self, module, copies, session, report):
        corner, mode = session.split("_")
        ports = report["ports"].get(module)
        if not ports:
            raise Failure(f"{session} lists no ports of {module}")
        sdc, groups, static = self.budgets(module, mode, ports)
        if mode == "func":
            self.periods[module] = sdc.periods["clk"]
        top = top_bounds(self.sdc_path("vsu", mode))
        for (group, way), budget in sorted(groups.items()):
            kind, clock, high, low, hold_false = budget
            tightest = {}
            for copy in copies:
                for side in ("setup", "hold"):
                    line = report["groups"].get((copy, group, way, side))
                    self.used.add((copy, group, way, side))
                    if line is None:
                        raise Failure(f"{session}: {copy} {group} {way} has no {side} line")
                    place = f"{NAMES[module]} {group} {way} at {copy}, {corner} {mode} {side}"
                    if line["state"] == "tied":
                        if not set(name for name, entry in ports.items() if entry == (group, way)) <= static:
                            raise Failure(f"{place}: tied, but not a static crossing of its configuration")
                        self.rows.setdefault((module, group, way, mode), {})
                        continue
                    if line["state"] == "untimed":
                        if side == "hold" and hold_false:
                            continue
                        raise Failure(f"{place}: no path through its pins is timed")
                    if line["clock"] != (clock or "none"):
                        raise Failure(f"{place}: timed on {line['clock']}, budgeted on {clock}")
                    if kind == "bound":
                        if group not in top:
                            raise Failure(f"{place}: the top's constraints do not bound {group}")
                        share = top[group] - high
                        margin, extreme = share - line["time"], share - line["extreme"]
                        text = f"the pins see {line['time']:.1f} ps against the top's {share:g} ps"
                    elif side == "setup":
                        period = sdc.periods[clock]
                        edge = period - sdc.uncertainty["setup"] - high
                        margin = high - line["time"] if way == "in" else line["time"] - edge
                        extreme = high - line["extreme"] if way == "in" else line["extreme"] - edge
                        text = f"{high - margin:.1f} ps of the budget's {high:g} ps used outside"
                    else:
                        edge = sdc.uncertainty["hold"] - low
                        margin = line["time"] - low if way == "in" else edge - line["time"]
                        extreme = line["extreme"] - low if way == "in" else edge - line["extreme"]
                        text = f"{margin:.1f} ps above the budget's {low:g} ps"
                    own = line["slack"] - margin
                    judged = (side == "setup" and corner == "slow") or side == "hold"
                    if line["slack"] < 0 and judged:
                        if own >= 0:
                            self.failures.append(
                                f"{place}: flat slack {line['slack']:.1f} ps fails while the {NAMES[module]} meets "
                                f"its budget by {own:.1f} ps at {line['pin']}, {text}")
                        else:
                            self.failures.append(
                                f"{place}: flat slack {line['slack']:.1f} ps fails, and the {NAMES[module]} misses "
                                f"its own budget by {-own:.1f} ps at {line['pin']}")
                    elif extreme < 0 and judged:
                        allowed = sdc.uncertainty[side]
                        note = (f"{NAMES[module]} {group} {way} at {copy}, {corner} {mode} {side}: "
                                f"{-extreme:.1f} ps over the budget at {line['extreme_pin']}, held by "
                                f"{line['slack']:.1f} ps of flat slack")
                        seen = (module, group, way, copy, corner, side, round(extreme, 1))
                        if -extreme > allowed and kind != "bound":
                            self.failures.append(f"{note}, over the margin of {allowed:g} ps")
                        elif seen not in self.noted:
                            self.noted.add(seen)
                            self.notes.append(note)
                    best = tightest.get(side)
                    if best is None or extreme < best[0]:
                        tightest[side] = (extreme, copy)
                    row = self.rows.setdefault((module, group, way, mode), {})
                    if corner == ("slow" if side == "setup" else "fast"):
                        worst = row.get(side)
                        if worst is None or line["slack"] < worst[0]:
                            row[side] = (line["slack"], copy)
                        row[side + " left"] = tightest[side]
            far = FAR_LEVELS.get((module, group, way))
            if far and mode == "func" and corner == "slow" and "setup" in tightest:
                allowed = far * sdc.uncertainty["setup"] + MEAN_SKEW
                extreme, copy = tightest["setup"]
                if extreme > allowed:
                    self.notes.append(
                        f"{NAMES[module]} {group} {way}, slow func setup: the flat path is {extreme:.1f} ps better "
                        f"than its budget predicts at {copy}, {extreme - allowed:.1f} ps more than the "
                        f"{allowed:g} ps that the levels' uncertainty and skew explain")


def copy_name(copy):
    return {"u_splitter": "splitter"}.get(copy, copy.replace("u_slice_", "slice "))


def cell(module, values):
    shown = []
    for label, value in values:
        if value is None:
            text = "no check"
        elif module == "vsu_slice":
            text = f"{value[0]:.1f} ({copy_name(value[1])})"
        else:
            text = f"{value[0]:.1f}"
        shown.append((label, text))
    if len({text for label, text in shown}) == 1:
        return shown[0][1]
    return ", ".join(f"{text} {label}" for label, text in shown)


def replace_block(text, path, begin, end, lines):
    if begin not in text or end not in text:
        raise Failure(f"{path} lacks the markers {begin!r} and {end!r}")
    start = text.index(begin)
    return text[:start] + "\n".join([begin, ""] + lines + ["", end]) + text[text.index(end) + len(end):]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {entry}".rstrip() for entry in row[1:]]
    return lines


def write_tables(judges, path):
    text = Path(path).read_text()
    for module in judges[0].arguments.levels:
        for judge in judges:
            if module not in judge.periods:
                raise Failure(f"the tables need the func sessions of {module} in {judge.flat}")
        clocks = [(judge, f"{judge.periods[module]:,g} ps") for judge in judges]
        groups = sorted({(group, way) for judge in judges for level, group, way, mode in judge.rows if level == module})
        setup, hold = [], []
        for group, way in groups:
            rows = {(clock, mode): judge.rows.get((module, group, way, mode), {})
                    for judge, clock in clocks for mode in MODES}
            name = f"``{group}`` {way}"
            if not any(rows.values()):
                setup.append([name, "tied in the top"] + [""] * (2 * len(clocks)))
                hold.append([name, "tied in the top", ""])
                continue
            first = clocks[0][1]
            left = [cell(module, [("in func", rows[first, "func"].get("setup left")),
                                  ("in shift", rows[first, "shift"].get("setup left"))])]
            for judge, clock in clocks[1:]:
                shift = rows[clock, "shift"].get("setup left")
                left.append(cell(module, [("in func", rows[clock, "func"].get("setup left"))]
                                 + ([("in shift", shift)] if shift != rows[first, "shift"].get("setup left") else [])))
            shift_slack = [(f"at {clock}", rows[clock, "shift"].get("setup")) for judge, clock in clocks]
            setup.append([name] + [cell(module, [("", rows[clock, "func"].get("setup"))]) for judge, clock in clocks]
                         + [cell(module, shift_slack)] + left)
            pairs = [(clock, mode) for judge, clock in clocks for mode in MODES]
            if all(rows[clock, mode].get(key) == rows[first, mode].get(key)
                   for clock, mode in pairs for key in ("hold", "hold left")):
                labelled = [(f"in {mode}", rows[first, mode]) for mode in MODES]
            else:
                labelled = [(f"in {mode} at {clock}", rows[clock, mode]) for clock, mode in pairs]
            hold.append([name] + [cell(module, [(label, row.get(key)) for label, row in labelled])
                                  for key in ("hold", "hold left")])
        label = NAMES[module]
        header = ["Ports"] + [f"Slack in func at {clock}" for judge, clock in clocks] + ["Slack in shift"] \
            + [f"Left at {clock}" for judge, clock in clocks]
        lines = list_table(f"Flat setup slack at SS of the {label}'s port groups, and what is left of their "
                           f"budgets (ps)", header, setup)
        lines += [""] + list_table(f"Flat hold slack at FF of the {label}'s port groups, and what is left of their "
                                   f"budgets (ps)", ["Ports", "Hold slack", "Left of the hold budget"], hold)
        text = replace_block(text, path, f".. flat slack of {module}, generated by make port-budgets-doc",
                             f".. end of the flat slack of {module}", lines)
    reads = [sorted(judge.read) for judge in judges]
    folders = " and ".join(f"{judge.flat} at {judge.periods[judges[0].arguments.levels[0]]:,g} ps" for judge in judges)
    same = all(read == reads[0] for read in reads)
    lines = textwrap.wrap(f"The generated tables of this document come from ``make port-groups`` and ``make "
                          f"port-budgets-doc``, at both corners and in both modes, with the reports in {folders}, "
                          + ("which read the same netlists and parasitics." if same else
                             "on these netlists and parasitics."), 78) + [""]
    for judge, read in zip(judges, reads[:1] if same else reads):
        if not same:
            lines += [f"{judge.flat}:", ""]
        lines += [f"- ``{item.split(' of ')[0]}`` of {item.split(' of ')[1]}" for item in read] + [""]
    lines.pop()
    text = replace_block(text, path, ".. flat run, generated by make port-budgets-doc", ".. end of the flat run", lines)
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", choices=GRADES,
                        help="judge this clock grade's configuration (constraints/LEVEL/func_GRADE.sdc, "
                             "signoff/LEVEL_GRADE.toml) in place of the specification's")
    parser.add_argument("--flat", help="folder of make port-groups, build/flat at a grade and build/flat_800 without")
    parser.add_argument("--grade-flat", default="build/flat", help="with --doc, the folder of the grade's reports")
    parser.add_argument("--report", action="append", default=[], metavar="SESSION=FILE",
                        help="read this report for one session in place of the flat folder's")
    parser.add_argument("--sessions", default=",".join(SESSIONS), help="comma-separated sessions to judge")
    parser.add_argument("--levels", default=",".join(LEVELS), help="comma-separated partitions to judge")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--doc", help="write the flat slack tables of the specification's clock (from --flat) and of "
                                      "every grade (from --grade-flat) into this document, and judge nothing")
    arguments = parser.parse_args()
    arguments.sessions = arguments.sessions.split(",")
    arguments.levels = arguments.levels.split(",")
    arguments.report = dict(item.split("=", 1) for item in arguments.report)
    for session in arguments.sessions:
        if session not in SESSIONS:
            parser.error(f"unknown session {session}")
    if arguments.doc and (arguments.grade or arguments.report):
        parser.error("--doc writes every clock's tables from the flat folders, without --grade or --report")
    if arguments.doc:
        judges = [Judge(arguments, None, arguments.flat or "build/flat_800")]
        judges += [Judge(arguments, grade, arguments.grade_flat) for grade in GRADES]
    else:
        judges = [Judge(arguments, arguments.grade, arguments.flat or ("build/flat" if arguments.grade else
                                                                       "build/flat_800"))]
    try:
        for judge in judges:
            judge.run()
        if arguments.doc:
            write_tables(judges, arguments.doc)
    except Failure as failure:
        print(f"check_port_budgets: error: {failure}")
        return 1
    if arguments.doc:
        for judge in judges:
            print(f"check_port_budgets: flat slack of {len({key[:3] for key in judge.rows})} port groups from "
                  f"{judge.flat} written into {arguments.doc}, {len(judge.failures)} "
                  f"{'failure' if len(judge.failures) == 1 else 'failures'} left to make check-port-budgets")
        return 0
    judge = judges[0]
    for note in judge.notes:
        print(f"check_port_budgets: note: {note}")
    for failure in judge.failures:
        print(f"check_port_budgets: FAIL {failure}")
    groups = len({key[:3] for key in judge.rows})
    clock = ", ".join(sorted({f"{period:g} ps" for period in judge.periods.values()}))
    if judge.failures:
        count = len(judge.failures)
        print(f"check_port_budgets: {count} {'failure' if count == 1 else 'failures'} over {groups} port groups "
              f"at {clock or 'no func session'}")
        return 1
    print(f"check_port_budgets: {groups} port groups agree with their budgets in {len(arguments.sessions)} sessions "
          f"at {clock or 'no func session'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
