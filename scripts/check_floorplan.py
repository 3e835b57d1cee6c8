#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout_data  # noqa: E402

LAYERS = [f"M{index}" for index in range(1, 10)]
ORIENT_NAMES = {"MY": "FN", "R0": "N", "MX": "FS", "R180": "S"}
LANES = 64


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(self._need(r"UNITS DISTANCE MICRONS (\d+)", text, path).group(1))
        die = self._need(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, path)
        self.die = [self.um(value) for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y = self.um(match.group(3)), self.um(match.group(4))
            width = int(match.group(6)) * self.um(match.group(7))
            self.rows.append((match.group(1), x, y, x + width))
        if not self.rows:
            raise layout_data.InputError(f"{path}: no ROW statements")
        self.components = {}
        for statement in self._section(text, "COMPONENTS", path):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not place:
                raise layout_data.InputError(f"{path}: unplaced component {words[1]}")
            self.components[self.name(words[1])] = {
                "master": words[2], "status": place.group(1),
                "x": self.um(place.group(2)), "y": self.um(place.group(3)), "orient": place.group(4)}
        self.pins = {}
        for statement in self._section(text, "PINS", path):
            name = statement.split()[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "placed": bool(place), "shapes": []}
            if place:
                x, y = self.um(place.group(2)), self.um(place.group(3))
                for layer, *box in shapes:
                    low_x, low_y, high_x, high_y = (self.um(value) for value in box)
                    self.pins[name]["shapes"].append((layer, x + low_x, y + low_y, x + high_x, y + high_y))
        self.nets = {}
        for statement in self._section(text, "NETS", path):
            name = statement.split()[1]
            head = statement.split(" + ")[0]
            self.nets[name] = [(self.name(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        self.wire_layers = set()
        for section in ("SPECIALNETS", "NETS"):
            for statement in self._section(text, section, path, optional=section == "SPECIALNETS"):
                self.wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", statement))

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def name(text):
        return text.replace("\\", "")

    @staticmethod
    def _need(pattern, text, path):
        match = re.search(pattern, text)
        if not match:
            raise layout_data.InputError(f"{path}: no match for {pattern}")
        return match

    @staticmethod
    def _section(text, name, path, optional=False):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if optional:
                return []
            raise layout_data.InputError(f"{path}: no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def plane_of(name):
    found = None
    for part in name.split("."):
        match = re.search(r"plane[^\[]*\[(\d+)\]", part)
        if match:
            found = int(match.group(1))
    return found


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def check_outline(report, design, settings):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = settings["floorplan_aspect"]
    report.result("outline", abs(height / width - aspect) <= 0.001 * aspect,
                  f"die {width:.3f} x {height:.3f} um, height over width {height / width:.4f} for {aspect}")
    fixed = settings["floorplan_die_size"]
    report.result("fixed outline", abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
                  f"die {width:.3f} x {height:.3f} um, set at {fixed[0]} x {fixed[1]} um")
    core = [min(row[1] for row in design.rows), min(row[2] for row in design.rows),
            max(row[3] for row in design.rows), max(row[2] for row in design.rows) + 0.27]
    margin = settings["floorplan_margin"]
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    wanted = [margin, margin * aspect, margin, margin * aspect]
    report.result("core margins", all(abs(have - want) < 0.002 for have, want in zip(margins, wanted)),
                  "west, south, east, north " + ", ".join(f"{value:.3f}" for value in margins) + " um")
    return core


def check_utilization(report, design, core, netlist, sizes, settings, macro_area):
    area = 0.0
    macros = 0
    for master, _ in netlist.leaf_instances():
        if master == settings["library_macro"]:
            macros += 1
            continue
        twin = layout_data.scan_twin(master, settings["scan_twins"]) or master
        width, height, _ = sizes[twin]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100 * (area + macros * macro_area) / core_area
    target = settings["floorplan_utilization"]
    tolerance = settings["floorplan_utilization_tolerance"]
    report.result("starting utilization", abs(start - target) <= tolerance,
                  f"{start:.2f}% from {area:.1f} um2 of cells with scan and {macros} macros, "
                  f"target {target}% within {tolerance} point")
    # Row fill of a finished layout is left out, so the figure is the same before and after fill.
    fillers = settings.get("finish_fillers", [])
    if isinstance(fillers, str):
        fillers = fillers.split()
    placed = 0.0
    for component in design.components.values():
        if component["master"] in fillers:
            continue
        width, height, _ = sizes[component["master"]]
        placed += width * height
    limit = settings["place_max_utilization"]
    report.result("placed utilization", 100 * placed / core_area <= limit,
                  f"{100 * placed / core_area:.2f}% with taps, repair and scan cells, limit {limit}%")


def check_macros(report, design, core, sizes, settings):
    macro = settings["library_macro"]
    halo = settings["floorplan_macro_halo"]
    boxes = {}
    for name, component in design.components.items():
        if component["master"] == macro:
            width, height, _ = sizes[macro]
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    problems = []
    for name, box in boxes.items():
        component = design.components[name]
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} leaves the core")
        if round((box[0] - core[0]) * 1000) % 54 or round(box[1] * 1000) % 48:
            problems.append(f"{name} is off the site or M4 track grid")
        for other, other_box in boxes.items():
            if other < name and overlaps(box, other_box):
                problems.append(f"{name} overlaps {other}")
    report.result("macros placed", len(boxes) == 10 and not problems,
                  f"{len(boxes)} {macro} fixed in the core on the site and track grid" if not problems
                  else "; ".join(problems[:4]))

    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in design.components.items():
        if component["master"] == macro:
            continue
        width, height, _ = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if any(overlaps(box, keepout) for keepout in halos):
            intruders.append(name)
    rows = [row[0] for row in design.rows
            if any(overlaps((row[1], row[2], row[3], row[2] + 0.27), keepout) for keepout in halos)]
    report.result("macro keep-outs", not intruders and not rows,
                  f"no cell or row within {halo} um of a macro" if not intruders and not rows
                  else f"{len(intruders)} cells ({', '.join(intruders[:3])}) and {len(rows)} rows inside halos")
    return boxes


def check_columns(report, design, boxes, core, sizes, settings):
    columns = defaultdict(list)
    for name, box in boxes.items():
        columns[box[0]].append((box[1], plane_of(name), design.components[name]["orient"], name))
    ordered = [sorted(columns[x]) for x in sorted(columns)]
    if len(ordered) == 2:
        expected = [settings["floorplan_column_a"], settings["floorplan_column_b"]]
        orients = ["MY", "R0"]
    else:
        expected = settings["floorplan_three_columns"]
        orients = ["MY", "R0", "MY"]
    problems = []
    if len(ordered) != len(expected):
        problems.append(f"{len(ordered)} columns")
    else:
        for index, (column, planes, orient) in enumerate(zip(ordered, expected, orients)):
            if [entry[1] for entry in column] != planes:
                problems.append(f"column {index} holds planes {[entry[1] for entry in column]}, not {planes}")
            wrong = [entry[3] for entry in column if entry[2] != ORIENT_NAMES[orient]]
            if wrong:
                problems.append(f"column {index} must be {orient}: {wrong[0]}")
    report.result("macro orientation", not problems,
                  "columns west to east " + ", ".join(f"{orient} {planes}" for orient, planes in zip(orients, expected))
                  if not problems else "; ".join(problems))

    pitches = [later[0] - earlier[0] for column in ordered for earlier, later in zip(column, column[1:])]
    low, high = settings["floorplan_macro_pitch_min"], settings["floorplan_macro_pitch_max"]
    report.result("macro pitch", bool(pitches) and all(low - 1e-6 <= pitch <= high + 1e-6 for pitch in pitches),
                  f"{min(pitches):.3f} to {max(pitches):.3f} um, allowed {low} to {high}")
    macro_height = sizes[settings["library_macro"]][1]
    five_fit = 4 * low + macro_height <= core[3] - core[1] + 1e-6
    report.result("column count", (len(ordered) == 2) == five_fit,
                  f"{len(ordered)} columns on a core {core[3] - core[1]:.2f} um high")

    east = ordered[-1] if ordered else []
    middle = (east[0][0] + east[-1][0] + macro_height) / 2 if east else 0
    pitch = max(pitches) if pitches else 0
    central = [entry[1] for entry in east if abs(entry[0] + macro_height / 2 - middle) <= pitch + 1e-6]
    report.result("correlator planes", 6 in central and 9 in central,
                  f"planes 6 and 9 in the east column within a pitch of its middle (there: {central})")
    return {entry[1]: boxes[entry[3]] for column in ordered for entry in column}


def check_pins(report, design, netlist, settings, planes):
    die = design.die
    problems = []
    layers_used = set()
    sides = {}
    for pin, _ in netlist.port_bits():
        if pin not in design.pins or not design.pins[pin]["shapes"]:
            problems.append(f"{pin} not placed")
            continue
        layer, low_x, low_y, high_x, high_y = design.pins[pin]["shapes"][0]
        layers_used.add(layer)
        if low_x <= die[0] + 1e-6:
            side = "west"
        elif high_x >= die[2] - 1e-6:
            side = "east"
        elif high_y >= die[3] - 1e-6:
            side = "north"
        elif low_y <= die[1] + 1e-6:
            side = "south"
        else:
            side = "inside"
        sides[pin] = (side, (low_x + high_x) / 2, (low_y + high_y) / 2)
        base = pin.split("[")[0]
        wanted = [edge for edge in ("west", "east", "north", "south")
                  if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in settings[f"pins_{edge}"])]
        if wanted != [side]:
            problems.append(f"{pin} on the {side} edge, wanted {wanted}")
    report.result("pin sides", not problems, f"{len(sides)} ports on their edges" if not problems
                  else f"{len(problems)} faults: " + "; ".join(problems[:4]))

    middle = (die[1] + die[3]) / 2
    tolerance = 0.02 * (die[3] - die[1])
    centred = [name for name in ("clk_rx", "clk_core")
               if name in sides and abs(sides[name][2] - middle) <= tolerance]
    report.result("clock pins", centred == ["clk_rx", "clk_core"],
                  "clk_rx and clk_core within 2% of the middle of their edges" if len(centred) == 2
                  else f"only {centred} at the middle")

    misplaced = []
    for plane, box in planes.items():
        lanes = []
        for lane in range(LANES):
            if plane < 7:
                pin = f"dsp_sample[{7 * lane + plane}]"
            elif plane < 9:
                pin = f"dsp_decision[{2 * lane + plane - 7}]"
            else:
                pin = f"dsp_error[{lane}]"
            if pin not in sides:
                misplaced.append(f"{pin} missing")
                continue
            y = sides[pin][2]
            lanes.append(y)
            if not box[1] - 1.0 <= y <= box[3] + 1.0:
                misplaced.append(f"{pin} at {y:.2f} um beside no part of plane {plane}")
        if lanes != sorted(lanes):
            misplaced.append(f"plane {plane} lanes out of order")
    report.result("pin order", not misplaced,
                  "every DSP input enters beside the macro of its bit plane, lanes in order" if not misplaced
                  else f"{len(misplaced)} faults: " + "; ".join(misplaced[:4]))
    return layers_used


def read_chains(path):
    chains = []
    excluded = []
    spares = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 8:
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                           "flops": int(words[5]), "lockups": int(words[7]), "elements": []})
        elif words[0] == "flop" and len(words) == 6 and chains:
            chains[-1]["elements"].append({"kind": "flop", "clock": words[2], "edge": words[3],
                                           "master": words[4], "name": words[5]})
        elif words[0] == "lockup" and len(words) == 6 and chains:
            chains[-1]["elements"].append({"kind": "lockup", "clock": words[2], "master": words[4],
                                           "name": words[5]})
        elif words[0] == "excluded" and len(words) == 3:
            excluded.append(words[2])
        elif words[0] == "spare" and len(words) == 3 and words[2].startswith("spare_"):
            spares.append(words[2])
        else:
            raise layout_data.InputError(f"{path}:{number}: cannot read {line!r}")
    return chains, excluded, spares


class Connectivity:
    def __init__(self, design, directions):
        self.design = design
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, pins in design.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design.pins.get(pin, {}).get("use") and net:
                        self.loads[net].append((inst, pin))
                    continue
                master = design.components[inst]["master"]
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def is_buffer(self, inst):
        return inst != "PIN" and re.match(r"(BUF|HB)", self.design.components[inst]["master"]) is not None

    def is_inverter(self, inst):
        return inst != "PIN" and re.match(r"(CK)?INV", self.design.components[inst]["master"]) is not None

    def reaches(self, net, target, depth=12, inverted=False):
        """Whether target (inst, pin) loads net directly or through buffers and inverter pairs."""
        if depth == 0 or net is None:
            return False
        for load in self.loads.get(net, []):
            if load == target and not inverted:
                return True
            if self.is_buffer(load[0]) or self.is_inverter(load[0]):
                flips = self.is_inverter(load[0])
                if self.reaches(self.net_of.get((load[0], "Y")), target, depth - 1, inverted != flips):
                    return True
        return False

    def source(self, net, depth=12):
        """The driver of net, looking back through buffers and inverters."""
        while depth and net in self.driver:
            inst, _ = self.driver[net]
            if not (self.is_buffer(inst) or self.is_inverter(inst)):
                return inst
            net = self.net_of.get((inst, "A"))
            depth -= 1
        return None


def is_tied(design, wiring, net):
    driver = wiring.driver.get(net)
    return driver is not None and design.components[driver[0]]["master"].startswith("TIELO")


def read_used_flops(path):
    used = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 6 or words[4] not in ("register", "gate"):
            raise layout_data.InputError(f"{path}:{number}: cannot read {line!r}")
        if words[4] == "register":
            used.append(words[0])
    return used


def check_scan(report, design, chains, excluded, spares, directions, settings, used=()):
    count = settings["scan_chain_count"]
    lengths = [sum(1 for element in chain["elements"] if element["kind"] == "flop") for chain in chains]
    report.result("scan chain count", len(chains) == count and
                  [chain["index"] for chain in chains] == list(range(count)),
                  f"{len(chains)} chains, {count} required")
    if not lengths:
        report.result("scan chain lengths", False, "no chains")
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    tolerance = settings["scan_length_tolerance"]
    report.result("scan chain lengths", spread <= tolerance and
                  all(length == chain["flops"] for length, chain in zip(lengths, chains)),
                  f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% of at most {100 * tolerance:.0f}%")

    # Spare flops count as unused while their clock pin sits on a tie net.
    wiring = Connectivity(design, directions)
    chained = [element["name"] for chain in chains for element in chain["elements"] if element["kind"] == "flop"]
    spare_flops = {name for name, component in design.components.items()
                   if component["master"].startswith("SDF") and name.startswith("spare_")
                   and is_tied(design, wiring, wiring.net_of.get((name, "CLK")))}
    scan_flops = {name for name, component in design.components.items()
                  if component["master"].startswith("SDF") and name not in spare_flops}
    plain = {name for name, component in design.components.items()
             if component["master"].startswith("DFF")}
    problems = []
    if len(chained) != len(set(chained)):
        problems.append("a flop sits in two places")
    if set(chained) != scan_flops:
        problems.append(f"{len(scan_flops - set(chained))} scan flops left out, "
                        f"{len(set(chained) - scan_flops)} listed flops not in the layout")
    if spare_flops != set(spares):
        problems.append(f"{len(spare_flops ^ set(spares))} spare flops differ between the layout and the list")
    if plain != set(excluded):
        problems.append(f"plain flops {sorted(plain - set(excluded))[:3]} not listed as excluded")
    for name in used:
        if name not in chained:
            problems.append(f"used spare flop {name} is in no chain")
    report.result("scan coverage", not problems,
                  f"{len(chained)} scan flops chained, {len(excluded)} synchronizer flops excluded"
                  + (f", {len(spares)} spare flops left out" if spares else "")
                  + (f", {len(used)} used spare flops chained" if used else "")
                  if not problems else "; ".join(problems))

    order = []
    lockup = []
    for chain in chains:
        seen_rise = False
        previous = None
        pending = False
        for element in chain["elements"]:
            if element["kind"] == "lockup":
                if previous is None or pending or element["clock"] != previous["clock"]:
                    lockup.append(f"chain {chain['index']}: misplaced lockup {element['name']}")
                pending = True
                continue
            if element["edge"] == "rise":
                seen_rise = True
            elif seen_rise:
                order.append(f"chain {chain['index']}: falling-edge {element['name']} after a rising one")
            if previous is not None and (element["clock"] != previous["clock"]) != pending:
                lockup.append(f"chain {chain['index']}: {previous['clock']} to {element['clock']} at "
                              f"{element['name']} {'without' if not pending else 'with a needless'} lockup")
            previous = element
            pending = False
    report.result("scan edges", not order, "falling-edge flops lead their chains" if not order
                  else "; ".join(order[:3]))
    report.result("scan lockups", not lockup,
                  f"{sum(chain['lockups'] for chain in chains)} lockup latches, one at each change of clock"
                  if not lockup else "; ".join(lockup[:3]))

    broken = []
    clocks = {element["name"]: element["clock"] for chain in chains for element in chain["elements"]}
    ends = []
    for chain in chains:
        net = wiring.net_of.get(("PIN", chain["scan_in"]))
        for element in chain["elements"]:
            entry = (element["name"], "SI" if element["kind"] == "flop" else "D")
            if not wiring.reaches(net, entry):
                broken.append(f"chain {chain['index']} breaks before {element['name']}")
                break
            net = wiring.net_of.get((element["name"], "QN" if element["kind"] == "flop" else "Q"))
        else:
            if not wiring.reaches(net, ("PIN", chain["scan_out"])):
                broken.append(f"chain {chain['index']} does not reach {chain['scan_out']}")
        tail = [element for element in chain["elements"] if element["kind"] == "flop"][-1]
        source = wiring.source(wiring.net_of.get((tail["name"], "D")))
        if source in clocks and clocks[source] != tail["clock"]:
            ends.append(f"chain {chain['index']} ends on {tail['name']}, fed from {clocks[source]}")
    unbuffered = []
    for name in chained:
        root = wiring.net_of.get((name, "SE"))
        for _ in range(12):
            if root is None or root not in wiring.driver:
                break
            inst, _ = wiring.driver[root]
            if not wiring.is_buffer(inst):
                root = None
                break
            root = wiring.net_of.get((inst, "A"))
        if root is None or ("PIN", "scan_en") not in design.nets.get(root, []):
            unbuffered.append(name)
    report.result("scan wiring", not broken, "every chain runs from scan_in through its list to scan_out"
                  if not broken else "; ".join(broken[:3]))
    report.result("scan chain ends", not ends, "no chain ends on a synchronizer first stage"
                  if not ends else "; ".join(ends[:3]))
    report.result("scan enable", not unbuffered, f"{len(chained)} scan enables reach scan_en through buffers"
                  if not unbuffered else f"{len(unbuffered)} scan enables off the scan_en tree, "
                  f"such as {unbuffered[0]}")


def check_layers(report, design, settings, pin_layers):
    top = settings["route_top_layer"]
    ranges = [settings["route_signal_layers"], settings["route_clock_layers"]]
    highest = max(layer_index(text.split("-")[1]) for text in ranges)
    report.result("routing settings", top == "M7" and highest <= layer_index(top),
                  f"signal {ranges[0]}, clock {ranges[1]}, top layer {top}")
    used = set(design.wire_layers) | set(pin_layers)
    high = sorted(layer for layer in used if layer_index(layer) > layer_index(top))
    supply = {layer for name in ("VDD", "VSS") for layer, *_ in design.pins.get(name, {}).get("shapes", [])}
    report.result("routing layers", not high and supply == {top},
                  f"wires and pins on {', '.join(sorted(used, key=layer_index))}, supply pins on "
                  f"{', '.join(sorted(supply)) or 'nothing'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="coua_eqa")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--map", help="map of used spares, whose flops must be chained")
    args = parser.parse_args()

    report = Report()
    try:
        settings = layout_data.read_all_settings(args.settings)
        platform = Path(args.platform)
        macro_lef = platform / "lef" / f"{settings['library_macro']}.lef"
        lefs = layout_data.platform_lefs(platform, settings["library_vts"]) + [macro_lef]
        sizes = layout_data.read_lef_sizes(lefs)
        directions = layout_data.read_lef_pins(lefs)
        macro_area = layout_data.liberty_area(platform / "lib" / "NLDM" / f"{settings['library_macro']}.lib",
                                              settings["library_macro"])
        print(f"check_floorplan: reading {args.def_file}", flush=True)
        design = Def(args.def_file)
        netlist = layout_data.Netlist(args.netlist, args.top, sizes)
        chains, excluded, spares = read_chains(args.chains)
        used = read_used_flops(args.map) if args.map else []

        core = check_outline(report, design, settings)
        check_utilization(report, design, core, netlist, sizes, settings, macro_area)
        boxes = check_macros(report, design, core, sizes, settings)
        planes = check_columns(report, design, boxes, core, sizes, settings)
        pin_layers = check_pins(report, design, netlist, settings, planes)
        check_scan(report, design, chains, excluded, spares, directions, settings, used)
        check_layers(report, design, settings, pin_layers)
    except (layout_data.InputError, OSError, KeyError, ValueError, IndexError) as error:
        report.result("inputs", False, f"the check could not run: {error!r}")

    if report.failed:
        print(f"check_floorplan: FAILED, {report.failed} checks")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
