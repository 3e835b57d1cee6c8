#!/usr/bin/env python3
"""Setup paths of one register group on two layouts, stage by stage."""

import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"^([\^v]) (\S+) \((.+)\)$")
NET = re.compile(r"^(\S+) \(net\)$")
CAPTURE_CHECKS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time")
SKIPPED = ("clock network delay (propagated)", "time borrowed from endpoint")
TILE_UM = 2


def fail(message):
    print(f"compare_paths: FAIL, {message}")
    sys.exit(1)


def number(text):
    return float(text) if text.strip() else None


# path reports

def read_paths(path):
    if not path.is_file():
        fail(f"{path} is missing")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    paths = [read_path(path, block) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        fail(f"{path} holds no path")
    return sorted(paths, key=lambda item: item["slack"])


def read_path(path, block):
    lines = block.splitlines()
    start = lines[0].split()[1]
    end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
    header = next((index for index, line in enumerate(lines) if line.startswith("Fanout")), None)
    if end is None or header is None:
        fail(f"{path}: the path from {start} has no endpoint or column header")
    columns = [match.end() for match in re.finditer(r"\S+", lines[header])][:5]
    record = {"start": start, "end": end, "points": [], "checks": {}, "slack": None}
    section = "launch"
    for line in lines[header + 2:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        fanout, cap, slew, delay, time = [line[left:right].strip()
                                          for left, right in zip([0] + columns[:-1], columns)]
        text = line[columns[-1]:].strip()
        if text.endswith(("slack (MET)", "slack (VIOLATED)")):
            record["slack"] = float(time or text.split()[0])
            break
        if section == "summary":
            if not text.endswith(("data required time", "data arrival time")):
                fail(f"{path}: cannot read '{line.strip()}' in the path to {end}")
            continue
        if text == "data required time":
            section = "summary"
        elif text == "data arrival time":
            section = "capture"
        elif text.startswith("clock ") and text.endswith("edge)"):
            record["checks"][f"{section} edge"] = number(delay)
        elif POINT.match(text):
            edge, pin, cell = POINT.match(text).groups()
            record["points"].append({
                "section": section, "edge": edge, "pin": pin, "cell": cell, "net": "",
                "kind": "port" if cell in ("in", "out") else "cell" if fanout else "wire",
                "cap": number(cap), "slew": number(slew), "delay": number(delay)})
        elif NET.match(text) and record["points"]:
            record["points"][-1]["net"] = NET.match(text).group(1)
        elif text == "clock source latency" or section == "capture" and text in CAPTURE_CHECKS:
            record["checks"][f"{section} {text}"] = number(delay)
        elif text not in SKIPPED:
            fail(f"{path}: cannot read '{line.strip()}' in the path to {end}")
    if record["slack"] is None:
        fail(f"{path}: the path to {end} has no slack line")
    mark_sections(path, record)
    return record


def mark_sections(path, record):
    """Split the launch points at the startpoint's clock pin, and mark the clock points common to both edges."""
    launch = [point for point in record["points"] if point["section"] == "launch"]
    capture = [point for point in record["points"] if point["section"] == "capture"]
    clock_pin = next((index for index, point in enumerate(launch)
                      if point["pin"].startswith(record["start"] + "/")), None)
    if clock_pin is None:
        fail(f"{path}: no pin of {record['start']} on its own path")
    for point in launch[clock_pin + 1:]:
        point["section"] = "data"
    common = 0
    while common < min(clock_pin + 1, len(capture)) and launch[common]["pin"] == capture[common]["pin"]:
        common += 1
    for point in launch[:common] + capture[:common]:
        point["section"] += " common"

    # nets are printed after drivers only, so give each load its driver's net
    net = ""
    for point in record["points"]:
        if point["kind"] == "wire":
            point["net"] = net
        else:
            net = point["net"]


def path_nets(path, sections):
    return [point["net"] for point in path["points"]
            if point["net"] and point["section"].startswith(sections)]


# pin slews and net reports of one session

def read_pins(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or None in rows[0]:
        fail(f"{path} is empty or has a short line")
    return {row["pin"]: row for row in rows}


def side_inputs(path, pins):
    """Input pins of the path's cells that are not on the path, with their nets."""
    on_path = {point["pin"] for point in path["points"]}
    cells = {point["pin"].rsplit("/", 1)[0] for point in path["points"] if "/" in point["pin"]}
    side = [row for row in pins.values() if row["cell"] in cells and row["direction"] == "input"
            and row["pin"] not in on_path and row["net"] != "-"]
    missing = cells - {row["cell"] for row in pins.values()}
    if missing:
        fail(f"no pin slews for {len(missing)} path cells, for example {sorted(missing)[0]}")
    return sorted(side, key=lambda row: row["pin"])


def read_net_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    nets = {}
    name = None
    group = None
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if line.startswith("Net "):
            name = line.split(None, 1)[1]
            nets[name] = {"wire": None, "loads": set(), "drivers": set()}
        elif name is None or not stripped:
            continue
        elif stripped.startswith("Wire capacitance:"):
            nets[name]["wire"] = float(stripped.split()[-1])
        elif stripped in ("Driver pins", "Load pins"):
            group = "drivers" if stripped == "Driver pins" else "loads"
        elif group and line.startswith(" ") and ":" not in stripped:
            nets[name][group].add(stripped.split()[0])
    for name, net in nets.items():
        if net["wire"] is None:
            fail(f"{path}: net {name} has no wire capacitance")
    return nets


# parasitics

def open_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return gzip.open(path, "rt") if path.suffix == ".gz" else path.open()


def read_spef(path, wanted, keep_text=False):
    """Capacitance (fF), coupling by neighbour, resistors and pins of the wanted nets."""
    names = {}
    nets = {}
    head = []
    current = None
    section = "head"
    cap_scale = res_scale = None

    def resolve(token):
        base, _, node = token.partition(":")
        name = names.get(base[1:], base[1:]) if base.startswith("*") else base
        return name.replace("\\", ""), node

    with open_text(path) as handle:
        for line in handle:
            if section in ("head", "names", "ports") and not line.startswith("*D_NET"):
                head.append(line)
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif section == "names" and line[:1] == "*" and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index[1:]] = name.strip()
                elif line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                if cap_scale is None or res_scale is None:
                    fail(f"{path} has no *C_UNIT or *R_UNIT before its nets")
                token, total = line.split()[1:3]
                name = resolve(token)[0]
                current = None
                section = None
                if name in wanted:
                    current = nets[name] = {"total": float(total) * cap_scale, "ground": 0.0, "coupled": 0.0,
                                            "neighbours": defaultdict(float), "resistors": [], "pins": set(),
                                            "text": [line] if keep_text else None}
                continue
            if current is None:
                continue
            if keep_text:
                current["text"].append(line)
            fields = line.split()
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "conn" and fields and fields[0] == "*N":
                continue
            elif section == "conn" and fields and fields[0] in ("*I", "*P"):
                pin, node = resolve(fields[1])
                current["pins"].add(f"{pin}/{node}" if node else pin)
            elif section == "cap" and len(fields) == 3:
                current["ground"] += float(fields[2]) * cap_scale
            elif section == "cap" and len(fields) == 4:
                value = float(fields[3]) * cap_scale
                current["coupled"] += value
                ends = [node_label(*resolve(token)) for token in fields[1:3]]
                other = ends[1] if ends[0] == name or ends[0] in current["pins"] else ends[0]
                current["neighbours"][other] += value
            elif section == "res" and len(fields) == 4:
                ends = sorted(":".join(resolve(token)) for token in fields[1:3])
                current["resistors"].append((ends[0], ends[1], round(float(fields[3]) * res_scale, 3)))
            elif section in ("cap", "res") or section == "conn" and fields:
                fail(f"{path}: cannot read '{line.strip()}' in net {name}")
    return nets, head


def node_label(base, node):
    """A net for an internal node, else the pin, since extractors write either end first."""
    return base if node.isdigit() or not node else f"{base}/{node}"


# routed wires

def read_def_routes(path):
    """Routing text by net name, from the NETS section, and the database units per um."""
    routes = {}
    inside = False
    current = []
    scale = None
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(current)
                current = []
                if not text.startswith("- "):
                    fail(f"{path}: cannot read net text '{text[:60]}'")
                routes[text.split()[1].replace("\\", "")] = text
    if not routes or scale is None:
        fail(f"{path} has no NETS section or no distance units")
    return routes, scale


def wire_segments(text):
    """Straight wire pieces (layer, x1, y1, x2, y2) of one net's routing text, in DEF units."""
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return []
    body = re.split(r"\+ (?:USE|NONDEFAULTRULE|SHAPE|SOURCE|WEIGHT)\b", body[1])[0]
    segments = []
    for piece in re.split(r"\bNEW\b", body):
        layer = None
        last = None
        skip = False
        for point, word in re.findall(r"\(([^)]*)\)|(\S+)", piece):
            if word:
                layer = layer or word
                skip = word == "RECT"
                continue
            if skip:
                skip = False
                continue
            values = point.split()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and (x, y) != last:
                segments.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = (x, y)
    return segments


def tiles(segment, reach, tile):
    layer, x1, y1, x2, y2 = segment
    for tile_x in range((x1 - reach) // tile, (x2 + reach) // tile + 1):
        for tile_y in range((y1 - reach) // tile, (y2 + reach) // tile + 1):
            yield tile_x, tile_y


def segment_index(routes, names, scale):
    index = defaultdict(list)
    for name in names:
        if name in routes:
            for segment in wire_segments(routes[name]):
                for tile in tiles(segment, 0, TILE_UM * scale):
                    index[tile].append((name, segment))
    return index


def parallel_runs(victim, index, reach, scale):
    """Length (um) that each indexed net runs beside the victim's wires on the same layer, within reach."""
    found = defaultdict(float)
    for segment in victim:
        layer, x1, y1, x2, y2 = segment
        seen = set()
        for tile in tiles(segment, reach, TILE_UM * scale):
            for name, other in index.get(tile, ()):
                if (name, other) in seen or other[0] != layer:
                    continue
                seen.add((name, other))
                u1, v1, u2, v2 = other[1:]
                if y1 == y2 and v1 == v2 and 0 < abs(y1 - v1) <= reach:
                    found[name] += max(0, min(x2, u2) - max(x1, u1)) / scale
                elif x1 == x2 and u1 == u2 and 0 < abs(x1 - u1) <= reach:
                    found[name] += max(0, min(y2, v2) - max(y1, v1)) / scale
    return found


# comparison

def paired(before, after, count):
    """The worst paths of either layout, matched by start and end, with the same pins in both."""
    keyed = [{(path["start"], path["end"]): path for path in paths} for paths in (before, after)]
    keys = []
    for paths in (before, after):
        for path in paths[:count]:
            if (path["start"], path["end"]) not in keys:
                keys.append((path["start"], path["end"]))
    pairs = []
    for key in keys:
        if key not in keyed[0] or key not in keyed[1]:
            fail(f"the path {key[0]} to {key[1]} is reported for one layout only")
        old, new = keyed[0][key], keyed[1][key]
        if [(p["pin"], p["edge"]) for p in old["points"]] != [(p["pin"], p["edge"]) for p in new["points"]]:
            fail(f"the path {key[0]} to {key[1]} runs through other pins in the second layout")
        pairs.append((old, new))
    return pairs


def stage_rows(before, after):
    """Each point's change and its share of the slack change (ps)."""
    rows = []
    for old, new in zip(before["points"], after["points"]):
        sign = 1 if old["section"].startswith("capture") else -1
        rows.append({"section": old["section"], "pin": old["pin"], "edge": old["edge"], "cell": old["cell"],
                     "net": old["net"], "kind": old["kind"], "delay_before": old["delay"],
                     "delay_after": new["delay"], "slew_before": old["slew"], "slew_after": new["slew"],
                     "cap_before": old["cap"], "cap_after": new["cap"],
                     "share": sign * (new["delay"] - old["delay"])})
    for key in sorted(set(before["checks"]) | set(after["checks"])):
        if key not in before["checks"] or key not in after["checks"]:
            fail(f"'{key}' stands in only one report of the path to {before['end']}")
        change = after["checks"][key] - before["checks"][key]
        if key.endswith("edge"):
            if change:
                fail(f"the {key} of the path to {before['end']} moved")
            continue
        rows.append({"section": key.split()[0], "pin": key.split(" ", 1)[1], "edge": "", "cell": "", "net": "",
                     "kind": "check", "delay_before": before["checks"][key], "delay_after": after["checks"][key],
                     "slew_before": None, "slew_after": None, "cap_before": None, "cap_after": None,
                     "share": change if key.startswith("capture") else -change})
    total = sum(row["share"] for row in rows)
    change = after["slack"] - before["slack"]
    if abs(total - change) > 0.002 * len(rows):
        fail(f"the stages of the path to {before['end']} add to {total:.3f} ps, not {change:.3f} ps")
    return rows


def share_groups(rows):
    groups = defaultdict(float)
    for row in rows:
        if row["kind"] == "check":
            groups["checks"] += row["share"]
        elif row["section"] == "data":
            groups["data"] += row["share"]
        elif row["section"].endswith("common"):
            groups["common"] += row["share"]
        else:
            groups[row["section"]] += row["share"]
    return groups


def show(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def write_table(path, header, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(header)
        writer.writerows(rows)


def compare(args):
    before = read_paths(args.before / "paths.rpt")
    after = read_paths(args.after / "paths.rpt")
    print(f"compare_paths: {len(before)} and {len(after)} paths read")
    pairs = paired(before, after, args.paths)

    # slack of the worst paths, split by part of the path
    rows = []
    print(f"\n{'startpoint':<41} {'endpoint':<38} {'before':>8} {'after':>8} {'change':>7}"
          f" {'common':>7} {'launch':>7} {'data':>7} {'capture':>7} {'checks':>7}")
    for old, new in pairs:
        groups = share_groups(stage_rows(old, new))
        values = [old["slack"], new["slack"], new["slack"] - old["slack"]] + \
            [groups[key] for key in ("common", "launch", "data", "capture", "checks")]
        rows.append([old["start"], old["end"]] + [f"{value:.3f}" for value in values])
        print(f"{old['start']:<41} {old['end']:<38} {values[0]:>8.3f} {values[1]:>8.3f}"
              + "".join(f" {value:>+7.3f}" for value in values[2:]))
    write_table(args.out / "paths.tsv", ["startpoint", "endpoint", "slack_before", "slack_after", "change",
                                         "common_clock", "launch_clock", "data", "capture_clock", "checks"], rows)

    # every stage of those paths
    columns = ["section", "pin", "edge", "cell", "net", "kind", "delay_before", "delay_after", "slew_before",
               "slew_after", "cap_before", "cap_after", "share"]
    rows = [[old["end"]] + [show(row[key]) if row[key] is None or isinstance(row[key], float) else row[key]
                            for key in columns]
            for old, new in pairs for row in stage_rows(old, new)]
    write_table(args.out / "stages.tsv", ["endpoint"] + columns, rows)

    # worst path, stage by stage
    old, new = pairs[0]
    print(f"\ncompare_paths: stages of {old['start']} to {old['end']} with a share of "
          f"{args.threshold} ps or more")
    print(f"{'section':<15} {'pin':<46} {'kind':<5} {'before':>8} {'after':>8} {'share':>7}"
          f" {'slew':>8} {'after':>8} {'cap':>7} {'after':>7}")
    rest = 0.0
    for row in stage_rows(old, new):
        if abs(row["share"]) < args.threshold:
            rest += row["share"]
            continue
        print(f"{row['section']:<15} {row['pin']:<46} {row['kind']:<5} {row['delay_before']:>8.3f}"
              f" {row['delay_after']:>8.3f} {row['share']:>+7.3f} {show(row['slew_before']):>8}"
              f" {show(row['slew_after']):>8} {show(row['cap_before']):>7} {show(row['cap_after']):>7}")
    print(f"{'rest':<15} {'stages below that':<46} {'':<5} {'':>8} {'':>8} {rest:>+7.3f}")
    print(f"{'total':<15} {'slack':<46} {'':<5} {old['slack']:>8.3f} {new['slack']:>8.3f}"
          f" {new['slack'] - old['slack']:>+7.3f}")

    # side inputs of the worst path whose slew moved
    pins = [read_pins(args.before / "pins.tsv"), read_pins(args.after / "pins.tsv")]
    side = side_inputs(old, pins[0])
    rows = []
    print(f"\ncompare_paths: side inputs of that path whose worst slew moved by {args.slew_threshold} ps or more")
    print(f"{'pin':<24} {'net':<12} {'rise':>8} {'after':>8} {'fall':>8} {'after':>8}")
    for row in side:
        other = pins[1].get(row["pin"])
        if other is None or other["net"] != row["net"]:
            fail(f"side input {row['pin']} is not on net {row['net']} in the second layout")
        values = [float(row["slew_rise"]), float(other["slew_rise"]), float(row["slew_fall"]),
                  float(other["slew_fall"])]
        rows.append([row["pin"], row["net"]] + [f"{value:.3f}" for value in values])
        if max(abs(values[1] - values[0]), abs(values[3] - values[2])) >= args.slew_threshold:
            print(f"{row['pin']:<24} {row['net']:<12} {values[0]:>8.3f} {values[1]:>8.3f}"
                  f" {values[2]:>8.3f} {values[3]:>8.3f}")
    write_table(args.out / "side_inputs.tsv", ["pin", "net", "rise_before", "rise_after", "fall_before",
                                               "fall_after"], rows)
    if args.before_spef is None or args.after_spef is None:
        print(f"compare_paths: no extractions given, so no net table; tables written to {args.out}")
        return

    # nets of the worst path and its side inputs, in the net reports and the parasitics
    order = []
    for name in path_nets(old, ("launch", "capture", "data")) + [row["net"] for row in side]:
        if name not in order:
            order.append(name)
    reports = [read_net_report(args.before / "nets.rpt"), read_net_report(args.after / "nets.rpt")]
    spef = [read_spef(args.before_spef, set(order))[0], read_spef(args.after_spef, set(order))[0]]
    for name in order:
        for source in reports + spef:
            if name not in source:
                fail(f"net {name} is missing from a net report or an extraction")
    print(f"compare_paths: {len(order)} nets read from both extractions")

    routes = changed = None
    if args.before_def and args.after_def:
        (old_routes, scale), (new_routes, new_scale) = read_def_routes(args.before_def), read_def_routes(args.after_def)
        if scale != new_scale:
            fail(f"the two DEFs have {scale} and {new_scale} units per um")
        routes = [old_routes, new_routes]
        changed = {name for name in set(old_routes) | set(new_routes) if old_routes.get(name) != new_routes.get(name)}
        indexes = [segment_index(routes[index], changed, scale) for index in (0, 1)]
        reach = round(args.reach * scale)
        print(f"compare_paths: {len(changed)} nets differ between the two routed DEFs")

    rows = []
    print(f"\n{'net':<26} {'total':>8} {'after':>8} {'ground':>8} {'coupled':>8} {'wires':<7} loads and neighbours")
    for name in order:
        first, second = spef[0][name], spef[1][name]
        same_wires = sorted(first["resistors"]) == sorted(second["resistors"])
        added = sorted(reports[1][name]["loads"] - reports[0][name]["loads"])
        removed = sorted(reports[0][name]["loads"] - reports[1][name]["loads"])
        notes = [f"added {pin}" for pin in added] + [f"removed {pin}" for pin in removed]
        steps = sorted(((second["neighbours"].get(other, 0.0) - first["neighbours"].get(other, 0.0), other)
                        for other in set(first["neighbours"]) | set(second["neighbours"])),
                       key=lambda item: -abs(item[0]))
        coupling = [f"coupling to {other} {step:+.4f} fF" for step, other in steps if abs(step) >= args.cap_threshold]
        beside = []
        total_step = second["total"] - first["total"]
        if routes is not None and abs(total_step) >= args.cap_threshold and name not in changed:
            victim = wire_segments(routes[1][name])
            runs = [parallel_runs(victim, indexes[index], reach, scale) for index in (0, 1)]
            shifts = sorted(((runs[1].get(other, 0.0) - runs[0].get(other, 0.0), other)
                             for other in set(runs[0]) | set(runs[1]) if other != name),
                            key=lambda item: -abs(item[0]))
            beside = [f"rerouted {other} runs {runs[0].get(other, 0.0):.2f} then {runs[1].get(other, 0.0):.2f} um"
                      f" beside it" for length, other in shifts if abs(length) >= 0.1]
        wires = "same" if same_wires else "changed"
        rows.append([name, f"{first['total']:.4f}", f"{second['total']:.4f}",
                     f"{second['ground'] - first['ground']:+.4f}", f"{second['coupled'] - first['coupled']:+.4f}",
                     wires, "" if routes is None else "changed" if name in changed else "same",
                     "; ".join(notes + coupling + beside)])
        if abs(total_step) >= args.cap_threshold or added or removed:
            shown = notes + coupling[:args.neighbours] + beside[:args.neighbours]
            print(f"{name:<26} {first['total']:>8.4f} {second['total']:>8.4f}"
                  f" {second['ground'] - first['ground']:>+8.4f} {second['coupled'] - first['coupled']:>+8.4f}"
                  f" {wires:<7} {'; '.join(shown)}")
    write_table(args.out / "nets.tsv", ["net", "total_before_ff", "total_after_ff", "ground_change_ff",
                                        "coupled_change_ff", "resistors", "routing", "notes"], rows)
    print(f"compare_paths: tables written to {args.out}")


def patch(args):
    """Write the second extraction's parasitics of the worst paths' nets, one file per group."""
    before = read_paths(args.before / "paths.rpt")[:args.paths]
    pins = read_pins(args.before / "pins.tsv")
    groups = {"clock": [], "data": [], "side": []}
    for path in before:
        groups["clock"] += path_nets(path, ("launch", "capture"))
        groups["data"] += path_nets(path, ("data",))
    taken = set(groups["clock"]) | set(groups["data"])
    for path in before:
        groups["side"] += [row["net"] for row in side_inputs(path, pins) if row["net"] not in taken]
    wanted = set().union(*groups.values())
    spef, head = read_spef(args.after_spef, wanted, keep_text=True)
    original = read_spef(args.before_spef, wanted)[0]
    args.out.mkdir(parents=True, exist_ok=True)

    # nets whose pins changed cannot take the other extraction, so list them apart
    rewired = sorted(name for name in wanted
                     if name not in spef or name not in original or spef[name]["pins"] != original[name]["pins"])
    (args.out / "rewired.txt").write_text("".join(f"{name}\n" for name in rewired))
    for group, names in groups.items():
        names = sorted(set(names) - set(rewired))
        with (args.out / f"{group}.spef").open("w") as handle:
            handle.writelines(head)
            for name in names:
                handle.writelines(spef[name]["text"])
        (args.out / f"{group}.txt").write_text("".join(f"{name}\n" for name in names))
        print(f"compare_paths: {len(names)} {group} nets written to {args.out / group}.spef")
    print(f"compare_paths: {len(rewired)} nets with other pins left out: {' '.join(rewired)}")


def steps(args):
    """Slack of the first run's worst paths in each run, and the step from the run before."""
    runs = [(label, read_paths(Path(folder) / "paths.rpt")) for label, folder in args.run]
    keys = [(path["start"], path["end"]) for path in runs[0][1][:args.paths]]
    table = []
    for label, paths in runs:
        keyed = {(path["start"], path["end"]): path["slack"] for path in paths}
        missing = [key for key in keys if key not in keyed]
        if missing:
            fail(f"run {label} has no path from {missing[0][0]} to {missing[0][1]}")
        table.append([label] + [keyed[key] for key in keys])
    print(f"{'run':<28}" + "".join(f" {end.split('.')[-1][:22]:>24}" for start, end in keys))
    rows = []
    for index, row in enumerate(table):
        cells = []
        for column, value in enumerate(row[1:], 1):
            step = "" if index == 0 else f" ({value - table[index - 1][column]:+.3f})"
            cells.append(f"{value:.3f}{step}")
        rows.append([row[0]] + cells)
        print(f"{row[0]:<28}" + "".join(f" {cell:>24}" for cell in cells))
    write_table(args.out, ["run"] + [f"{start} to {end}" for start, end in keys], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("compare", help="compare two sessions of scripts/compare_paths.tcl")
    step.add_argument("--before", type=Path, required=True, help="session folder of the first layout")
    step.add_argument("--after", type=Path, required=True, help="session folder of the second layout")
    step.add_argument("--before-spef", type=Path, help="extraction of the first layout, for the net table")
    step.add_argument("--after-spef", type=Path)
    step.add_argument("--before-def", type=Path, help="routed DEF of the first layout, to find rerouted neighbours")
    step.add_argument("--after-def", type=Path)
    step.add_argument("--paths", type=int, default=5, help="worst paths of each layout compared")
    step.add_argument("--threshold", type=float, default=0.05, help="smallest stage share listed, ps")
    step.add_argument("--slew-threshold", type=float, default=0.5, help="smallest side-input slew step listed, ps")
    step.add_argument("--cap-threshold", type=float, default=0.002, help="smallest capacitance step listed, fF")
    step.add_argument("--reach", type=float, default=0.1, help="same-layer neighbour distance, um")
    step.add_argument("--neighbours", type=int, default=3, help="neighbours printed per net, all go to nets.tsv")
    step.add_argument("--out", type=Path, required=True, help="folder for the tables")

    step = commands.add_parser("patch", help="write the second extraction's parasitics of the path nets")
    step.add_argument("--before", type=Path, required=True, help="session folder of the first layout")
    step.add_argument("--before-spef", type=Path, required=True)
    step.add_argument("--after-spef", type=Path, required=True)
    step.add_argument("--paths", type=int, default=5)
    step.add_argument("--out", type=Path, required=True)

    step = commands.add_parser("steps", help="slack of the same paths over a series of sessions")
    step.add_argument("--run", nargs=2, action="append", required=True, metavar=("LABEL", "FOLDER"))
    step.add_argument("--paths", type=int, default=5)
    step.add_argument("--out", type=Path, required=True, help="table to write")

    args = parser.parse_args()
    if args.command == "compare":
        args.out.mkdir(parents=True, exist_ok=True)
        compare(args)
    elif args.command == "patch":
        patch(args)
    else:
        steps(args)


if __name__ == "__main__":
    main()
