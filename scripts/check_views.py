#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys


class ParseError(Exception):
    pass


# TOLERANCES
# At a transition of 0 the model and the timing agree to rounding. The model's data-transition column
# reads up to 1.9 ps less setup than the timing on long input wires, which the time tolerance still covers.
TIME_TOLERANCE = 2.0                    # ps
PIN_TOLERANCE = 0                       # database units
LOAD_TOLERANCE = 0.01                   # fF, Liberty prints capacitance to 0.0001 fF

# Ports timed against each model, at least two of each direction where an interface has them.
TIMED_PORTS = {
    "cost": (["cost_valid", "cost_data[0]", "cost_data[63]", "cost_last"], ["cost_ready"]),
    "agg": (["agg_ready"], ["agg_valid", "agg_data[0]", "agg_data[63]", "agg_last"]),
    "wload": (["wload_valid", "wload_data[0]", "wload_data[63]", "wload_last"], ["wload_ready"]),
    "s_axi": (["s_axi_awvalid", "s_axi_wdata[0]", "s_axi_araddr[11]", "s_axi_rready"],
              ["s_axi_awready", "s_axi_rdata[0]", "s_axi_rdata[31]", "s_axi_rvalid", "irq"]),
}
CLOCK_PORTS = ["clk", "axi_clk"]
TIMED_CORNERS = ["slow", "fast"]
ALL_CORNERS = ["slow", "typical", "fast"]

# Where the physical design notes put the aggregated-volume pins. Revision A keeps them on the east edge
# within the logic band (between the macro bands), revision B on the south edge between 370.3 and 396.0 um.
AGG_PLACES = {
    "a": {"edge": "east", "layer": "M4", "axis": "y", "low": "logic band", "high": "logic band"},
    "b": {"edge": "south", "layer": "M5", "axis": "x", "low": 370.3, "high": 396.0},
}
# Revisions A1 and B1 are A and B with a metal-only change, and keep their pins.
AGG_PLACES["a1"] = AGG_PLACES["a"]
AGG_PLACES["b1"] = AGG_PLACES["b"]
# The 1.2 GHz grade is revision A implemented again, with revision A's pins.
AGG_PLACES["g1200"] = AGG_PLACES["a"]
PLACE_ROUNDING = 0.05                   # um, the notes give the span to 0.1 um


class Report:
    def __init__(self):
        self.differences = 0

    def line(self, ok, text):
        print(("ok    " if ok else "DIFF  ") + text)
        if not ok:
            self.differences += 1


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        tokens.append((token, text.count("\n", 0, match.start()) + 1))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ParseError(f"{path}:{line}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][0]
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r}")
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def statement(parent):
        name = take()
        if peek() == ":":
            take(":")
            value = take()
            while peek() not in (";", "}", None):
                value += " " + take()
            if peek() == ";":
                take(";")
            parent.attributes[name] = unquote(value)
            return
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(unquote(token))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek() == ";":
                take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("", [])
    while position < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"{path}: bad number list {text!r}")


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.name())
        if template is None and group.name() != "scalar":
            raise ParseError(f"{path}: table {group.kind} uses unknown template {group.name()!r}")
        self.variables = []
        self.axes = []
        for index in (1, 2, 3):
            variable = template.attributes.get(f"variable_{index}") if template else None
            if variable is None:
                break
            own = group.complex.get(f"index_{index}") or template.complex.get(f"index_{index}")
            if not own:
                raise ParseError(f"{path}: table {group.kind} has no index_{index}")
            self.variables.append(variable)
            self.axes.append(numbers(own[0][0], path))
        rows = group.complex.get("values")
        if not rows:
            raise ParseError(f"{path}: table {group.kind} has no values")
        self.values = [numbers(row, path) for row in rows[0]]
        if len(self.axes) == 2 and (len(self.values) != len(self.axes[0])
                                    or any(len(row) != len(self.axes[1]) for row in self.values)):
            raise ParseError(f"{path}: table {group.kind} does not match its index sizes")
        if len(self.axes) == 1:
            if len(self.values) == 1 and len(self.values[0]) == len(self.axes[0]):
                self.values = [[value] for value in self.values[0]]
            elif len(self.values) != len(self.axes[0]):
                raise ParseError(f"{path}: table {group.kind} does not match its index size")

    def axis(self, variable):
        return self.axes[self.variables.index(variable)] if variable in self.variables else [None]

    def at(self, point):
        indices = []
        for variable, axis in zip(self.variables, self.axes):
            value = point.get(variable)
            matches = [index for index, item in enumerate(axis) if value is not None and abs(item - value) < 1e-6]
            if not matches:
                return None
            indices.append(matches[0])
        if not indices:
            return self.values[0][0]
        row = self.values[indices[0]]
        return row[indices[1]] if len(indices) > 1 else row[0]


