#!/usr/bin/env python3
# Hand-off view check

import argparse
import bisect
import re
import sys
from pathlib import Path

# The clock-to-output comparison is read at a 20 ps clock slew and the 4 fF port load of the constraints.
CLOCK_SLEW_PS = 20.0
OUTPUT_LOAD_FF = 4.0
COMPARED_BUS = "dsp_coef"
COMPARED_CLOCK = "clk_rx"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M7"
UPPER_LAYERS = ["M8", "M9", "Pad"]


class ViewError(Exception):
    pass


def report(verdict, text):
    print(f"check_views: {verdict} {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path} ({error.strerror})")


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# netlist

def read_ports(path, top):
    text = read_text(path)
    found = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not found:
        raise ViewError(f"no module {top} in {path}")
    header = [name.strip() for name in found.group(1).split(",") if name.strip()]
    declared = {}
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, found.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, None if msb == "" else int(msb), None if lsb == "" else int(lsb))
    undeclared = [name for name in header if name not in declared]
    if not header or undeclared:
        raise ViewError(f"{path}: ports without a declaration: {' '.join(undeclared[:5]) or 'none found'}")
    ports = {}
    for name in header:
        direction, msb, lsb = declared[name]
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    return ports


# DEF outline

def read_outline(path):
    with open(path) as file:
        units = None
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise ViewError(f"{path}: DIEAREA comes before UNITS")
                numbers = [float(value) / units for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise ViewError(f"{path}: cannot read '{line.strip()}'")
                xs, ys = numbers[0::2], numbers[1::2]
                return max(xs) - min(xs), max(ys) - min(ys)
    raise ViewError(f"{path}: no DIEAREA")


# LEF abstract

def read_lef(path, top):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ViewError(f"{path}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "shapes": 0}
            pins[words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "pin":
                pin["layers"].add(layer)
            elif section == "obs":
                obstructions.add(layer)
        elif keyword in ("RECT", "POLYGON") and section == "pin":
            pin["shapes"] += 1
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            break
    else:
        raise ViewError(f"{path}: no END {macro or top}, the file is cut short")
    if macro != top:
        raise ViewError(f"{path}: macro {macro}, not {top}")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    return size, pins, obstructions


def check_lef(path, top, ports, outline):
    size, pins, obstructions = read_lef(path, top)
    failed = False
    print(f"check_views: {path} has {len(pins)} pins, size {size[0]:g} by {size[1]:g} um", flush=True)

    # outline
    if abs(size[0] - outline[0]) > 0.0005 or abs(size[1] - outline[1]) > 0.0005:
        report("FAIL", f"LEF size {size[0]:g} by {size[1]:g} um, DEF outline {outline[0]:g} by {outline[1]:g} um")
        failed = True
    else:
        report("PASS", f"LEF size equals the DEF outline, {size[0]:g} by {size[1]:g} um")

    # signal pins against the ports
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    wrong = sorted(name for name in set(ports) & set(signals)
                   if signals[name]["direction"] != ports[name].upper())
    empty = sorted(name for name, pin in signals.items() if pin["shapes"] == 0)
    misplaced = sorted(name for name, pin in signals.items() if not pin["layers"] <= set(ROUTING_LAYERS))
    for problem, names in (("ports missing from the LEF", missing), ("LEF pins that are no port", extra),
                           ("pins with the wrong direction", wrong), ("pins without a shape", empty),
                           (f"pins off {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}", misplaced)):
        if names:
            report("FAIL", f"LEF: {len(names)} {problem}: {' '.join(names[:8])}")
            failed = True
    if not (missing or extra or wrong or empty or misplaced):
        report("PASS", f"LEF has all {len(ports)} ports as pins, each with its direction and a shape")

    # supply pins
    for use in ("POWER", "GROUND"):
        supplies = {name: pin for name, pin in pins.items() if pin["use"] == use}
        if not supplies:
            report("FAIL", f"LEF has no {use.lower()} pin")
            failed = True
        elif any(pin["layers"] != {SUPPLY_LAYER} for pin in supplies.values()):
            layers = sorted(set().union(*(pin["layers"] for pin in supplies.values())))
            report("FAIL", f"LEF {use.lower()} pins {' '.join(supplies)} lie on {' '.join(layers)}, not {SUPPLY_LAYER} alone")
            failed = True
        else:
            report("PASS", f"LEF {use.lower()} pin {' '.join(supplies)} on {SUPPLY_LAYER}")

    # obstructions
    absent = [layer for layer in ROUTING_LAYERS if layer not in obstructions]
    above = sorted(obstructions & set(UPPER_LAYERS))
    if absent or above:
        report("FAIL", f"LEF obstructions lack {' '.join(absent) or 'nothing'} and reach {' '.join(above) or 'nothing'} above")
        failed = True
    else:
        report("PASS", f"LEF obstructions cover {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} and leave {' '.join(UPPER_LAYERS)} free")
    return failed


# Liberty

TOKEN = re.compile(r'(\s+|\\[ \t]*\r?\n|/\*.*?\*/|//[^\n]*)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.group(1) is None:
            tokens.append(match.group(0))
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = tokenize(read_text(path), path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ViewError(f"{path}: '{token}' expected, '{found}' found at token {position}")
        position += 1

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    value.append(unquote(tokens[position]))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise ViewError(f"{path}: cannot read the statement '{name}' at token {position}")

    root = Group("file", [])
    body(root)
    if position != len(tokens):
        raise ViewError(f"{path}: unmatched '}}' at token {position}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = (pin.attributes.get("direction"), pin)
    for bus in cell.children("bus"):
        members = bus.children("pin")
        if not members:
            raise ViewError(f"bus {bus.name()} lists no pins")
        for pin in members:
            pins[pin.name()] = (pin.attributes.get("direction", bus.attributes.get("direction")), pin)
    return pins


def kit_conditions(path):
    text = read_text(path)
    name = re.search(r"default_operating_conditions\s*:\s*\"?(\w+)\"?\s*;", text)
    if not name:
        raise ViewError(f"{path}: no default_operating_conditions")
    group = re.search(rf"operating_conditions\s*\(\s*\"?{name.group(1)}\"?\s*\)\s*{{(.*?)}}", text, re.S)
    if not group:
        raise ViewError(f"{path}: no operating_conditions group {name.group(1)}")
    values = dict(re.findall(r"(\w+)\s*:\s*([-\d.eE+]+)\s*;", group.group(1)))
    return name.group(1), float(values["voltage"]), float(values["temperature"])


def unit_scale(text, units, path):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2) not in units:
        raise ViewError(f"{path}: unit '{text}' is not one of {' '.join(units)}")
    return float(match.group(1)) * units[match.group(2)]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def interpolate(axis, values, point):
    # Extend the end segments linearly beyond the table, as a timer does.
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point, path):
    template = templates.get(table.name(), {})
    variables = [template.get(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index, variable in enumerate(variables, 1):
        if variable is None:
            continue
        axis = table.attributes.get(f"index_{index}") or template.get(f"index_{index}")
        if not axis:
            raise ViewError(f"{path}: table {table.name()} has no index_{index}")
        axes.append((variable, numbers(" ".join(axis))))
    rows = [numbers(row) for row in table.attributes.get("values", [])]
    if not axes or not rows:
        raise ViewError(f"{path}: table {table.name()} has no values")
    coordinates = [point[variable] for variable, _ in axes]
    if len(axes) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != len(axes[0][1]):
            raise ViewError(f"{path}: table {table.name()} does not fit its index")
        return interpolate(axes[0][1], flat, coordinates[0])
    if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
        raise ViewError(f"{path}: table {table.name()} does not fit its index")
    column = [interpolate(axes[1][1], row, coordinates[1]) for row in rows]
    return interpolate(axes[0][1], column, coordinates[0])


def clock_to_output(library, cell, pins, path):
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.name()] = template.attributes
    time_scale = unit_scale(library.attributes.get("time_unit"), {"ps": 1.0, "ns": 1000.0}, path)
    load_unit = library.attributes.get("capacitive_load_unit")
    if not isinstance(load_unit, list) or len(load_unit) != 2:
        raise ViewError(f"{path}: no capacitive_load_unit")
    load_scale = float(load_unit[0]) * {"ff": 1.0, "pf": 1000.0}[load_unit[1].lower()]
    point = {"input_net_transition": CLOCK_SLEW_PS / time_scale,
             "total_output_net_capacitance": OUTPUT_LOAD_FF / load_scale}
    delays = {}
    for name, (_, pin) in pins.items():
        if not name.startswith(COMPARED_BUS + "["):
            continue
        values = []
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != COMPARED_CLOCK or timing.attributes.get("timing_type") != "rising_edge":
                continue
            for table in timing.children("cell_rise") + timing.children("cell_fall"):
                values.append(table_value(table, templates, point, path) * time_scale)
        if not values:
            raise ViewError(f"{path}: {name} has no arc from {COMPARED_CLOCK}")
        delays[name] = (min(values), max(values))
    if not delays:
        raise ViewError(f"{path}: no {COMPARED_BUS} pin")
    return delays


def check_liberty(corner, path, kit_path, top, ports):
    print(f"check_views: reading {path}", flush=True)
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == top]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    pins = liberty_pins(cells[0])
    failed = False

    # ports and directions
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name][0] != ports[name])
    for problem, names in (("ports missing", missing), ("pins that are no port", extra),
                           ("pins with the wrong direction", wrong)):
        if names:
            report("FAIL", f"{corner} Liberty: {len(names)} {problem}: {' '.join(names[:8])}")
            failed = True
    if not (missing or extra or wrong):
        report("PASS", f"{corner} Liberty has all {len(ports)} ports as pins, each with its direction")

    # operating conditions
    name, voltage, temperature = kit_conditions(kit_path)
    attributes = library.attributes
    groups = {group.name(): group.attributes for group in library.children("operating_conditions")}
    seen = []
    try:
        if abs(float(attributes.get("nom_voltage", "nan")) - voltage) > 1e-6:
            seen.append(f"nom_voltage {attributes.get('nom_voltage')}")
        if abs(float(attributes.get("nom_temperature", "nan")) - temperature) > 1e-6:
            seen.append(f"nom_temperature {attributes.get('nom_temperature')}")
        if attributes.get("default_operating_conditions") != name:
            seen.append(f"default_operating_conditions {attributes.get('default_operating_conditions')}")
        if name not in groups:
            seen.append(f"no group {name}")
        elif (abs(float(groups[name].get("voltage", "nan")) - voltage) > 1e-6
              or abs(float(groups[name].get("temperature", "nan")) - temperature) > 1e-6):
            seen.append(f"group {name} at {groups[name].get('voltage')} V and {groups[name].get('temperature')} C")
    except ValueError as error:
        raise ViewError(f"{path}: operating conditions unreadable ({error})")
    if seen:
        report("FAIL", f"{corner} Liberty is not at {name}, {voltage:g} V and {temperature:g} C: {', '.join(seen)}")
        failed = True
    else:
        report("PASS", f"{corner} Liberty is at {name}, {voltage:g} V and {temperature:g} C")
    return failed, clock_to_output(library, cells[0], pins, path)


def pair(text):
    corner, _, path = text.partition("=")
    if not corner or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not CORNER=PATH")
    return corner, path


def main():
    parser = argparse.ArgumentParser(description="Checks the LEF abstract and timing models of a partition.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist, whose top ports the views must carry")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", type=pair, action="append", default=[], help="CORNER=PATH of a timing model")
    parser.add_argument("--kit-liberty", type=pair, action="append", default=[],
                        help="CORNER=PATH of a kit library, whose operating conditions the model must carry")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    arguments = parser.parse_args()

    failed = False
    try:
        print(f"check_views: reading {arguments.netlist} and {arguments.def_file}", flush=True)
        ports = read_ports(arguments.netlist, arguments.top)
        outline = read_outline(arguments.def_file)
        print(f"check_views: {len(ports)} port bits, outline {outline[0]:g} by {outline[1]:g} um", flush=True)
    except ViewError as error:
        report("FAIL", str(error))
        return 1

    try:
        failed |= check_lef(arguments.lef, arguments.top, ports, outline)
    except ViewError as error:
        report("FAIL", str(error))
        failed = True

    kits = dict(arguments.kit_liberty)
    models = dict(arguments.liberty)
    delays = {}
    for corner in (arguments.slow, arguments.fast):
        if corner not in models or corner not in kits:
            report("FAIL", f"no timing model or kit library given for {corner}")
            failed = True
            continue
        try:
            corner_failed, delays[corner] = check_liberty(corner, models[corner], kits[corner], arguments.top, ports)
            failed |= corner_failed
        except ViewError as error:
            report("FAIL", str(error))
            failed = True

    # fast clock to output below the slow one, bit by bit
    slow, fast = arguments.slow, arguments.fast
    if slow in delays and fast in delays:
        bits = sorted(set(delays[slow]) | set(delays[fast]))
        slower = [bit for bit in bits if bit not in delays[slow] or bit not in delays[fast]
                  or delays[fast][bit][0] >= delays[slow][bit][0] or delays[fast][bit][1] >= delays[slow][bit][1]]
        ranges = {corner: (min(low for low, _ in delays[corner].values()), max(high for _, high in delays[corner].values()))
                  for corner in (slow, fast)}
        figures = ", ".join(f"{corner} {ranges[corner][0]:.1f} to {ranges[corner][1]:.1f} ps" for corner in (slow, fast))
        where = f"at {CLOCK_SLEW_PS:g} ps clock slew and {OUTPUT_LOAD_FF:g} fF"
        if slower:
            report("FAIL", f"{COMPARED_BUS} clock to output is not faster at {fast} on {len(slower)} bits "
                           f"({' '.join(slower[:4])}): {figures} {where}")
            failed = True
        else:
            report("PASS", f"{COMPARED_BUS} clock to output is faster at {fast} on all {len(bits)} bits: {figures} {where}")
    else:
        report("FAIL", f"{COMPARED_BUS} clock to output not compared, a model is missing")
        failed = True

    print(f"check_views: {'FAIL' if failed else 'PASS'}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
