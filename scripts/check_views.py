#!/usr/bin/env python3
# ===========================================================================
# check_views.py : hand-off views against each other and the RTL
# ===========================================================================

import math
import os
import re
import sys

TOP = "kelowna_gmp"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift", "scan_capture")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
RELATIVE_TOLERANCE = 0.01
ABSOLUTE_TOLERANCE = 0.5
SIZE_TOLERANCE = 0.001
SLACK_TOLERANCE = 0.005
SDC_LEFTOVERS = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "/opt/signoff")

problems = []


class Unparsed(Exception):
    pass


def problem(text):
    problems.append(text)
    print(f"problem: {text}")


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problem(f"no file {path}")
        return None
    with open(path, errors="replace") as stream:
        return stream.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ---------------------------------------------------------------------------
# RTL top
# ---------------------------------------------------------------------------

RTL_PORT = re.compile(r"^(input|output|inout)?\s*(?:logic|wire|reg)?\s*(?:signed\s*)?"
                      r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)$")


def rtl_ports(path):
    text = read(path)
    if text is None:
        return None
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"\bmodule\s+{TOP}\b(.*?)\)\s*;", text, re.S)
    if header is None:
        raise Unparsed(f"rtl: no header of module {TOP} in {path}")
    body = header.group(1)
    parameters = re.match(r"\s*#\s*\((.*?)\)\s*\(", body, re.S)
    body = body[parameters.end():] if parameters else body.split("(", 1)[-1]
    ports = {}
    direction, msb, lsb = None, None, None
    for entry in body.split(","):
        entry = " ".join(entry.split())
        match = RTL_PORT.match(entry)
        if match is None:
            raise Unparsed(f"rtl: unparsed port '{entry}'")
        if match.group(1):
            direction = match.group(1)
            msb = int(match.group(2)) if match.group(2) else None
            lsb = int(match.group(3)) if match.group(3) else None
        if direction is None:
            raise Unparsed(f"rtl: port '{entry}' without a direction")
        for bit in bits(match.group(4), msb, lsb):
            ports[bit] = direction
    return ports


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

NETLIST_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;\s*$")


def netlist_ports(path):
    text = read(path)
    if text is None:
        return None
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);\s*$", text, re.S | re.M)
    if module is None:
        raise Unparsed(f"netlist: no module {TOP} in {path}")
    listed = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    declared = []
    for line in text[module.end():].splitlines():
        if not line.strip():
            continue
        match = NETLIST_PORT.match(line)
        if match is None:
            if re.match(r"^\s*(input|output|inout)\b", line):
                raise Unparsed(f"netlist: unparsed line '{line.strip()}'")
            break
        declared.append(match.group(4))
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for bit in bits(match.group(4), msb, lsb):
            ports[bit] = match.group(1)
    if sorted(listed) != sorted(declared):
        problem(f"netlist: header lists {len(listed)} ports, declarations {len(declared)}")
    return ports


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

LEF_MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION",
                        "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "VIA", "OBS", "END",
                        "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                        "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA"}


def lef_view(path):
    text = read(path)
    if text is None:
        return None
    view = {"size": None, "pins": {}, "supplies": {}, "obstructions": {}}
    in_macro = False
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if not in_macro:
            if words[:2] == ["MACRO", TOP]:
                in_macro = True
            elif words[0] == "MACRO":
                raise Unparsed(f"lef: line {number}: macro {words[1]} is not {TOP}")
            continue
        keyword = words[0]
        if keyword not in LEF_MACRO_STATEMENTS:
            raise Unparsed(f"lef: unparsed line {number} '{line.strip()}'")
        if keyword == "SIZE":
            view["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "rects": 0}
        elif keyword == "DIRECTION" and pin:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
            if pin:
                pin["layers"].add(layer)
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if pin:
                pin["rects"] += 1
            elif in_obstruction:
                view["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END" and len(words) > 1:
            if pin and words[1] == pin["name"]:
                table = view["pins"] if pin["use"] == "SIGNAL" else view["supplies"]
                table[pin["name"]] = pin
                pin = None
            elif words[1] == TOP:
                in_macro = False
        elif keyword == "END" and in_obstruction and pin is None:
            in_obstruction = False
    if view["size"] is None:
        raise Unparsed(f"lef: no SIZE of macro {TOP} in {path}")
    return view


# ---------------------------------------------------------------------------
# Liberty model
# ---------------------------------------------------------------------------

class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
LIBERTY_SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
LIBERTY_COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')


def liberty_tree(path):
    text = read(path)
    if text is None:
        return None
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    root = Group("root", "")
    stack = [root]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise Unparsed(f"liberty: line {number}: brace without a group in {path}")
            stack.pop()
            continue
        match = LIBERTY_GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip())
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        match = LIBERTY_COMPLEX.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2)
            continue
        match = LIBERTY_SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
            continue
        raise Unparsed(f"liberty: unparsed line {number} '{line}' in {path}")
    if len(stack) != 1:
        raise Unparsed(f"liberty: {len(stack) - 1} groups left open in {path}")
    return root