class LibertyView:
    def __init__(self, path, cell_name):
        self.path = path
        library = parse_liberty(path)
        time_unit = library.attributes.get("time_unit", "")
        capacitance_unit = library.complex.get("capacitive_load_unit", [[""]])[0]
        if time_unit != "1ps" or [item.strip() for item in capacitance_unit] != ["1", "fF"]:
            raise ParseError(f"{path}: units {time_unit} and {capacitance_unit}, expected 1ps and 1 fF")
        self.templates = {group.name(): group for group in library.find("lu_table_template")}
        self.types = {group.name(): group for group in library.find("type")}
        cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
        if len(cells) != 1:
            raise ParseError(f"{path}: expected one cell {cell_name}, found {len(cells)}")
        self.cell = cells[0]
        self.pins = {}
        self.buses = {}
        for pin in self.cell.find("pin"):
            self.pins[pin.name()] = pin
        for bus in self.cell.find("bus"):
            bus_type = self.types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise ParseError(f"{path}: bus {bus.name()} has no known bus_type")
            try:
                first = int(bus_type.attributes["bit_from"])
                last = int(bus_type.attributes["bit_to"])
                width = int(bus_type.attributes["bit_width"])
            except (KeyError, ValueError):
                raise ParseError(f"{path}: bus type {bus_type.name()} lacks bit_from, bit_to or bit_width")
            if width != abs(first - last) + 1:
                raise ParseError(f"{path}: bus type {bus_type.name()} is {width} wide from {first} to {last}")
            self.buses[bus.name()] = (bus.attributes.get("direction"), first, last)
            for pin in bus.find("pin"):
                direction = pin.attributes.get("direction", bus.attributes.get("direction"))
                pin.attributes.setdefault("direction", direction)
                self.pins[pin.name()] = pin

    def ports(self):
        found = {}
        found.update(self.buses)
        for name, pin in self.pins.items():
            if "[" not in name:
                found[name] = (pin.attributes.get("direction"), None, None)
        return found

    def clocks(self):
        return sorted(name for name, pin in self.pins.items() if pin.attributes.get("clock") == "true")

    def arcs(self, port):
        pin = self.pins.get(port)
        if pin is None:
            return []
        found = []
        for timing in pin.find("timing"):
            tables = {}
            for group in timing.groups:
                tables[group.kind] = Table(group, self.templates, self.path)
            found.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"),
                          "sdf_cond" in timing.attributes, tables))
        return found


# VERILOG
def netlist_ports(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"{path}: no module {top}")
    order = [name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = re.fullmatch(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)",
                                   statement, re.S)
        if not declaration:
            raise ParseError(f"{path}: cannot read declaration {statement.strip()!r}")
        direction, first, last, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise ParseError(f"{path}: cannot read port name {name!r}")
            ports[name] = (direction, int(first) if first else None, int(last) if last else None)
    if sorted(ports) != sorted(order):
        raise ParseError(f"{path}: port list and declarations of {top} differ")
    return ports


# LEF AND DEF
def shape_edges(box, die):
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[1] == die[1]:
        edges.append("south")
    if box[3] == die[3]:
        edges.append("north")
    return "+".join(edges) or "inside"


def orient(dx, dy, orientation):
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FW": (-dy, -dx), "FE": (dy, dx)}[orientation]


