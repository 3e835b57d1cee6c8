#!/usr/bin/env python3
"""Port arcs of the timing models against flat timing of the routed block."""

import argparse
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!\'*&|^]+|[{}():;,]')
KINDS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling"),
         "max": ("rising_edge",), "min": ("rising_edge",)}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("max", "rise"): "cell_rise", ("max", "fall"): "cell_fall",
          ("min", "rise"): "cell_rise", ("min", "fall"): "cell_fall"}
# The constraints give the scan inputs in func only a bound that ignores clock latency, which no arc can carry,
# so their difference is reported and not judged.
BOUND_ONLY = {"scan inputs"}
GROUP_PREFIXES = ("dsp_", "afe_", "cfg_", "scan_in")
GROUP_NAMES = {("input", "dsp"): "DSP inputs", ("input", "axi"): "AXI inputs", ("input", "scan"): "scan inputs",
               ("output", "dsp"): "DSP outputs", ("output", "afe"): "AFE and cfg_phase", ("output", "axi"): "AXI outputs"}


def fail(message):
    print(f"model_compare: FAIL, {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                group.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                args = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_body(Group(name, args)))
                else:
                    group.attributes.setdefault(name, []).append(args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"{path} cannot be read near token {position}: '{name} {tokens[position]}'")
        return group

    root = parse_body(Group("file", []))
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def lookup(table, templates, point):
    """Bilinear interpolation in a Liberty table, with extrapolation as a timer does it."""
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        fail(f"table template {table.args} is not defined")
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
    indices = []
    for axis in (1, 2):
        own = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
        indices.append(numbers(own[0][0]) if own else None)
    values = [numbers(row) for row in table.attributes["values"][0]]
    if variables[1] is None:
        values = [[value] for value in values[0]]

    def bracket(axis, value):
        index = indices[axis]
        if index is None or len(index) == 1:
            return 0, 0, 0.0
        high = next((i for i, edge in enumerate(index) if edge >= value), len(index) - 1)
        high = max(high, 1)
        low = high - 1
        return low, high, (value - index[low]) / (index[high] - index[low])

    x = point[variables[0]]
    y = point[variables[1]] if variables[1] else 0.0
    i0, i1, fx = bracket(0, x)
    j0, j1, fy = bracket(1, y) if variables[1] else (0, 0, 0.0)
    top = values[i0][j0] + fy * (values[i0][j1] - values[i0][j0])
    bottom = values[i1][j0] + fy * (values[i1][j1] - values[i1][j0])
    return top + fx * (bottom - top)


def model_pins(path):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    return templates, pins


def model_arcs(path, load):
    templates, pins = model_pins(path)
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        capacitance = float(pin.attributes.get("capacitance", 0))
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            for kind, types in KINDS.items():
                if timing_type not in types:
                    continue
                if kind in ("max", "min") and ("sdf_cond" in timing.attributes) != (kind == "min"):
                    continue
                for transition in ("rise", "fall"):
                    tables = timing.find(TABLES[(kind, transition)])
                    if not tables:
                        continue
                    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                             "input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
                    value = lookup(tables[0], templates, point)
                    key = (name, kind, transition)
                    edge = "fall" if timing_type.endswith("falling") else "rise"
                    if key not in arcs or value > arcs[key][0]:
                        arcs[key] = (value, clock, edge)
    return arcs


def input_loads(path):
    """Load on each output at the top of its load axis, less the pin's own capacitance."""
    templates, pins = model_pins(path)
    loads = []
    for pin in pins:
        if pin.attributes.get("direction") != "output":
            continue
        tops = []
        for timing in pin.find("timing"):
            for table in timing.groups:
                if not table.args or table.args[0] == "scalar":
                    continue
                template = templates.get(table.args[0])
                if template is None:
                    fail(f"table template {table.args[0]} of {pin.args[0]} is not defined")
                for axis in (1, 2):
                    if template.attributes.get(f"variable_{axis}") != "total_output_net_capacitance":
                        continue
                    index = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
                    tops.append(numbers(index[0][0])[-1])
        if not tops:
            fail(f"{path} gives {pin.args[0]} no load axis")
        capacitance = float(pin.attributes.get("capacitance", 0))
        loads.append((pin.args[0], max(max(tops) - capacitance, 0.0)))
    if not loads:
        fail(f"{path} has no outputs")
    return loads


def write_input_loads(model_path, loads_path):
    if not model_path.is_file():
        fail(f"{model_path} is missing")
    loads = input_loads(model_path)
    with loads_path.open("w") as handle:
        handle.write("port,load_ff\n")
        for port, load in loads:
            handle.write(f"{port},{load:.4f}\n")
    print(f"model_compare: {len(loads)} output loads from {model_path}, "
          f"{min(load for _, load in loads):.2f} to {max(load for _, load in loads):.2f} fF, in {loads_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input-loads", nargs=2, type=Path, metavar=("MODEL.lib", "LOADS.csv"),
                        help="write the output loads at which the model times its inputs, and stop")
    parser.add_argument("--corner", action="append", help="CORNER=MODEL.lib=FLAT.csv")
    parser.add_argument("--load", type=float)
    parser.add_argument("--derate", type=float)
    parser.add_argument("--tolerance-ps", type=float)
    parser.add_argument("--tolerance-pct", type=float)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    if args.input_loads:
        write_input_loads(*args.input_loads)
        return
    missing = [name for name in ("corner", "load", "derate", "tolerance_ps", "tolerance_pct", "report")
               if getattr(args, name) is None]
    if missing:
        parser.error("the comparison needs " + ", ".join("--" + name.replace("_", "-") for name in missing))

    rows = []
    problems = []
    for entry in args.corner:
        corner, model_path, flat_path = entry.split("=")
        for path in (Path(model_path), Path(flat_path)):
            if not path.is_file():
                fail(f"{path} is missing")
        arcs = model_arcs(Path(model_path), args.load)
        print(f"model_compare: {corner} model {model_path}, {len(arcs)} arcs read")
        with open(flat_path) as handle:
            flat = list(csv.DictReader(handle))
        if not flat:
            fail(f"{flat_path} holds no figures")
        seen = set()
        for figure in flat:
            try:
                value = float(figure["value_ps"])
            except (TypeError, ValueError):
                fail(f"{flat_path} has an unreadable figure: {figure}")
            kind = figure["kind"]
            direction = "input" if kind in ("setup", "hold") else "output"
            group = GROUP_NAMES.get((direction, figure["group"]))
            if group is None:
                fail(f"{flat_path} names an unknown group {figure['group']}")
            key = (figure["port"], kind, figure["transition"])
            seen.add(key)
            if key not in arcs:
                problems.append(f"{corner} {figure['port']}: no {kind} arc for a {figure['transition']} transition")
                rows.append((corner, group, figure["port"], kind, figure["transition"], value, None))
                continue
            model, clock, edge = arcs[key]
            if figure["group"] == "scan":
                latency = figure[f"latency_{edge}_ps"]
                if not latency:
                    fail(f"{flat_path} gives no {edge} clock arrival for {figure['port']}")
                value -= float(latency)
            if kind == "max":
                model *= 1 + args.derate
            elif kind == "min":
                model *= 1 - args.derate
            rows.append((corner, group, figure["port"], kind, figure["transition"], value, model))
        for key in sorted(set(arcs) - seen):
            port, kind, transition = key
            if port.startswith(GROUP_PREFIXES):
                problems.append(f"{corner} {port}: {kind} arc for a {transition} transition has no flat path")

    # largest difference per corner and group
    groups = sorted({(row[0], row[1]) for row in rows})
    expected = {(corner.split("=")[0], name) for corner in args.corner for name in GROUP_NAMES.values()}
    for corner, name in sorted(expected - set(groups)):
        problems.append(f"{corner} {name}: no arc compared")
    lines = [f"{'Corner':6}  {'Port group':18}  {'Arcs':>5}  {'Largest difference':>18}  At"]
    worst_all = 0.0
    for corner, name in groups:
        members = [row for row in rows if row[0] == corner and row[1] == name and row[6] is not None]
        if not members:
            lines.append(f"{corner:6}  {name:18}  {0:5d}  {'none':>18}")
            continue
        worst = max(members, key=lambda row: abs(row[6] - row[5]))
        difference = worst[6] - worst[5]
        where = f"{worst[2]} {worst[3]} {worst[4]}: model {worst[6]:.2f}, flat {worst[5]:.2f} ps"
        if name in BOUND_ONLY:
            where += ", bound only, not judged"
        else:
            worst_all = max(worst_all, abs(difference))
            for row in members:
                limit = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(row[5]))
                if abs(row[6] - row[5]) > limit:
                    problems.append(f"{corner} {row[2]} {row[3]} {row[4]}: model {row[6]:.2f} ps, flat {row[5]:.2f} ps, "
                                    f"limit {limit:.2f} ps")
        lines.append(f"{corner:6}  {name:18}  {len(members):5d}  {difference:+15.2f} ps  {where}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    with args.report.open("w") as handle:
        handle.write("\n".join(lines) + "\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
    print("\n".join(f"model_compare: {line}" for line in lines))
    for problem in problems[:20]:
        print(f"model_compare: {problem}")
    if problems:
        fail(f"{len(problems)} arcs missing or off by more than {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%, "
             f"listed in {args.report}")
    print(f"model_compare: PASS, {len(rows)} arcs within {args.tolerance_ps:g} ps or {args.tolerance_pct:g}%, "
          f"largest judged difference {worst_all:.2f} ps")


if __name__ == "__main__":
    main()