def numbers(text):
    return [float(value) for value in text.strip().strip('"').split(",")]


def liberty_view(path):
    root = liberty_tree(path)
    if root is None:
        return None
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unparsed(f"liberty: {len(libraries)} libraries in {path}")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps" or \
            library.attributes.get("capacitive_load_unit", "").replace(" ", "") != "1,fF":
        raise Unparsed(f"liberty: units other than 1ps and 1fF in {path}")
    cells = [cell for cell in library.children("cell") if cell.argument == TOP]
    if len(cells) != 1:
        raise Unparsed(f"liberty: no single cell {TOP} in {path}")
    widths = {group.argument: int(group.attributes["bit_width"]) for group in library.children("type")}
    ports = {}
    pins = {}
    for pin in cells[0].children("pin"):
        ports[pin.argument] = pin.attributes.get("direction")
        pins[pin.argument] = pin
    for bus in cells[0].children("bus"):
        members = bus.children("pin")
        width = widths.get(bus.attributes.get("bus_type"))
        if width != len(members):
            problem(f"liberty: bus {bus.argument} has {len(members)} pins, its type {width} bits in {path}")
        for pin in members:
            ports[pin.argument] = pin.attributes.get("direction", bus.attributes.get("direction"))
            pins[pin.argument] = pin
    return {"ports": ports, "pins": pins}


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < x:
        index += 1
    x0, x1 = axis[index - 1], axis[index]
    y0, y1 = values[index - 1], values[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_arc(view, port, clock, kind, edge, load):
    pin = view["pins"].get(port)
    if pin is None:
        return None
    timing_type = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[kind]
    table_name = {"setup": f"{edge}_constraint", "hold": f"{edge}_constraint",
                  "clock_to_output": f"cell_{edge}"}[kind]
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != timing_type:
            continue
        for table in timing.children(table_name):
            values = numbers(table.attributes["values"])
            if "index_1" not in table.attributes:
                return values[0]
            return interpolate(numbers(table.attributes["index_1"]), values, load)
    return None


# ---------------------------------------------------------------------------
# Port paths reported by the corner's session
# ---------------------------------------------------------------------------

REPORT_FIXED = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): |^\s*\(.*\)$|^-+$|"
                          r"^\s*(Cap\s+)?Delay\s+Time\s+Description$")
REPORT_ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+){0,2}-?\d+\.\d+)\s+(\S.*)$")


def report_paths(path):
    text = read(path)
    if text is None:
        return None
    paths = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or REPORT_FIXED.match(line):
            if current is not None and line.startswith("Path Type: "):
                current["side"] = line.split(": ", 1)[1].strip()
            continue
        if line.startswith("arc "):
            words = line.split()
            if len(words) != 6:
                raise Unparsed(f"report: unparsed line {number} '{line}' in {path}")
            current = {"rows": [], "side": None}
            paths[tuple(words[1:])] = current
            continue
        if line.strip() == "No paths found.":
            if current is not None:
                current["rows"] = None
            continue
        match = REPORT_ROW.match(line)
        if match is None or current is None or current["rows"] is None:
            raise Unparsed(f"report: unparsed line {number} '{line.strip()}' in {path}")
        values = [float(value) for value in match.group(1).split()]
        description = re.sub(r"^[v^] ", "", match.group(2).strip())
        current["rows"].append((values, description))
    return paths


def row_time(rows, description, start=0):
    for index in range(start, len(rows)):
        if rows[index][1] == description:
            return rows[index][0][-1], index
    raise Unparsed(f"report: no '{description}' row")