def read_def(path):
    header = []
    pin_lines = []
    macros = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("PINS "):
                    section = "pins"
                    header.append(line)
                elif line.startswith("COMPONENTS "):
                    section = "components"
                else:
                    header.append(line)
            elif line.startswith("END "):
                section = None
            elif section == "pins":
                pin_lines.append(line)
            elif "fakeram" in line:
                place = re.search(r"-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not place:
                    raise ParseError(f"{path}: cannot read component {line.strip()!r}")
                macros.append((place.group(1), place.group(2), int(place.group(3)), int(place.group(4))))
    text = "".join(header)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pins = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    if not (design and units and die and pins):
        raise ParseError(f"{path}: missing DESIGN, UNITS, a rectangular DIEAREA or PINS")
    die = tuple(int(value) for value in die.groups())
    found = {}
    for entry in "".join(pin_lines).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise ParseError(f"{path}: cannot read pin entry {entry[:60]!r}")
        name = name.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", entry)[1:] or [entry]:
            if re.search(r"\+\s+(?:POLYGON|VIA)\b", port):
                raise ParseError(f"{path}: pin {name} has a shape other than a rectangle")
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not layers:
                raise ParseError(f"{path}: pin {name} is unplaced or has no layer shape")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = orient(x0, y0, orientation)
                bx, by = orient(x1, y1, orientation)
                box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
                shapes.append((layer, box))
        found[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(found) != int(pins.group(1)):
        raise ParseError(f"{path}: PINS says {pins.group(1)}, found {len(found)}")
    return design.group(1), int(units.group(1)), die, found, macros


def read_lef(path, units):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    macros = re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise ParseError(f"{path}: expected one MACRO, found {len(macros)}")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if not size:
        raise ParseError(f"{path}: MACRO {name} has no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ParseError(f"{path}: MACRO {name} has an ORIGIN other than 0 0")

    def dbu(value):
        scaled = float(value) * units
        if abs(scaled - round(scaled)) > 1e-6:
            raise ParseError(f"{path}: {value} is off the {units} per um grid")
        return int(round(scaled))

    width, height = dbu(size.group(1)), dbu(size.group(2))
    pins = {}
    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", pin_body, re.M | re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    values = [word for word in words[1:] if word != "MASK"]
                    if len(values) == 5:
                        values = values[1:]
                    if len(values) != 4:
                        raise ParseError(f"{path}: pin {pin_name}: cannot read {statement.strip()!r}")
                    x0, y0, x1, y1 = (dbu(value) for value in values)
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                else:
                    raise ParseError(f"{path}: pin {pin_name}: cannot read {statement.strip()!r}")
        pins[pin_name.replace("\\", "")] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return name, (width, height), pins


def shape_key(layer, box, die):
    centre_x2 = box[0] + box[2]
    centre_y2 = box[1] + box[3]
    return (layer, shape_edges(box, die), centre_x2, centre_y2)


def describe(key, units):
    layer, edge, x2, y2 = key
    return f"{layer} {edge} ({x2 / 2 / units:.3f}, {y2 / 2 / units:.3f})"


def logic_band(macros, die, units):
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")) as handle:
        height = re.search(r"^set macro_height\s+([\d.]+)", handle.read(), re.M)
    if not macros or not height:
        raise ParseError("no macros in the DEF or no macro_height in flow/settings.tcl")
    middle = (die[1] + die[3]) / 2
    south = [y for name, master, x, y in macros if y < middle]
    north = [y for name, master, x, y in macros if y >= middle]
    if not south or not north:
        raise ParseError("the DEF has no macro band on one side")
    return round((max(south) - die[1]) / units + float(height.group(1)), 3), round((min(north) - die[1]) / units, 3)


def check_lef(report, revision, lef_path, def_path):
    design, units, die, def_pins, macros = read_def(def_path)
    name, (width, height), lef_pins = read_lef(lef_path, units)
    tag = f"rev {revision} lef"
    report.line(name == design, f"{tag} macro name {name}, design {design}")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.line((width, height) == (die_width, die_height),
                f"{tag} size {width / units:.3f} x {height / units:.3f} um, die "
                f"{die_width / units:.3f} x {die_height / units:.3f} um")
    die_local = (0, 0, die_width, die_height)
    for pin in sorted(set(def_pins) | set(lef_pins)):
        if pin not in lef_pins:
            report.line(False, f"{tag} pin {pin} missing from the LEF")
            continue
        if pin not in def_pins:
            report.line(False, f"{tag} pin {pin} in the LEF but not in the DEF")
            continue
        expected = sorted(shape_key(layer, (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]),
                                    die_local) for layer, box in def_pins[pin]["shapes"])
        found = sorted(shape_key(layer, box, die_local) for layer, box in lef_pins[pin]["shapes"])
        same = len(expected) == len(found) and all(
            a[:2] == b[:2] and abs(a[2] - b[2]) <= 2 * PIN_TOLERANCE and abs(a[3] - b[3]) <= 2 * PIN_TOLERANCE
            for a, b in zip(expected, found))
        same = same and def_pins[pin]["use"] == lef_pins[pin]["use"]
        if len(expected) == 1 and len(found) == 1:
            text = f"def {describe(expected[0], units)}, lef {describe(found[0], units)}"
        else:
            text = f"def {len(expected)} shapes, lef {len(found)} shapes"
            if not same:
                missing = [describe(key, units) for key in expected if key not in found][:3]
                extra = [describe(key, units) for key in found if key not in expected][:3]
                text += f", first unmatched def {missing} lef {extra}"
        report.line(same, f"{tag} pin {pin} {def_pins[pin]['use'].lower()} {text}")

    place = dict(AGG_PLACES[revision])
    if place["low"] == "logic band":
        try:
            place["low"], place["high"] = logic_band(macros, die, units)
        except ParseError as error:
            report.line(False, f"{tag} agg_* place unknown: {error}")
            return design
    agg = [pin for pin in lef_pins if pin.startswith("agg_")]
    report.line(len(agg) > 0, f"{tag} agg_* pins in the LEF: {len(agg)}")
    wrong = []
    for pin in sorted(agg):
        for layer, box in lef_pins[pin]["shapes"]:
            edge = shape_edges(box, die_local)
            centre = ((box[0] + box[2]) / 2 if place["axis"] == "x" else (box[1] + box[3]) / 2) / units
            if (edge != place["edge"] or layer != place["layer"]
                    or not place["low"] - PLACE_ROUNDING <= centre <= place["high"] + PLACE_ROUNDING):
                wrong.append(f"{pin} {layer} {edge} {place['axis']}={centre:.3f}")
    report.line(not wrong and bool(agg),
                f"{tag} agg_* pins on the {place['edge']} edge, {place['layer']}, {place['axis']} "
                f"{place['low']} to {place['high']} um: {len(agg) - len(wrong)} of {len(agg)}"
                + (f", off: {', '.join(wrong[:4])}" if wrong else ""))
    return design


# LIBERTY AGAINST THE NETLIST
def describe_port(port):
    direction, first, last = port
    return f"{direction}" + (f" [{first}:{last}]" if first is not None else "")


def check_liberty_pins(report, revision, views, design, netlist_path):
    ports = netlist_ports(netlist_path, design)
    models = {}
    for corner in ALL_CORNERS:
        path = os.path.join(views, f"{design}_{corner}.lib")
        model = LibertyView(path, design)
        models[corner] = model
        tag = f"rev {revision} lib {corner}"
        found = model.ports()
        for name in sorted(set(ports) | set(found)):
            if name not in found:
                report.line(False, f"{tag} port {name} missing from the model")
                continue
            if name not in ports:
                report.line(False, f"{tag} port {name} in the model but not in the netlist")
                continue
            same = ports[name] == found[name]
            first, last = ports[name][1], ports[name][2]
            if same and first is not None:
                bits = [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
                missing = [bit for bit in bits if bit not in model.pins
                           or model.pins[bit].attributes.get("direction") != ports[name][0]]
                extra = [pin for pin in model.pins if pin.startswith(name + "[") and pin not in bits]
                same = not missing and not extra
            report.line(same, f"{tag} port {name} netlist {describe_port(ports[name])}, model "
                              f"{describe_port(found[name])}")
        clocks = model.clocks()
        report.line(clocks == sorted(CLOCK_PORTS), f"{tag} clock pins {' '.join(clocks) or 'none'}, expected "
                                                   f"{' '.join(sorted(CLOCK_PORTS))}")
    reference = models[ALL_CORNERS[0]]
    for corner in ALL_CORNERS[1:]:
        same = ({name: pin.attributes.get("direction") for name, pin in reference.pins.items()}
                == {name: pin.attributes.get("direction") for name, pin in models[corner].pins.items()}
                and reference.clocks() == models[corner].clocks())
        report.line(same, f"rev {revision} lib {corner} pins equal those at {ALL_CORNERS[0]}: "
                          f"{len(models[corner].pins)} and {len(reference.pins)}")
    return models


# TIMING REPORTS
def read_timing(path):
    with open(path) as handle:
        text = handle.read()
    if not text.rstrip().endswith("end of timing"):
        raise ParseError(f"{path}: incomplete, the timing session did not finish")
    results = {}
    for port, value in re.findall(r"^own_load (\S+) (\S+)$", text, re.M):
        results[("own_load", port)] = float(value)
    for header, body in re.findall(r"^### (.*?)\n(.*?)^### end$", text, re.M | re.S):
        results[tuple(header.split())] = parse_path(body, path, header)
    return results


def parse_path(body, path, header):
    if re.search(r"^No paths found\.", body, re.M):
        return None
    if "data arrival time" not in body:
        raise ParseError(f"{path}: {header}: no path and no 'No paths found'")
    start = re.search(r"^Startpoint: (\S+) \((.*?)\)", body, re.M)
    lines = body.splitlines()
    try:
        arrival_at = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        arrival = float(lines[arrival_at].split()[0])
        edges = [(index, float(line.split()[1])) for index, line in enumerate(lines)
                 if re.match(r"\s*-?[\d.]+\s+-?[\d.]+\s+clock \S+ \((rise|fall) edge\)", line)]
        launch = [time for index, time in edges if index < arrival_at][0]
        capture = [time for index, time in edges if index > arrival_at][0]
        required = float(re.search(r"^\s*(-?[\d.]+)\s+data required time", body, re.M).group(1))

        def delay_of(label):
            found = [line for line in lines[arrival_at:] if line.strip().endswith(label)]
            return float(found[0].split()[0]) if found else 0.0

        uncertainty = delay_of("clock uncertainty")
        pessimism = delay_of("clock reconvergence pessimism")
        external = [float(line.split()[0]) for line in lines[:arrival_at] if "external delay" in line]
    except (StopIteration, IndexError, AttributeError, ValueError):
        raise ParseError(f"{path}: {header}: cannot read the path report")
    return {"start": start.group(1) if start else "", "start_kind": start.group(2) if start else "",
            "arrival": arrival - launch, "required": required - capture - uncertainty - pessimism,
            "external": external}


def figure(kind, path):
    if path is None:
        return None
    if kind == "setup":
        return path["arrival"] - path["required"]
    if kind == "hold":
        return path["required"] - path["arrival"]
    return path["arrival"]


# TIMING AGAINST THE MODEL
def timing_request(models, ports):
    loads = {}
    transitions = None
    for corner in TIMED_CORNERS:
        model = models[corner]
        for port in ports[1]:
            for related, kind, early, tables in model.arcs(port):
                for table in tables.values():
                    for value in table.axis("total_output_net_capacitance"):
                        if value is not None:
                            loads.setdefault(port, set()).add(value)
        for port in ports[0] + ports[1]:
            for related, kind, early, tables in model.arcs(port):
                for table in tables.values():
                    for variable in ("related_pin_transition", "constrained_pin_transition", "input_net_transition"):
                        axis = {value for value in table.axis(variable) if value is not None}
                        if axis:
                            transitions = axis if transitions is None else transitions & axis
    # Index values that every table holds: 0, which the views SDC gives, and the next one.
    chosen = sorted(transitions or {0.0})[:2]
    lines = ["transitions " + " ".join(f"{value:g}" for value in chosen)]
    lines += [f"input {port}" for port in ports[0]]
    lines += [f"output {port} " + " ".join(f"{value:g}" for value in sorted(loads.get(port, {0.0})))
              for port in ports[1]]
    return "\n".join(lines) + "\n", chosen


def model_value(table, transition, load=None):
    point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
             "input_net_transition": transition}
    if load is not None:
        point["total_output_net_capacitance"] = load
    return table.at(point)


def check_timing(report, revision, corner, model, timing, ports, transitions, clocks):
    tag = f"rev {revision} timing {corner}"
    for port in ports[0]:
        arcs = model.arcs(port)
        for clock in clocks:
            for kind, check, timing_type in (("setup", "max", "setup_rising"), ("hold", "min", "hold_rising")):
                found = [tables for related, arc_type, early, tables in arcs
                         if related == clock and arc_type == timing_type]
                for transition in transitions:
                    sta = {edge: timing.get(("input", port, clock, edge, check, f"{transition:g}"), "absent")
                           for edge in ("rise", "fall")}
                    if "absent" in sta.values():
                        raise ParseError(f"{tag}: no report for {port} {clock} {kind} at {transition:g} ps")
                    if all(path is None for path in sta.values()) and not found:
                        continue
                    for path in sta.values():
                        if path and (path["external"] != [0.0] or path["start"] != port):
                            raise ParseError(f"{tag}: {port} timed from {path['start']} with external "
                                             f"delay {path['external']}, not from the port at 0")
                    texts = []
                    ok = len(found) == 1
                    for edge in ("rise", "fall"):
                        expected = figure(kind, sta[edge])
                        table = found[0].get(f"{edge}_constraint") if len(found) == 1 else None
                        value = model_value(table, transition) if table else None
                        if expected is None or value is None:
                            ok = ok and expected is None and value is None
                        else:
                            ok = ok and abs(value - expected) <= TIME_TOLERANCE
                        texts.append(f"{edge} lib {fmt(value)} sta {fmt(expected)}")
                    report.line(ok, f"{tag} {kind} {port} to {clock} at {transition:g} ps: " + ", ".join(texts))
    for port in ports[1]:
        arcs = model.arcs(port)
        own = timing.get(("own_load", port))
        if own is None:
            raise ParseError(f"{tag}: no net capacitance for {port}")
        firsts = sorted({min(table.axis("total_output_net_capacitance")) for related, kind, early, tables in arcs
                         for table in tables.values() if table.axis("total_output_net_capacitance") != [None]})
        try:
            capacitance = float(model.pins[port].attributes["capacitance"])
        except (KeyError, ValueError):
            raise ParseError(f"{tag}: output {port} has no capacitance")
        report.line(abs(capacitance - own) <= LOAD_TOLERANCE
                    and all(abs(first - capacitance) <= LOAD_TOLERANCE for first in firsts),
                    f"{tag} own load of {port}: pin capacitance {capacitance:g} fF, first load index "
                    f"{' '.join(f'{first:g}' for first in firsts) or 'none'} fF, net in the layout {own:g} fF")
        for clock in clocks:
            for early, check in ((False, "max"), (True, "min")):
                found = [tables for related, arc_type, is_early, tables in arcs
                         if related == clock and arc_type == "rising_edge" and is_early == early]
                for transition in transitions:
                    worst = {}
                    ok = len(found) <= 1
                    loads = sorted({key[6] for key in timing if key[:2] == ("output", port)})
                    present = False
                    for edge in ("rise", "fall"):
                        table = found[0].get(f"cell_{edge}") if len(found) == 1 else None
                        for load in loads:
                            path = timing.get(("output", port, clock, edge, check, f"{transition:g}", load), "absent")
                            if path == "absent":
                                raise ParseError(f"{tag}: no report for {port} {clock} at {transition:g} ps, {load} fF")
                            if path and path["start_kind"].startswith("input port"):
                                raise ParseError(f"{tag}: {port} timed from input {path['start']}")
                            expected = figure("output", path)
                            value = model_value(table, transition, float(load)) if table else None
                            if table and value is None and float(load) not in table.axis(
                                    "total_output_net_capacitance"):
                                continue
                            present = present or expected is not None or value is not None
                            if expected is None or value is None:
                                ok = ok and expected is None and value is None
                                difference = float("inf") if (expected is None) != (value is None) else 0.0
                            else:
                                difference = value - expected
                                ok = ok and abs(difference) <= TIME_TOLERANCE
                            if edge not in worst or abs(difference) > abs(worst[edge][0]):
                                worst[edge] = (difference, load, value, expected)
                    if not present:
                        continue
                    texts = [f"{edge} lib {fmt(item[2])} sta {fmt(item[3])} at {item[1]} fF"
                             for edge, item in sorted(worst.items(), reverse=True)]
                    report.line(ok, f"{tag} clock to output {'early' if early else 'late'} {clock} to {port} at "
                                    f"{transition:g} ps, worst of {len(loads)} load indices: " + ", ".join(texts))


def fmt(value):
    return "none" if value is None else f"{value:.2f}"


# FILES
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def run_timing(layout, script, layout_dir, sdc, request, result, corner, log):
    environment = dict(os.environ, VIEW_CORNER=corner, FLOW_DIR=layout_dir, VIEW_SDC=sdc,
                       TIMING_REQUEST=request, TIMING_RESULT=result)
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(layout) + [script], env=environment, stdout=handle,
                                 stderr=subprocess.STDOUT)
    if status != 0:
        raise ParseError(f"timing session at {corner} exited with {status}, see {log}")


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 3 or words[1] not in ("input", "output"):
                raise ParseError(f"{path}: cannot read {line.strip()!r}")
            group = ports.setdefault(words[0], ([], []))
            group[0 if words[1] == "input" else 1].extend(words[2:])
    return ports


# SPARE CELL LIST
# The hand-off list gives each spare's cell, lower-left corner in um, orientation and the net of its
# tied inputs (a tie cell's output net). It is compared with the routed DEF, read independently of the
# database code that wrote the list. Outputs of spare gates and flops (Y, QN) and the flop's clock are
# not tie nets.
DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MY90", "FE": "MX90"}
SPARE_UNTIED_PINS = {"Y", "QN", "CLK"}


def read_spare_list(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ParseError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            name, cell, x, y, orientation, tie = fields
            entries[name] = (cell, round(float(x) * 1000), round(float(y) * 1000), orientation, tie)
    return entries


def read_def_spares(path, prefix):
    components = {}
    nets = {}
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components" and line.lstrip().startswith("- " + prefix):
                match = re.search(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match:
                    raise ParseError(f"{path}: cannot read spare component {line.strip()!r}")
                name, cell, x, y, orientation = match.groups()
                components[name] = (cell, int(x), int(y), DEF_ORIENT[orientation])
            elif section == "nets":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1).replace("\\", "")
                for inst, pin in re.findall(r"\(\s*(" + re.escape(prefix) + r"\S+)\s+(\S+)\s*\)", line):
                    if net is None:
                        raise ParseError(f"{path}: connection outside a net: {line.strip()!r}")
                    nets.setdefault(inst, []).append((pin, net))
    if units is None:
        raise ParseError(f"{path}: no UNITS line")
    return units, components, nets


def check_spare_list(report, revision, list_path, def_path, prefix="spare_"):
    listed = read_spare_list(list_path)
    units, components, nets = read_def_spares(def_path, prefix)
    report.line(len(listed) > 0 and len(listed) == len(components),
                f"rev {revision} spare list holds {len(listed)} cells, the DEF {len(components)}")
    differences = []
    for name, (cell, x, y, orientation) in sorted(components.items()):
        if name not in listed:
            differences.append(f"{name} not in the list")
            continue
        scale = units / 1000
        ties = sorted({net for pin, net in nets.get(name, []) if pin not in SPARE_UNTIED_PINS})
        found = (cell, round(x / scale), round(y / scale), orientation, ",".join(ties) or "-")
        if listed[name][4] == "used":
            # A used spare is listed as such and must be off its tie nets in the DEF.
            on_ties = all(net.startswith(prefix) for net in ties)
            found = found[:4] + ("tied" if on_ties else "used",)
        if found != listed[name]:
            differences.append(f"{name}: DEF {found}, list {listed[name]}")
    differences += [f"{name} not in the DEF" for name in sorted(set(listed) - set(components))]
    report.line(not differences, f"rev {revision} spare list equals the DEF's cells, places, orientations and "
                f"tie nets {differences[:3]}")


def check_revision(report, arguments, revision, views, layout_dir):
    design = "pisanite_cva"
    names = [f"{design}.lef", f"{design}.v", f"{design}.spef", f"{design}.gds", f"{design}.sdc", "views.sdc",
             f"{design}_spares.txt"]
    names += [f"{design}_{corner}.lib" for corner in ALL_CORNERS]
    layout_files = ["6_final.def", "6_final.odb", "6_final.v", "6_final.spef", "6_final.gds"]
    missing = [os.path.join(views, name) for name in names if not os.path.isfile(os.path.join(views, name))]
    missing += [os.path.join(layout_dir, name) for name in layout_files
                if not os.path.isfile(os.path.join(layout_dir, name))]
    for path in missing:
        report.line(False, f"rev {revision} missing file {path}")
    if missing:
        return

    for suffix in ("v", "spef", "gds"):
        same = digest(os.path.join(views, f"{design}.{suffix}")) == digest(os.path.join(layout_dir, f"6_final.{suffix}"))
        report.line(same, f"rev {revision} {design}.{suffix} equals {layout_dir}/6_final.{suffix}")

    check_spare_list(report, revision, os.path.join(views, f"{design}_spares.txt"),
                     os.path.join(layout_dir, "6_final.def"))

    design = check_lef(report, revision, os.path.join(views, f"{design}.lef"), os.path.join(layout_dir, "6_final.def"))
    models = check_liberty_pins(report, revision, views, design, os.path.join(layout_dir, "6_final.v"))

    ports = (sum((group[0] for group in arguments.ports.values()), []),
             sum((group[1] for group in arguments.ports.values()), []))
    for group, (inputs, outputs) in arguments.ports.items():
        for port in inputs + outputs:
            if port not in models["slow"].pins:
                raise ParseError(f"rev {revision}: timed port {port} is not in the model")
    work = os.path.join(arguments.work_dir, f"revision_{revision}")
    os.makedirs(work, exist_ok=True)
    request, transitions = timing_request(models, ports)
    request_path = os.path.join(work, "timing_request.txt")
    with open(request_path, "w") as handle:
        handle.write(request)
    for corner in TIMED_CORNERS:
        result = os.path.join(work, f"timing_{corner}.txt")
        if not arguments.reuse_timing or not os.path.exists(result):
            run_timing(arguments.layout, arguments.timing_script, layout_dir, os.path.join(views, "views.sdc"),
                       request_path, result, corner, os.path.join(work, f"timing_{corner}.log"))
        check_timing(report, revision, corner, models[corner], read_timing(result), ports, transitions,
                     CLOCK_PORTS)


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and compares them with the "
                                                 "routed design of each revision.")
    parser.add_argument("--revision", action="append", nargs=3, metavar=("NAME", "VIEWS", "LAYOUT"), required=True,
                        help="revision name (a, b, a1, b1 or g1200), its views folder and its layout folder")
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--timing-script", default=os.path.join(os.path.dirname(__file__), "views_timing.tcl"))
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--reuse-timing", action="store_true",
                        help="compare against the timing results already in the work folder")
    parser.add_argument("--ports", help="file of 'GROUP input|output PORT...' lines in place of the built-in list")
    arguments = parser.parse_args()

    report = Report()
    try:
        arguments.ports = read_ports(arguments.ports) if arguments.ports else TIMED_PORTS
    except (ParseError, OSError) as error:
        report.line(False, f"cannot read the port list: {error}")
        arguments.revision = []

    for name, views, layout_dir in arguments.revision:
        if name not in AGG_PLACES:
            parser.error(f"unknown revision {name}")
        try:
            check_revision(report, arguments, name, views, layout_dir)
        except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
            report.line(False, f"rev {name} cannot check: {type(error).__name__}: {error}")
    if report.differences:
        print(f"VIEWS FAIL: {report.differences} differences")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
