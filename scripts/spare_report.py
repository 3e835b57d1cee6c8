#!/usr/bin/env python3
# Spare cell report

import argparse
import csv
import re
import sys
import time
from pathlib import Path

DEF_ORIENTS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
ODB_ORIENTS = ("R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
STATUSES = ("NONE", "UNPLACED", "SUGGESTED", "PLACED", "LOCKED", "FIRM", "COVER")
FIXED_STATUSES = ("FIRM", "LOCKED")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT")
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# Flops and the lockup latch must stay free of dont_touch, since the tree builder stops on them.
FREE_MASTERS = ("SDFH", "DLL")

# Positions are compared as whole steps of 0.1 nm, the resolution of the insertion list.
STEPS_PER_MICRON = 10000

DUMP_FIELDS = {
    "stage": 1, "die": 4, "core": 4, "region": 5, "spare": 9, "pin": 5,
    "driver": 3, "cell": 6, "leaf": 4, "sink": 3, "end": 0,
}
LIST_FIELDS = {"group": 4, "cell": 6, "tie": 2}
MAP_FIELDS = 6
MAP_KINDS = ("register", "gate")
EXAMPLES = 3
REPORT_EXAMPLES = 20


def say(message):
    print(f"spare_report: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def steps(microns):
    return int(round(microns * STEPS_PER_MICRON))


def box_gap(x, y, box):
    xlo, ylo, xhi, yhi = box
    return max(0.0, xlo - x, x - xhi) + max(0.0, ylo - y, y - yhi)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def is_free_master(master):
    return master.startswith(FREE_MASTERS)


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, scope, name, problems, passed=""):
        result = "FAIL" if problems else "PASS"
        if problems:
            detail = f"{len(problems)} problem{'s' if len(problems) > 1 else ''}: " \
                + "; ".join(problems[:EXAMPLES]) + (" ..." if len(problems) > EXAMPLES else "")
        else:
            detail = passed
        self.rows.append((scope, name, result, detail, problems))
        say(f"{scope}: {name} {result}" + (f", {detail}" if detail else ""))

    def failed(self):
        return [row for row in self.rows if row[2] == "FAIL"]


# insertion list

class Plan:
    def __init__(self, path):
        self.path = path
        self.groups = {}
        self.cells = {}
        self.ties = {}
        self.errors = []

    def tielo(self, group):
        return f"spare_{group}_tielo"


def read_plan(path):
    plan = Plan(path)
    if not path.is_file():
        plan.errors.append("the file is missing")
        return plan

    # read the records
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        kind = fields[0]
        if kind not in LIST_FIELDS or len(fields) != LIST_FIELDS[kind] + 1:
            plan.errors.append(f"line {number} cannot be read: '{line[:80]}'")
            continue
        try:
            if kind == "group":
                group, region = fields[1], fields[2]
                if group in plan.groups:
                    raise ValueError
                plan.groups[group] = {"region": region, "centre": (float(fields[3]), float(fields[4]))}
            elif kind == "cell":
                name, group, master, orient = plain(fields[1]), fields[2], fields[3], fields[6]
                if orient not in DEF_ORIENTS or name in plan.cells or not name.startswith(f"spare_{group}_"):
                    raise ValueError
                plan.cells[name] = {"group": group, "master": master, "x": steps(float(fields[4])),
                                    "y": steps(float(fields[5])), "orient": orient}
            else:
                if fields[1] in plan.ties:
                    raise ValueError
                plan.ties[fields[1]] = plain(fields[2])
        except ValueError:
            plan.errors.append(f"line {number} cannot be read: '{line[:80]}'")

    # match cells, groups and ties
    if not plan.groups:
        plan.errors.append("no group records")
    if not plan.cells:
        plan.errors.append("no cell records")
    if not plan.ties:
        plan.errors.append("no tie records")
    members = {group: 0 for group in plan.groups}
    for name, cell in plan.cells.items():
        if cell["group"] not in plan.groups:
            plan.errors.append(f"{name} is in undeclared group {cell['group']}")
        else:
            members[cell["group"]] += 1
    for group in plan.groups:
        tielo = plan.cells.get(plan.tielo(group))
        if not members[group]:
            plan.errors.append(f"group {group} has no cells")
        if group not in plan.ties:
            plan.errors.append(f"group {group} has no tie net")
        if tielo is None or not tielo["master"].startswith("TIELO"):
            plan.errors.append(f"group {group} has no TIELO cell {plan.tielo(group)}")
    for group in plan.ties:
        if group not in plan.groups:
            plan.errors.append(f"tie net of undeclared group {group}")
    return plan


# map of used spares

class Usage:
    def __init__(self, path):
        self.path = path
        self.lines = {}
        self.errors = []


def read_map(path):
    usage = Usage(path)
    if not path.is_file():
        usage.errors.append("the file is missing")
        return usage

    # read SPARE GROUP MASTER PATCH_CELL KIND ROLE
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != MAP_FIELDS or fields[4] not in MAP_KINDS:
            usage.errors.append(f"line {number} cannot be read: '{line[:80]}'")
            continue
        name = plain(fields[0])
        if name in usage.lines:
            usage.errors.append(f"line {number} names {name} a second time")
            continue
        usage.lines[name] = {"group": fields[1], "master": fields[2], "patch": fields[3], "kind": fields[4],
                             "role": plain(fields[5]), "line": number}
    if not usage.lines and not usage.errors:
        usage.errors.append("no used spares")
    return usage


def check_map(plan, usage, checks):
    checks.add("map", "read", [f"{usage.path.name}: {error}" for error in usage.errors],
               f"{len(usage.lines)} used spares")

    # match every line to a spare of the list
    wrong = []
    for name, entry in usage.lines.items():
        cell = plan.cells.get(name)
        where = f"line {entry['line']}"
        if cell is None:
            wrong.append(f"{where} names {name}, which is not a spare of the list")
            continue
        if entry["group"] != cell["group"]:
            wrong.append(f"{where} puts {name} in {entry['group']}, the list in {cell['group']}")
        if entry["master"] != cell["master"]:
            wrong.append(f"{where} gives {name} as {entry['master']}, the list as {cell['master']}")
        if name == plan.tielo(cell["group"]):
            wrong.append(f"{where} uses {name}, the tie cell of {cell['group']}")
    for field in ("patch", "role"):
        seen = {}
        for name, entry in usage.lines.items():
            seen.setdefault(entry[field], []).append(name)
        wrong += [f"{' and '.join(names)} share the {'patch cell' if field == 'patch' else 'role'} {value}"
                  for value, names in seen.items() if len(names) > 1]
    checks.add("map", "spares", wrong, "every used spare is in the list with its group and master")

    # judge only the spares that the list has
    return {name: entry for name, entry in usage.lines.items() if name in plan.cells}


def signal_pins(pins):
    return sorted(((pin, record) for pin, record in pins.items()
                   if record["type"] not in SUPPLY_NETS and pin not in SUPPLY_PINS),
                  key=lambda item: (item[1]["direction"] != "INPUT", item[0]))


# stage dump

class Dump:
    def __init__(self, path):
        self.path = path
        self.stage = None
        self.die = None
        self.core = None
        self.regions = {}
        self.spares = {}
        self.pins = {}
        self.drivers = {}
        self.cells = []
        self.leaves = {}
        self.sinks = {}
        self.errors = []

    @property
    def label(self):
        return self.stage or self.path.name


def read_dump(path):
    dump = Dump(path)
    if not path.is_file():
        dump.errors.append("the file is missing")
        return dump
    counts = dict.fromkeys(DUMP_FIELDS, 0)
    cell_names = set()
    ended = False

    # read the records
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        kind = fields[0]
        if ended or kind not in DUMP_FIELDS or len(fields) != DUMP_FIELDS[kind] + 1:
            dump.errors.append(f"line {number} cannot be read: '{line[:80]}'")
            continue
        counts[kind] += 1
        try:
            if kind == "end":
                ended = True
            elif kind == "stage":
                if dump.stage is not None:
                    raise ValueError
                dump.stage = fields[1]
            elif kind in ("die", "core"):
                if getattr(dump, kind) is not None:
                    raise ValueError
                setattr(dump, kind, tuple(float(value) for value in fields[1:]))
            elif kind == "region":
                dump.regions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:]))
            elif kind == "spare":
                name = plain(fields[1])
                orient, status, dont_touch = fields[7], fields[8], fields[9]
                if name in dump.spares or orient not in ODB_ORIENTS or status not in STATUSES \
                        or dont_touch not in ("0", "1"):
                    raise ValueError
                box = tuple(float(value) for value in fields[3:7])
                dump.spares[name] = {"master": fields[2], "box": box, "x": steps(box[0]), "y": steps(box[1]),
                                     "orient": orient, "status": status, "dont_touch": dont_touch == "1"}
            elif kind == "pin":
                instance, pin, direction = plain(fields[1]), fields[2], fields[3]
                net = None if fields[5] == "-" else plain(fields[5])
                if direction not in DIRECTIONS or pin in dump.pins.get(instance, {}):
                    raise ValueError
                dump.pins.setdefault(instance, {})[pin] = {"direction": direction, "type": fields[4], "net": net}
            elif kind == "driver":
                net = plain(fields[1])
                if net in dump.drivers:
                    raise ValueError
                dump.drivers[net] = (plain(fields[2]), fields[3])
            elif kind == "cell":
                name = plain(fields[1])
                if name in cell_names:
                    raise ValueError
                cell_names.add(name)
                dump.cells.append((name, fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "leaf":
                net = plain(fields[1])
                if net in dump.leaves or fields[3] not in ("0", "1"):
                    raise ValueError
                dump.leaves[net] = {"domains": fields[2].split(","), "gated": fields[3] == "1",
                                    "driver": plain(fields[4])}
            elif kind == "sink":
                dump.sinks.setdefault(plain(fields[1]), []).append((float(fields[2]), float(fields[3])))
        except ValueError:
            dump.errors.append(f"line {number} cannot be read: '{line[:80]}'")

    # require every kind and a closed file
    if not ended:
        dump.errors.append("no end line, the dump is truncated")
    for kind, count in counts.items():
        if not count:
            dump.errors.append(f"no {kind} records")
    for instance in dump.pins:
        if instance not in dump.spares:
            dump.errors.append(f"pins of {instance}, which has no spare record")
    for net in dump.sinks:
        if net not in dump.leaves:
            dump.errors.append(f"sinks on {net}, which has no leaf record")
    for net in dump.leaves:
        if net not in dump.sinks:
            dump.errors.append(f"leaf {net} has no sinks")
    return dump


def check_dump(plan, dump, checks, used=None, register_clock=None):
    scope = dump.label
    checks.add(scope, "read", [f"{dump.path.name}: {error}" for error in dump.errors],
               f"{len(dump.spares)} spares, {len(dump.cells)} cells, {len(dump.leaves)} leaves")
    if not plan.cells or not dump.spares:
        for name in ("present", "extra", "master", "place", "fixed", "dont_touch", "region", "pins",
                     "powered", "tied", "open") + (("used", "registers") if used is not None else ()):
            checks.add(scope, name, ["cannot run without planned and dumped spares"])
        return
    present = [name for name in plan.cells if name in dump.spares]

    # check presence and identity
    checks.add(scope, "present", [f"{name} missing" for name in plan.cells if name not in dump.spares],
               f"{len(present)} of {len(plan.cells)}")
    extra = [name for name in dump.spares if name not in plan.cells]
    extra += [name for name, _, _ in dump.cells if name.startswith("spare_")]
    checks.add(scope, "extra", [f"{name} is not in the list" for name in extra], "none")
    checks.add(scope, "master", [f"{name} is {dump.spares[name]['master']}, planned {plan.cells[name]['master']}"
                                 for name in present if dump.spares[name]["master"] != plan.cells[name]["master"]],
               "all as planned")

    # check place and status
    moved = []
    for name in present:
        planned, placed = plan.cells[name], dump.spares[name]
        if (placed["x"], placed["y"], placed["orient"]) != (planned["x"], planned["y"], planned["orient"]):
            moved.append(f"{name} at {placed['x'] / STEPS_PER_MICRON:.4f} {placed['y'] / STEPS_PER_MICRON:.4f} "
                         f"{placed['orient']}, planned {planned['x'] / STEPS_PER_MICRON:.4f} "
                         f"{planned['y'] / STEPS_PER_MICRON:.4f} {planned['orient']}")
    checks.add(scope, "place", moved, "all at the inserted place and orientation")
    checks.add(scope, "fixed", [f"{name} is {dump.spares[name]['status']}" for name in present
                                if dump.spares[name]["status"] not in FIXED_STATUSES], "all FIRM or LOCKED")
    touch = []
    for name in present:
        spare = dump.spares[name]
        if used and name in used:
            if spare["dont_touch"]:
                touch.append(f"{name} ({spare['master']}) is used and has dont_touch 1")
        elif spare["dont_touch"] == is_free_master(spare["master"]):
            touch.append(f"{name} ({spare['master']}) has dont_touch {int(spare['dont_touch'])}")
    checks.add(scope, "dont_touch", touch, "set on unused gates, clear on used spares, flops and latches"
               if used is not None else "set on gates, clear on flops and latches")

    # keep every box inside a strip of its region
    outside = []
    for name in present:
        region = plan.groups.get(plan.cells[name]["group"], {}).get("region")
        xlo, ylo, xhi, yhi = dump.spares[name]["box"]
        inside = any(xlo >= box[0] - 1e-4 and ylo >= box[1] - 1e-4 and xhi <= box[2] + 1e-4 and yhi <= box[3] + 1e-4
                     for box in dump.regions.get(region, []))
        if region not in dump.regions:
            outside.append(f"{name} is in {region}, which has no region record")
        elif not inside:
            outside.append(f"{name} lies outside {region}")
    checks.add(scope, "region", outside, "every spare inside its region")

    # compare pin sets by master
    shapes = {}
    bare = []
    for name in present:
        pins = dump.pins.get(name, {})
        if not pins:
            bare.append(f"{name} has no pin records")
            continue
        shape = tuple(sorted((pin, record["direction"]) for pin, record in pins.items()))
        shapes.setdefault(dump.spares[name]["master"], {}).setdefault(shape, []).append(name)
    for master, variants in shapes.items():
        if len(variants) > 1:
            usual = max(variants, key=lambda shape: len(variants[shape]))
            for shape, names in variants.items():
                if shape != usual:
                    bare += [f"{name} has pins {' '.join(pin for pin, _ in shape)} unlike other {master}"
                             for name in names]
    checks.add(scope, "pins", bare, "same pin set on every spare of a master")

    # check the supply pins
    unpowered = []
    for name in present:
        pins = dump.pins.get(name, {})
        kinds = set()
        for pin, record in pins.items():
            kind = record["type"] if record["type"] in SUPPLY_NETS else SUPPLY_PINS.get(pin)
            if kind is None:
                continue
            kinds.add(kind)
            if record["net"] != SUPPLY_NETS[kind]:
                unpowered.append(f"{name}/{pin} on {record['net'] or 'no net'}")
        for kind in SUPPLY_NETS:
            if kind not in kinds:
                unpowered.append(f"{name} has no {kind} pin")
    checks.add(scope, "powered", unpowered, "every VDD and VSS pin on its net")

    # check ties and open outputs of the unused spares
    untied = []
    connected = []
    unused = "" if used is None else ", but the map does not use it"
    for name in present:
        if used and name in used:
            continue
        group = plan.cells[name]["group"]
        tie = plan.ties.get(group)
        tielo = plan.tielo(group)
        for pin, record in dump.pins.get(name, {}).items():
            if record["type"] in SUPPLY_NETS or pin in SUPPLY_PINS:
                continue
            if name == tielo and pin == "L":
                if record["net"] != tie:
                    untied.append(f"{name}/L drives {record['net'] or 'no net'}, tie net is {tie or 'not listed'}")
            elif record["direction"] == "INPUT":
                if record["net"] is None:
                    untied.append(f"{name}/{pin} is floating")
                elif record["net"] != tie:
                    untied.append(f"{name}/{pin} on {record['net']}, tie net is {tie or 'not listed'}{unused}")
                elif dump.drivers.get(tie) != (tielo, "L"):
                    untied.append(f"{name}/{pin} on {tie}, driven by {' '.join(dump.drivers.get(tie, ['nothing']))}")
            elif record["direction"] == "OUTPUT":
                if record["net"] is not None:
                    connected.append(f"{name}/{pin} drives {record['net']}{unused}")
            else:
                connected.append(f"{name}/{pin} is an INOUT signal pin, which cannot be judged")
    if used is None:
        checks.add(scope, "tied", untied, "every input on its group's tie net, driven by the TIELO")
        checks.add(scope, "open", connected, "every output open but the TIELO's")
        return
    checks.add(scope, "tied", untied, "every unused input on its group's tie net, driven by the TIELO")
    checks.add(scope, "open", connected, "every unused output open but the TIELO's")
    check_used(plan, dump, used, register_clock, checks)


def check_used(plan, dump, used, register_clock, checks):
    scope = dump.label
    ties = set(plan.ties.values())
    tielos = {plan.tielo(group) for group in plan.groups}
    supplies = set(SUPPLY_NETS.values())

    # check the wiring of every used spare
    wrong = []
    for name, entry in used.items():
        if name not in dump.spares:
            continue
        pins = signal_pins(dump.pins.get(name, {}))
        if not pins:
            wrong.append(f"{name} has no signal pins")
        has_clock = any(pin == "CLK" for pin, _ in pins)
        if has_clock != (entry["kind"] == "register"):
            wrong.append(f"{name} ({dump.spares[name]['master']}) cannot be a {entry['kind']}")
        outputs = 0
        for pin, record in pins:
            net = record["net"]
            driver = dump.drivers.get(net)
            if record["direction"] == "OUTPUT":
                outputs += 1
            if record["direction"] not in ("INPUT", "OUTPUT"):
                wrong.append(f"{name}/{pin} is an INOUT signal pin, which cannot be judged")
            elif net is None:
                wrong.append(f"{name}/{pin} is {'floating' if record['direction'] == 'INPUT' else 'open'}")
            elif net in ties:
                wrong.append(f"{name}/{pin} is still on the tie net {net}")
            elif net in supplies:
                wrong.append(f"{name}/{pin} is on the supply net {net}")
            elif driver is None:
                wrong.append(f"{name}/{pin} on {net}, which has no driver record")
            elif record["direction"] == "OUTPUT" and driver != (name, pin):
                wrong.append(f"{name}/{pin} on {net}, which {' '.join(driver)} drives")
            elif record["direction"] == "INPUT" and driver[0] in tielos:
                wrong.append(f"{name}/{pin} on {net}, which the tie cell {driver[0]} drives")
            elif record["direction"] == "INPUT" and driver[0] == "-":
                wrong.append(f"{name}/{pin} on {net}, which no cell drives")
        if pins and outputs != 1:
            wrong.append(f"{name} has {outputs} outputs")
    checks.add(scope, "used", wrong, f"{len(used)} used spares, every input on a driven signal net and "
               "every output driving its own net")

    # put the clock pin of every used register on a clock leaf
    unclocked = []
    registers = [name for name, entry in used.items() if entry["kind"] == "register" and name in dump.spares]
    for name in registers:
        net = dump.pins.get(name, {}).get("CLK", {}).get("net")
        leaf = dump.leaves.get(net)
        if leaf is None:
            unclocked.append(f"{name}/CLK on {net or 'no net'}, which is no clock leaf")
        elif register_clock and register_clock not in leaf["domains"]:
            unclocked.append(f"{name}/CLK on {net}, a leaf of {','.join(leaf['domains'])}, not of {register_clock}")
    checks.add(scope, "registers", unclocked, f"{len(registers)} used registers, every CLK on a leaf"
               + (f" of {register_clock}" if register_clock else ""))


# final DEF

def read_def(path):
    layout = {"components": {}, "nets": {}, "pins": {}, "errors": [], "units": None}
    if not path.is_file():
        layout["errors"].append("the file is missing")
        return layout
    text = path.read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        layout["errors"].append("no UNITS DISTANCE MICRONS")
        return layout
    layout["units"] = int(units.group(1))
    steps_per_unit = STEPS_PER_MICRON / layout["units"]

    # read the spare components
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        layout["errors"].append("no COMPONENTS section")
    else:
        statements = [item for item in section.group(2).split(";") if item.strip()]
        if len(statements) != int(section.group(1)):
            layout["errors"].append(f"COMPONENTS {section.group(1)} but {len(statements)} given")
        for statement in statements:
            if "spare_" not in statement:
                continue
            words = statement.split()
            place = re.search(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if len(words) < 3 or words[0] != "-":
                layout["errors"].append(f"component cannot be read: '{statement.strip()[:80]}'")
                continue
            name = plain(words[1])
            if not name.startswith("spare_"):
                continue
            if place:
                layout["components"][name] = {"master": words[2], "status": place.group(1),
                                              "x": round(int(place.group(2)) * steps_per_unit),
                                              "y": round(int(place.group(3)) * steps_per_unit),
                                              "orient": place.group(4)}
            else:
                layout["components"][name] = {"master": words[2], "status": "UNPLACED", "x": None, "y": None,
                                              "orient": None}

    # read the nets that hold a spare pin
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        layout["errors"].append("no NETS section")
        return layout
    count = 0
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        count += 1
        if "spare_" not in statement:
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split()
        if len(head) < 2 or head[0] != "-":
            layout["errors"].append(f"net cannot be read: '{statement.strip()[:80]}'")
            continue
        net = plain(head[1])
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))
        layout["nets"][net] = [(plain(instance), pin) for instance, pin in connections]
        for instance, pin in layout["nets"][net]:
            if instance.startswith("spare_"):
                layout["pins"].setdefault((instance, pin), []).append(net)
    if count != int(section.group(1)):
        layout["errors"].append(f"NETS {section.group(1)} but {count} given")
    return layout


def check_def(plan, dump, layout, path, checks, used=None):
    scope = "def"
    spares = layout["components"]
    checks.add(scope, "read", [f"{path.name}: {error}" for error in layout["errors"]],
               f"{len(spares)} spares, {len(layout['nets'])} nets with spare pins")
    if not plan.cells or not spares or dump is None or not dump.pins:
        for name in ("present", "extra", "master", "place", "fixed", "tied", "open") \
                + (("used", "scan") if used is not None else ()):
            checks.add(scope, name, ["cannot run without planned spares, DEF spares and dumped pins"])
        return
    present = [name for name in plan.cells if name in spares]

    # check presence, place and status
    checks.add(scope, "present", [f"{name} missing" for name in plan.cells if name not in spares],
               f"{len(present)} of {len(plan.cells)}")
    checks.add(scope, "extra", [f"{name} is not in the list" for name in spares if name not in plan.cells], "none")
    checks.add(scope, "master", [f"{name} is {spares[name]['master']}, planned {plan.cells[name]['master']}"
                                 for name in present if spares[name]["master"] != plan.cells[name]["master"]],
               "all as planned")
    moved = []
    for name in present:
        planned, placed = plan.cells[name], spares[name]
        if (placed["x"], placed["y"], placed["orient"]) != (planned["x"], planned["y"], DEF_ORIENTS[planned["orient"]]):
            where = "unplaced" if placed["x"] is None else \
                f"at {placed['x'] / STEPS_PER_MICRON:.4f} {placed['y'] / STEPS_PER_MICRON:.4f} {placed['orient']}"
            moved.append(f"{name} {where}, planned {planned['x'] / STEPS_PER_MICRON:.4f} "
                         f"{planned['y'] / STEPS_PER_MICRON:.4f} {DEF_ORIENTS[planned['orient']]}")
    checks.add(scope, "place", moved, "all at the inserted place and orientation")
    checks.add(scope, "fixed", [f"{name} is {spares[name]['status']}" for name in present
                                if spares[name]["status"] != "FIXED"], "all FIXED")

    # Directions come from the last dump, because the DEF does not carry them.
    untied = []
    connected = []
    judged = set()
    unused = "" if used is None else ", but the map does not use it"
    for name in present:
        group = plan.cells[name]["group"]
        tie = plan.ties.get(group)
        tielo = plan.tielo(group)
        pins = dump.pins.get(name, {})
        if not pins:
            untied.append(f"{name} has no pin records in {dump.label}")
        if used and name in used:
            judged.update((name, pin) for pin in pins)
            continue
        for pin, record in pins.items():
            if record["type"] in SUPPLY_NETS or pin in SUPPLY_PINS:
                continue
            judged.add((name, pin))
            nets = layout["pins"].get((name, pin), [])
            if (name == tielo and pin == "L") or record["direction"] == "INPUT":
                if not nets:
                    untied.append(f"{name}/{pin} is in no net")
                elif nets != [tie]:
                    untied.append(f"{name}/{pin} in {' '.join(nets)}, tie net is {tie or 'not listed'}{unused}")
                elif (tielo, "L") not in layout["nets"][tie]:
                    untied.append(f"{name}/{pin} in {tie}, which {tielo}/L does not drive")
            elif nets:
                connected.append(f"{name}/{pin} in {' '.join(nets)}{unused}")
    for (name, pin), nets in layout["pins"].items():
        if (name, pin) not in judged and pin not in SUPPLY_PINS:
            connected.append(f"{name}/{pin} in {' '.join(nets)} has no pin record in {dump.label}")
    if used is None:
        checks.add(scope, "tied", untied, "every input in its group's tie net, driven by the TIELO")
        checks.add(scope, "open", connected, "no spare output in a net but the TIELO's")
        return
    checks.add(scope, "tied", untied, "every unused input in its group's tie net, driven by the TIELO")
    checks.add(scope, "open", connected, "no unused spare output in a net but the TIELO's")

    # Each used pin must sit in one net with at least one other pin, the same net as in the dump.
    ties = set(plan.ties.values())
    wrong = []
    for name in used:
        if name not in spares:
            continue
        for pin, record in signal_pins(dump.pins.get(name, {})):
            nets = layout["pins"].get((name, pin), [])
            if len(nets) != 1:
                wrong.append(f"{name}/{pin} is in {' '.join(nets) if nets else 'no net'}")
                continue
            net = nets[0]
            if net in ties:
                wrong.append(f"{name}/{pin} is still in the tie net {net}")
            elif net != record["net"]:
                wrong.append(f"{name}/{pin} in {net}, but on {record['net'] or 'no net'} in {dump.label}")
            elif len(layout["nets"][net]) < 2:
                wrong.append(f"{name}/{pin} is alone in {net}")
    checks.add(scope, "used", wrong, f"every pin of the {len(used)} used spares in one signal net, as in the dump")

    # The scan enable must reach other flops, and the register output must carry the chain on.
    unscanned = []
    registers = [name for name, entry in used.items() if entry["kind"] == "register" and name in spares]
    for name in registers:
        pins = dump.pins.get(name, {})
        enable = layout["pins"].get((name, "SE"), [None])[0]
        if enable is None or not any(pin == "SE" and member != name
                                     for member, pin in layout["nets"].get(enable, [])):
            unscanned.append(f"{name}/SE in {enable or 'no net'}, which reaches no other SE pin")
        outputs = [pin for pin, record in pins.items() if record["direction"] == "OUTPUT"]
        chained = False
        for pin in outputs:
            for net in layout["pins"].get((name, pin), []):
                chained |= any((member == "PIN" or pin_name == "SI") and member != name
                               for member, pin_name in layout["nets"].get(net, []))
        if not chained:
            unscanned.append(f"{name} drives no SI pin and no port, so the scan chain ends at it")
        if not layout["pins"].get((name, "SI")):
            unscanned.append(f"{name}/SI is in no net")
    checks.add(scope, "scan", unscanned, f"{len(registers)} used registers, SE shared with other flops and "
               "the output feeding the chain")


# figures of the last dump

def group_boxes(plan, dump):
    boxes = {}
    for name, cell in plan.cells.items():
        spare = dump.spares.get(name)
        if spare is None:
            continue
        xlo, ylo, xhi, yhi = spare["box"]
        box = boxes.get(cell["group"])
        boxes[cell["group"]] = (xlo, ylo, xhi, yhi) if box is None else \
            (min(box[0], xlo), min(box[1], ylo), max(box[2], xhi), max(box[3], yhi))
    return boxes


# Cells are binned by position, and a bin searches only the groups whose nearest point can beat the
# farthest point of the best group, so the result is exact at a fraction of the cost.
def nearest_groups(boxes, cells, bin_size=8.0):
    names = list(boxes)
    candidates = {}
    result = []
    for name, _, (xlo, ylo, xhi, yhi) in cells:
        x, y = (xlo + xhi) / 2, (ylo + yhi) / 2
        key = (int(x // bin_size), int(y // bin_size))
        if key not in candidates:
            x0, y0 = key[0] * bin_size, key[1] * bin_size
            x1, y1 = x0 + bin_size, y0 + bin_size
            bounds = []
            for group in names:
                gxlo, gylo, gxhi, gyhi = boxes[group]
                low = max(0.0, gxlo - x1, x0 - gxhi) + max(0.0, gylo - y1, y0 - gyhi)
                high = max(box_gap(x0, y0, boxes[group]), box_gap(x1, y0, boxes[group]),
                           box_gap(x0, y1, boxes[group]), box_gap(x1, y1, boxes[group]))
                bounds.append((low, high, group))
            limit = min(high for _, high, _ in bounds)
            candidates[key] = [(group, boxes[group]) for low, _, group in bounds if low <= limit]
        distance, group = min((box_gap(x, y, box), group) for group, box in candidates[key])
        result.append((name, group, distance))
    return result


def figures(plan, dump, reach, checks, used=None):
    scope = f"{dump.label} figures"
    boxes = group_boxes(plan, dump)
    figure = {"stage": dump.label, "boxes": boxes, "die": dump.die or (), "core": dump.core or ()}

    # count cells and area
    present = [name for name in plan.cells if name in dump.spares]
    by_master, by_group, by_region = {}, {}, {}
    for name in present:
        group = plan.cells[name]["group"]
        region = plan.groups.get(group, {}).get("region", "unknown")
        spare = dump.spares[name]
        size = area(spare["box"])
        for table, key in ((by_master, spare["master"]), (by_group, group), (by_region, region)):
            entry = table.setdefault(key, [0, 0.0, set()])
            entry[0] += 1
            entry[1] += size
            entry[2].add(group)
    figure.update(by_master=by_master, by_group=by_group, by_region=by_region,
                  spare_cells=len(present), spare_area=sum(entry[1] for entry in by_master.values()),
                  cells=len(dump.cells), cell_area=sum(area(box) for _, _, box in dump.cells))
    counted = f"{len(present)} spares in {len(by_group)} groups, {figure['spare_area']:.2f} um2"

    # count used and unused spares by group
    if used is not None:
        used_by_group = {group: 0 for group in by_group}
        for name in present:
            if name in used:
                used_by_group[plan.cells[name]["group"]] += 1
        figure["used_by_group"] = used_by_group
        total = sum(used_by_group.values())
        counted += f", {total} used in {sum(1 for count in used_by_group.values() if count)} groups, " \
            f"{len(present) - total} unused"
    checks.add(scope, "counts", [] if present else ["no spares to count"], counted)

    # measure the distance from every standard cell to its nearest group
    if not boxes or not dump.cells:
        checks.add(scope, "reach", ["cannot run without group boxes and cell records"])
        figure["reach"] = None
    else:
        started = time.time()
        nearest = nearest_groups(boxes, dump.cells)
        worst = max(nearest, key=lambda item: item[2])
        mean = sum(item[2] for item in nearest) / len(nearest)
        served = {}
        for _, group, distance in nearest:
            entry = served.setdefault(group, [0, 0.0])
            entry[0] += 1
            entry[1] = max(entry[1], distance)
        figure["reach"] = {"worst": worst, "mean": mean, "served": served}
        far = [f"{name} is {distance:.2f} um from {group}" for name, group, distance
               in sorted(nearest, key=lambda item: -item[2]) if distance > reach]
        checks.add(scope, "reach", far, f"largest {worst[2]:.2f} um ({worst[0]}, {worst[1]}), mean {mean:.2f} um, "
                   f"limit {reach:g} um, {time.time() - started:.1f} s")

    # Find the nearest ungated leaf of each domain. A leaf whose registers belong to more than one clock
    # is listed under each of them.
    ungated = {}
    for net, leaf in dump.leaves.items():
        if not leaf["gated"] and dump.sinks.get(net):
            for domain in leaf["domains"]:
                ungated.setdefault(domain, []).append(net)
    domains = sorted({domain for leaf in dump.leaves.values() for domain in leaf["domains"]})
    leaves = {}
    for group, box in boxes.items():
        for domain, nets in ungated.items():
            best = None
            for net in nets:
                distance = min(box_gap(x, y, box) for x, y in dump.sinks[net])
                if best is None or distance < best[1]:
                    best = (net, distance)
            if best is not None:
                leaves[(group, domain)] = best
    unreported = [f"{group} has no {domain} leaf" for group in plan.groups for domain in ungated
                  if (group, domain) not in leaves]
    if not ungated:
        unreported.append("no ungated leaf in any domain")
    gated_only = [domain for domain in domains if domain not in ungated]
    figure.update(leaves=leaves, domains=sorted(ungated), gated_only=gated_only,
                  drivers={net: leaf["driver"] for net, leaf in dump.leaves.items()})
    note = f"{len(ungated)} domains with ungated leaves" + \
        (f", only gated leaves in {' '.join(gated_only)}" if gated_only else "")
    checks.add(scope, "leaves", unreported, note)
    return figure


# report

def table(headers, rows, align):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]

    def line(items):
        cells = [str(item).rjust(width) if mode == "r" else str(item).ljust(width)
                 for item, width, mode in zip(items, widths, align)]
        return ("  " + "  ".join(cells)).rstrip()

    return [line(headers), line(["-" * width for width in widths])] + [line(row) for row in rows] + [""]


def write_report(path, args, plan, dumps, checks, figure, usage=None):
    lines = ["Spare cell report", "=================", ""]
    lines.append("Inputs")
    rows = [("list", str(plan.path), f"{len(plan.groups)} groups, {len(plan.cells)} cells")]
    if usage is not None:
        rows.append(("map", str(usage.path), f"{len(usage.lines)} used spares"))
    rows += [("dump", str(dump.path), f"stage {dump.label}") for dump in dumps]
    if args.def_file:
        rows.append(("def", str(args.def_file), "supply pins are judged from the dumps"))
    lines += table(("kind", "file", "note"), rows, "lll")

    lines.append("Checks")
    lines += table(("scope", "check", "result", "detail"),
                   [(scope, name, result, detail if result == "PASS" else f"{len(problems)} problems")
                    for scope, name, result, detail, problems in checks.rows], "llll")

    if figure:
        lines += [f"Figures of stage {figure['stage']}", ""]
        total = figure["spare_area"] + figure["cell_area"]
        share = 100 * figure["spare_area"] / total if total else 0.0
        lines += table(("figure", "value"), [
            ("die (um)", " ".join(f"{value:.2f}" for value in figure["die"])),
            ("core (um)", " ".join(f"{value:.2f}" for value in figure["core"])),
            ("spare cells", figure["spare_cells"]),
        ] + ([
            ("used spare cells", sum(figure["used_by_group"].values())),
            ("unused spare cells", figure["spare_cells"] - sum(figure["used_by_group"].values())),
        ] if "used_by_group" in figure else []) + [
            ("spare groups", len(figure["by_group"])),
            ("spare cell area (um2)", f"{figure['spare_area']:.2f}"),
            ("other standard cells", figure["cells"]),
            ("their area (um2)", f"{figure['cell_area']:.2f}"),
            ("spare share of cell area (%)", f"{share:.2f}"),
        ] + ([
            ("largest distance to a group (um)", f"{figure['reach']['worst'][2]:.2f}"),
            ("cell furthest from a group", f"{figure['reach']['worst'][0]} ({figure['reach']['worst'][1]})"),
            ("mean distance to a group (um)", f"{figure['reach']['mean']:.2f}"),
            ("distance limit (um)", f"{args.reach:g}"),
        ] if figure["reach"] else []), "ll")

        groups = len(figure["by_group"]) or 1
        lines.append("Spare cells by master")
        lines += table(("master", "cells", "per group", "area um2"),
                       [(master, count, f"{count / groups:.2f}", f"{size:.3f}")
                        for master, (count, size, _) in sorted(figure["by_master"].items())], "lrrr")
        lines.append("Spare cells by region")
        lines += table(("region", "groups", "cells", "area um2"),
                       [(region, len(members), count, f"{size:.2f}")
                        for region, (count, size, members) in sorted(figure["by_region"].items())], "lrrr")

        lines.append("Spare groups (distance and nearest cells from the reach figure)")
        rows = []
        by_use = figure.get("used_by_group")
        for group, (count, size, _) in figure["by_group"].items():
            xlo, ylo, xhi, yhi = figure["boxes"][group]
            served = figure["reach"]["served"].get(group, [0, 0.0]) if figure["reach"] else ["-", 0.0]
            use = (by_use[group], count - by_use[group]) if by_use is not None else ()
            rows.append((group, plan.groups.get(group, {}).get("region", "unknown"), count) + use +
                        (f"{size:.3f}", f"{xlo:.2f} {ylo:.2f} {xhi:.2f} {yhi:.2f}", served[0], f"{served[1]:.2f}"))
        if by_use is None:
            lines += table(("group", "region", "cells", "area um2", "box (um)", "nearest cells", "furthest um"),
                           rows, "llrrlrr")
        else:
            lines += table(("group", "region", "cells", "used", "unused", "area um2", "box (um)", "nearest cells",
                            "furthest um"), rows, "llrrrrlrr")

        lines.append("Nearest ungated leaf per group")
        rows = []
        for group in figure["by_group"]:
            for domain in figure["domains"]:
                net, distance = figure["leaves"].get((group, domain), ("none", None))
                driver = figure["drivers"].get(net, "-")
                rows.append((group, domain, net, driver, "-" if distance is None else f"{distance:.2f}"))
        lines += table(("group", "domain", "leaf net", "driver", "distance um"), rows, "llllr")
        if figure["gated_only"]:
            lines += [f"Domains with only gated leaves: {' '.join(figure['gated_only'])}.", ""]

    if usage is not None:
        lines += used_table(plan, dumps[-1], usage)

    failed = checks.failed()
    if failed:
        lines.append("Problems")
        for scope, name, _, _, problems in failed:
            lines.append(f"  {scope} {name}:")
            lines += [f"    {problem}" for problem in problems[:REPORT_EXAMPLES]]
            if len(problems) > REPORT_EXAMPLES:
                lines.append(f"    and {len(problems) - REPORT_EXAMPLES} more")
        lines.append("")
    lines.append(f"Result: {'FAIL' if failed else 'PASS'}, {len(failed)} of {len(checks.rows)} checks failed")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def used_table(plan, dump, usage):
    lines = [f"Used spares (nets of stage {dump.label})"]
    rows = []
    for name, entry in usage.lines.items():
        pins = signal_pins(dump.pins.get(name, {}))
        nets = " ".join(f"{pin}={record['net'] or '-'}" for pin, record in pins) or "no pin records"
        cell = plan.cells.get(name, {})
        rows.append((name, cell.get("group", entry["group"]), cell.get("master", entry["master"]).split("_ASAP7")[0],
                     entry["patch"], entry["kind"], entry["role"], nets))
    lines += table(("spare", "group", "cell", "patch cell", "kind", "role", "pins and nets"), rows, "lllllll")
    return lines


def write_csv(path, plan, usage=None):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        header = ("cell", "group", "region", "master", "x", "y", "orient")
        writer.writerow(header if usage is None else header + ("use", "patch_cell", "role"))
        for name, cell in plan.cells.items():
            region = plan.groups.get(cell["group"], {}).get("region", "")
            row = (name, cell["group"], region, cell["master"], f"{cell['x'] / STEPS_PER_MICRON:.4f}",
                   f"{cell['y'] / STEPS_PER_MICRON:.4f}", cell["orient"])
            if usage is not None:
                entry = usage.lines.get(name)
                row += (entry["kind"], entry["patch"], entry["role"]) if entry else ("unused", "", "")
            writer.writerow(row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, type=Path)
    parser.add_argument("--state", required=True, nargs="+", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--reach", type=float, default=15.0)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--map", type=Path)
    parser.add_argument("--register-clock")
    args = parser.parse_args()
    started = time.time()
    checks = Checks()

    # read the insertion list
    say(f"reading {args.list}")
    plan = read_plan(args.list)
    checks.add("list", "read", [f"{args.list.name}: {error}" for error in plan.errors],
               f"{len(plan.groups)} groups, {len(plan.cells)} cells")

    # read the map of used spares
    usage = None
    used = None
    if args.map:
        say(f"reading {args.map}")
        usage = read_map(args.map)
        used = check_map(plan, usage, checks)

    # judge every stage
    dumps = []
    for path in args.state:
        say(f"reading {path}")
        dump = read_dump(path)
        dumps.append(dump)
        check_dump(plan, dump, checks, used, args.register_clock)

    # take the figures from the last stage
    last = dumps[-1]
    figure = None
    if plan.cells and last.spares:
        figure = figures(plan, last, args.reach, checks, used)
    else:
        checks.add(f"{last.label} figures", "counts", ["cannot run without planned and dumped spares"])

    # judge the final DEF
    if args.def_file:
        say(f"reading {args.def_file}")
        check_def(plan, last, read_def(args.def_file), args.def_file, checks, used)

    # write the views
    if args.csv:
        if plan.cells:
            write_csv(args.csv, plan, usage)
            say(f"spare list in {args.csv}")
        else:
            checks.add("list", "csv", ["no cells to write"])
    if args.report:
        write_report(args.report, args, plan, dumps, checks, figure, usage)
        say(f"report in {args.report}")

    failed = checks.failed()
    if figure and figure["reach"]:
        worst = figure["reach"]["worst"]
        say(f"{figure['spare_cells']} spares in {len(figure['by_group'])} groups, {figure['spare_area']:.2f} um2, "
            f"reach largest {worst[2]:.2f} um, mean {figure['reach']['mean']:.2f} um")
    say(f"{'FAIL' if failed else 'PASS'}, {len(failed)} of {len(checks.rows)} checks failed, "
        f"{time.time() - started:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