def row_delay(rows, description, start=0):
    for index in range(start, len(rows)):
        if rows[index][1] == description and len(rows[index][0]) >= 2:
            return rows[index][0][-2], index
    raise Unparsed(f"report: no '{description}' row")


# Setup and hold as a Liberty constraint counts them: from the port, without
# uncertainty. Clock-to-output from the launching edge, with its load.
def block_figure(path, kind):
    rows = path["rows"]
    if kind == "clock_to_output":
        launch = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
        edges = [values[-1] for values, description in rows if launch.match(description)]
        arrival, end = row_time(rows, "data arrival time")
        if not edges or not rows[end - 1][1].endswith("(out)"):
            raise Unparsed("report: clock-to-output path without a launch edge or an output port")
        loads = [values[0] for values, description in rows[:end] if len(values) == 3]
        return arrival - edges[0], loads[-1]
    external, _ = row_time(rows, "input external delay")
    arrival, end = row_time(rows, "data arrival time")
    latency, at = row_delay(rows, "clock network delay (propagated)", end)
    data = arrival - external
    if kind == "setup":
        required, _ = row_delay(rows, "library setup time", at)
        return data - latency - required, None
    hold, _ = row_delay(rows, "library hold time", at)
    return latency - data + hold, None


def within(liberty, block):
    return abs(liberty - block) <= max(ABSOLUTE_TOLERANCE, RELATIVE_TOLERANCE * abs(block))


def check_arcs(corner, liberty, report):
    checked = passed = 0
    worst = None
    for key, path in sorted(report.items()):
        port, edge, kind, clock, timing = key
        if timing != "derated":
            continue
        label = f"{corner} {port} {edge} {kind} {clock}"
        checked += 1
        if path["rows"] is None or not path["rows"]:
            problem(f"arc {label}: no path in the report")
            continue
        side = "min" if kind == "hold" else "max"
        if path["side"] != side:
            problem(f"arc {label}: the report's path is {path['side']}, expected {side}")
            continue
        try:
            block, load = block_figure(path, kind)
            nominal = report.get((port, edge, kind, clock, "nominal"))
            nominal = block_figure(nominal, kind)[0] if nominal and nominal["rows"] else None
        except Unparsed as error:
            problem(f"arc {label}: {error}")
            continue
        value = liberty_arc(liberty, port, clock, kind, edge, load)
        if value is None:
            problem(f"arc {label}: no such arc in the Liberty model")
            continue
        difference = value - block
        at_load = f" at {load:.2f} fF" if load is not None else ""
        line = (f"arc {label}: liberty {value:.2f} ps{at_load}, block {block:.2f} ps, "
                f"off {difference:+.2f} ps")
        if nominal is not None:
            line += f" (block without derates {nominal:.2f} ps)"
        if within(value, block):
            print(line + ": PASS")
            passed += 1
            continue
        print(line + ": FAIL")
        problems.append(f"arc {label} off {difference:+.2f} ps")
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (label, difference)
    return checked, passed, worst


# ---------------------------------------------------------------------------
# SDC views
# ---------------------------------------------------------------------------

# Port slacks as a session wrote them, or None with the session's first
# error when it stopped before the end line.
def port_slacks(path, label, log):
    if os.path.isfile(path) and os.path.getsize(path) > 0:
        with open(path) as stream:
            lines = stream.read().splitlines()
    else:
        lines = []
    if not lines or lines[-1] != "end":
        reason = "no end line" if lines else "no report"
        if os.path.isfile(log):
            with open(log, errors="replace") as stream:
                errors = [line.strip() for line in stream if line.startswith("Error")]
            if errors:
                reason = errors[0]
        problem(f"{label} ({reason}, {os.path.basename(log)})")
        return None
    slacks = {}
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if len(words) != 4 or words[0] != "port":
                raise ValueError
            slacks[words[1]] = {"max": float(words[2]), "min": float(words[3])}
        except ValueError:
            raise Unparsed(f"sdc: unparsed line {number} '{line}' in {path}")
    return slacks


def check_sdc_views(views, check):
    expected = {f"{TOP}_{mode}_{corner}.sdc": (mode, corner) for mode in MODES for corner in CORNERS}
    for name in sorted(os.listdir(views)):
        if name.startswith(TOP) and name.endswith(".sdc") and name not in expected:
            problem(f"sdc: {name} is no view of a mode and corner")
    read_back = compared = 0
    worst = 0.0
    for name, (mode, corner) in expected.items():
        label = f"sdc {mode} {corner}"
        text = read(os.path.join(views, name))
        if text is not None:
            for word in SDC_LEFTOVERS:
                if word in text:
                    problem(f"{label}: still refers to {word}")
            if not ("set_input_delay" in text and "set_output_delay" in text):
                problem(f"{label}: no port budgets")
            comment = " ".join(line[1:].strip() for line in text.splitlines() if line.startswith("#"))
            if f"from constraints/{TOP}_{mode}.sdc for the {corner} corner" not in comment:
                problem(f"{label}: the header names another mode file or corner")
        stem = os.path.join(check, f"sdc_{mode}_{corner}")
        constraints = port_slacks(f"{stem}_constraints.txt",
                                  f"{label}: mode constraints not timed", f"{stem}.log")
        view = port_slacks(f"{stem}_view.txt", f"{label}: not read on its own", f"{stem}_view.log")
        if constraints is None or view is None:
            continue
        read_back += 1
        if not any(math.isfinite(value) for slacks in constraints.values() for value in slacks.values()):
            problem(f"{label}: no port has a finite slack with the mode constraints")
        for port in sorted(set(constraints) ^ set(view)):
            problem(f"{label}: port {port} timed in one session only")
        misses = []
        view_worst = 0.0
        for port in sorted(set(constraints) & set(view)):
            for side in ("max", "min"):
                ours, theirs = view[port][side], constraints[port][side]
                if ours == theirs:
                    difference = 0.0
                elif math.isinf(ours) or math.isinf(theirs):
                    difference = math.inf
                else:
                    difference = ours - theirs
                compared += 1
                view_worst = max(view_worst, abs(difference))
                if abs(difference) > SLACK_TOLERANCE:
                    misses.append((abs(difference), f"{port} {side} {ours:.3f} ps with the view"))
        worst = max(worst, view_worst)
        if misses:
            print(f"{label}: {len(misses)} port slacks differ from the mode constraints: FAIL")
            worst_miss = max(misses)
            problem(f"{label}: {len(misses)} port slacks differ from the mode constraints, worst "
                    f"{worst_miss[1]}, off {worst_miss[0]:.3f} ps")
        else:
            print(f"{label}: {len(view)} ports, slacks within {view_worst:.4f} ps of the mode constraints: PASS")
    return read_back, compared, worst


# ---------------------------------------------------------------------------
# Comparisons
# ---------------------------------------------------------------------------

def compare_ports(name, ports, reference):
    for bit in sorted(set(reference) - set(ports)):
        problem(f"{name}: port {bit} missing")
    for bit in sorted(set(ports) - set(reference)):
        problem(f"{name}: port {bit} not in the RTL")
    for bit in sorted(set(ports) & set(reference)):
        if ports[bit] != reference[bit]:
            problem(f"{name}: port {bit} is {ports[bit]}, the RTL's {reference[bit]}")


def check_lef(lef, die_path):
    die_text = read(die_path)
    if die_text is None:
        return
    words = die_text.split()
    if len(words) != 5 or words[0] != "die":
        raise Unparsed(f"die: unparsed '{die_text.strip()}' in {die_path}")
    x0, y0, x1, y1 = (float(value) for value in words[1:])
    width, height = x1 - x0, y1 - y0
    lef_width, lef_height = lef["size"]
    if abs(lef_width - width) > SIZE_TOLERANCE or abs(lef_height - height) > SIZE_TOLERANCE:
        problem(f"lef: SIZE {lef_width} x {lef_height} um, die {width:.3f} x {height:.3f} um")
    for name, pin in sorted(lef["pins"].items()):
        if not pin["layers"] or pin["rects"] == 0:
            problem(f"lef: pin {name} has no layer or shape")
        elif not pin["layers"] <= set(ROUTING_LAYERS):
            problem(f"lef: pin {name} on {sorted(pin['layers'])}, outside M1 to M7")
    uses = {pin["use"] for pin in lef["supplies"].values()}
    if not {"POWER", "GROUND"} <= uses:
        problem(f"lef: supply pins {sorted(lef['supplies'])} lack a power or a ground pin")
    coverage = []
    for layer in ROUTING_LAYERS:
        boxes = lef["obstructions"].get(layer)
        if not boxes:
            problem(f"lef: no obstruction on {layer}")
            continue
        largest = max((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        coverage.append(largest / (width * height))
    return min(coverage) if coverage else 0.0


def read_head(path, size):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        problem(f"no file {path}")
        return None
    with open(path, "rb") as stream:
        return stream.read(size)


def check_files(views):
    for corner in CORNERS:
        head = read_head(os.path.join(views, f"{TOP}_{corner}.spef"), 2000)
        if head is not None and f'*DESIGN "{TOP}"'.encode() not in head:
            problem(f"spef: {corner} names another design")
    head = read_head(os.path.join(views, f"{TOP}.gds"), 4)
    if head is not None and head != b"\x00\x06\x00\x02":
        problem("gds: no GDSII header")


def main():
    if len(sys.argv) != 3:
        sys.exit("views: FAIL, usage: check_views.py VIEWS_DIR RTL_TOP")
    views, rtl = sys.argv[1:]
    check = os.path.join(views, "check")
    summary = []
    try:
        reference = rtl_ports(rtl)
        if reference is None:
            raise Unparsed("rtl: no top")
        summary.append(f"{len(reference)} port bits")

        netlist = netlist_ports(os.path.join(views, f"{TOP}.v"))
        if netlist is not None:
            compare_ports("netlist", netlist, reference)

        lef = lef_view(os.path.join(views, f"{TOP}.lef"))
        if lef is not None:
            compare_ports("lef", {name: pin["direction"] for name, pin in lef["pins"].items()}, reference)
            coverage = check_lef(lef, os.path.join(check, "die.txt"))
            summary.append(f"LEF {lef['size'][0]} x {lef['size'][1]} um")
            if coverage is not None:
                summary.append(f"obstructions M1 to M7 cover {100 * coverage:.2f}% of the die")

        # The model writes the block's supplies as plain input pins without
        # timing; they are matched against the LEF's supply pins instead.
        supplies = set(lef["supplies"]) if lef is not None else set()
        arcs_checked = arcs_passed = 0
        worst = None
        for corner in CORNERS:
            liberty = liberty_view(os.path.join(views, f"{TOP}_{corner}.lib"))
            if liberty is None:
                continue
            for name in sorted(supplies & set(liberty["ports"])):
                if liberty["pins"][name].children("timing"):
                    problem(f"liberty {corner}: supply {name} has timing arcs")
                del liberty["ports"][name]
            compare_ports(f"liberty {corner}", liberty["ports"], reference)
            report = report_paths(os.path.join(check, f"timing_{corner}.rpt"))
            if report is None:
                continue
            if not any(key[-1] == "derated" for key in report):
                problem(f"report: no port paths in timing_{corner}.rpt")
            checked, passed, corner_worst = check_arcs(corner, liberty, report)
            arcs_checked += checked
            arcs_passed += passed
            if corner_worst and (worst is None or abs(corner_worst[1]) > abs(worst[1])):
                worst = corner_worst
        summary.append(f"{arcs_passed} of {arcs_checked} port arcs within 1% or 0.5 ps")
        if worst:
            summary.append(f"worst {worst[0]} off {worst[1]:+.2f} ps")

        check_files(views)
    except Unparsed as error:
        problem(str(error))

    # The SDC views are checked apart, so that an unparsed view above
    # leaves their findings in the log.
    try:
        read_back, compared, worst_slack = check_sdc_views(views, check)
        summary.append(f"{read_back} of {len(MODES) * len(CORNERS)} SDC views read on their own, "
                       f"{compared} port slacks within {worst_slack:.4f} ps of the mode constraints")
    except Unparsed as error:
        problem(str(error))

    if problems:
        first = problems[0] if len(problems) == 1 else f"{problems[0]} and {len(problems) - 1} more"
        print(f"views: FAIL, {len(problems)} problems ({first}); {', '.join(summary)}")
        sys.exit(1)
    print(f"views: PASS, {', '.join(summary)}")


if __name__ == "__main__":
    main()
