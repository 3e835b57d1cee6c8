#!/usr/bin/env python3
"""Setup paths of one register group on two layouts, stage by stage."""

import argparse
import csv
import difflib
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
    """Paths of a session's report, with those of its chosen pairs when it has them, worst first."""
    if not path.is_file():
        fail(f"{path} is missing")
    files = [path] + [extra for extra in [path.with_name("pairs.rpt")] if extra.is_file()]
    paths = {}
    for name in files:
        blocks = re.split(r"\n(?=Startpoint: )", name.read_text())
        for block in blocks:
            if block.startswith("Startpoint: "):
                record = read_path(name, block)
                paths.setdefault((record["start"], record["end"]), record)
    if not paths:
        fail(f"{path} holds no path")
    return sorted(paths.values(), key=lambda item: item["slack"])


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
                "fanout": int(fanout) if fanout else None,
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


# places and spare cells

def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing, so the session predates it and must be run again")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or None in rows[0] or any(column not in rows[0] for column in columns):
        fail(f"{path} is empty, has a short line or lacks one of {', '.join(columns)}")
    return rows


def read_places(path):
    """Places by cell; a cell that the session's edits made and left unplaced has none."""
    places = {}
    for row in read_table(path, ("cell", "role", "master", "x", "y", "width", "height", "placed")):
        x, y, width, height = (float(row[key]) for key in ("x", "y", "width", "height"))
        places[row["cell"]] = {"role": row["role"], "master": row["master"], "x": x, "y": y,
                               "centre": (x + width / 2, y + height / 2), "box": (x, y, x + width, y + height)}
        if row["placed"] != "1":
            places[row["cell"]]["centre"] = None
    return places


def read_wires(path):
    """Routed length by net (um); a net that the session's edits made is unrouted and has none."""
    return {row["net"]: None if row["length_um"] == "-" else float(row["length_um"])
            for row in read_table(path, ("net", "length_um"))}


def read_spare_list(path):
    """Spare groups (region and centre) and spare cells (group and lower left corner), in um."""
    if not path.is_file():
        fail(f"{path} is missing")
    groups = {}
    cells = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "tie":
            continue
        if fields[0] == "group" and len(fields) == 5:
            groups[fields[1]] = {"region": fields[2], "centre": (float(fields[3]), float(fields[4]))}
        elif fields[0] == "cell" and len(fields) == 7:
            cells[fields[1]] = {"group": fields[2], "master": fields[3], "x": float(fields[4]), "y": float(fields[5])}
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
    unknown = sorted({cell["group"] for cell in cells.values()} - set(groups))
    if not cells or unknown:
        fail(f"{path} has no spare cells or cells of unlisted groups {' '.join(unknown[:3])}")
    return groups, cells


def placed_spares(places, spare_list, label):
    """The listed spares at their places in one layout, or None when the layout has none of them."""
    groups, cells = spare_list
    found = [name for name in cells if name in places]
    if not found:
        return None
    if len(found) != len(cells):
        fail(f"the {label} layout has {len(found)} of the {len(cells)} listed spare cells")
    moved = [name for name in found if abs(places[name]["x"] - cells[name]["x"]) > 0.001
             or abs(places[name]["y"] - cells[name]["y"]) > 0.001]
    if moved:
        fail(f"{len(moved)} spare cells of the {label} layout are not at their listed places, for example {moved[0]}")
    return {name: dict(places[name], group=cells[name]["group"]) for name in found}


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def spares_between(spares, corners, reach):
    """Spare cells whose box meets the box of the given points grown by reach (um)."""
    left = min(point[0] for point in corners) - reach
    right = max(point[0] for point in corners) + reach
    bottom = min(point[1] for point in corners) - reach
    top = max(point[1] for point in corners) + reach
    return sorted(name for name, cell in spares.items()
                  if cell["box"][0] < right and cell["box"][2] > left and cell["box"][1] < top and cell["box"][3] > bottom)


def nearest_group(spares, spare_list, point):
    groups = spare_list[0]
    name = min(groups, key=lambda group: distance(groups[group]["centre"], point))
    cell = min(spares, key=lambda spare: distance(spares[spare]["centre"], point))
    return name, distance(groups[name]["centre"], point), cell, distance(spares[cell]["centre"], point)


def group_counts(names, spares):
    counts = defaultdict(int)
    for name in names:
        counts[spares[name]["group"]] += 1
    return " ".join(f"{group}:{count}" for group, count in sorted(counts.items()))


# comparison

def paired(before, after, count):
    """The worst paths of either layout, matched by start and end."""
    keyed = [{(path["start"], path["end"]): path for path in paths} for paths in (before, after)]
    keys = []
    for paths in (before, after):
        for path in paths[:count]:
            if (path["start"], path["end"]) not in keys:
                keys.append((path["start"], path["end"]))
    pairs = []
    for key in keys:
        if key not in keyed[0] or key not in keyed[1]:
            fail(f"the path {key[0]} to {key[1]} is reported for one layout only; "
                 f"run both sessions again with the file of 'compare_paths.py pairs' in PATHS_PAIRS")
        pairs.append((keyed[0][key], keyed[1][key]))
    return pairs


def function(master):
    """A library cell's function, without its drive strength and threshold voltage."""
    if master in ("in", "out"):
        return "port"
    return re.sub(r"x[0-9p]+f?(_.*)?$", "", master)


def path_stages(path):
    """The path as stages, each the wire into one cell or port and the cell's own arc."""
    stages = []
    for point in path["points"]:
        owner = point["pin"].rsplit("/", 1)[0]
        part = point["section"].split()[0]
        if stages and stages[-1]["cell"] == owner and stages[-1]["part"] == part:
            stages[-1]["points"].append(point)
        else:
            stages.append({"part": part, "section": point["section"], "cell": owner, "master": point["cell"],
                           "points": [point]})
    for stage in stages:
        points = stage["points"]
        arcs = [point for point in points if point["kind"] != "wire"]
        stage["wire"] = sum((point["delay"] for point in points if point["kind"] == "wire"), 0.0)
        stage["arc"] = sum((point["delay"] for point in arcs), 0.0)
        stage["pins"] = "-".join(point["pin"].rsplit("/", 1)[-1] for point in points if "/" in point["pin"])
        stage["edge"] = points[-1]["edge"]
        stage["slew"] = points[-1]["slew"]
        stage["cap"] = arcs[-1]["cap"] if arcs else None
        stage["fanout"] = arcs[-1]["fanout"] if arcs else None
        stage["net"] = arcs[-1]["net"] if arcs else ""
        stage["key"] = function(stage["master"])
    return stages


def stage_row(part, old, new):
    sign = 1 if part == "capture" else -1
    if old and new:
        if old["cell"] != new["cell"]:
            status = "matched"
        else:
            status = "same" if old["master"] == new["master"] else "sized"
    else:
        status = "before only" if old else "after only"
    row = {"section": (old or new)["section"], "status": status, "kind": "stage",
           "share": sign * ((new["wire"] + new["arc"] if new else 0.0) - (old["wire"] + old["arc"] if old else 0.0))}
    for label, stage in (("before", old), ("after", new)):
        for key in ("cell", "master", "pins", "net"):
            row[f"{key}_{label}"] = stage[key] if stage else ""
        for key in ("wire", "arc", "slew", "cap", "fanout"):
            row[f"{key}_{label}"] = stage[key] if stage else None
    row["edge"] = old["edge"] + new["edge"] if old and new and old["edge"] != new["edge"] else (new or old)["edge"]
    return row


def stage_rows(before, after):
    """The two paths' stages, aligned by cell function, each with its share of the slack change (ps).
    The edge is left out of the match, because a path can pass the same cells with the other polarity."""
    stages = [path_stages(before), path_stages(after)]
    rows = []
    for part in ("launch", "data", "capture"):
        old = [stage for stage in stages[0] if stage["part"] == part]
        new = [stage for stage in stages[1] if stage["part"] == part]
        matcher = difflib.SequenceMatcher(None, [stage["key"] for stage in old], [stage["key"] for stage in new],
                                          autojunk=False)
        for tag, first, last, other_first, other_last in matcher.get_opcodes():
            if tag == "equal":
                rows += [stage_row(part, one, two) for one, two in zip(old[first:last], new[other_first:other_last])]
            else:
                rows += [stage_row(part, one, None) for one in old[first:last]]
                rows += [stage_row(part, None, two) for two in new[other_first:other_last]]
    for key in sorted(set(before["checks"]) | set(after["checks"])):
        if key not in before["checks"] or key not in after["checks"]:
            fail(f"'{key}' stands in only one report of the path to {before['end']}")
        change = after["checks"][key] - before["checks"][key]
        if key.endswith("edge"):
            if change:
                fail(f"the {key} of the path to {before['end']} moved")
            continue
        row = {"section": key.split()[0], "status": "check", "kind": "check", "edge": "",
               "share": change if key.startswith("capture") else -change}
        for label in ("before", "after"):
            row.update({f"{name}_{label}": "" for name in ("cell", "master", "pins", "net")})
            row.update({f"{name}_{label}": None for name in ("wire", "slew", "cap", "fanout")})
        row["cell_before"] = row["cell_after"] = key.split(" ", 1)[1]
        row["arc_before"], row["arc_after"] = before["checks"][key], after["checks"][key]
        rows.append(row)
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


def add_places(rows, places, wires, spares, spare_list, reach):
    """Give each stage its cell's place, the step from the stage before, the routed length of the nets into
    and out of it, and the spare cells around it, in each layout."""
    for label, index in (("before", 0), ("after", 1)):
        previous = length = None
        for row in rows:
            row[f"x_{label}"] = row[f"y_{label}"] = row[f"step_{label}"] = row[f"length_{label}"] = None
            row[f"length_in_{label}"] = None
            row[f"spares_{label}"] = row[f"nearest_{label}"] = ""
            cell = row[f"cell_{label}"]
            if row["kind"] == "check" or not cell:
                continue
            place = places[index].get(cell)
            if place is None and "/" not in cell and row[f"master_{label}"] in ("in", "out") \
                    or place is not None and place["centre"] is None:
                previous = length = None
                continue
            if place is None:
                fail(f"no place of {cell} in the {label} session")
            row[f"x_{label}"], row[f"y_{label}"] = place["centre"]
            if previous is not None:
                row[f"step_{label}"] = distance(previous, place["centre"])
                row[f"length_in_{label}"] = length
            net = row[f"net_{label}"]
            if net:
                if net not in wires[index]:
                    fail(f"no routed length of {net} in the {label} session")
                row[f"length_{label}"] = wires[index][net]
            if spares[index] is not None:
                corners = [place["centre"]] + ([previous] if previous is not None else [])
                near = spares_between(spares[index], corners, reach)
                group, group_distance, spare, spare_distance = nearest_group(spares[index], spare_list,
                                                                             place["centre"])
                row[f"spares_{label}"] = group_counts(near, spares[index])
                row[f"nearest_{label}"] = f"{group} {group_distance:.1f} um, {spare} {spare_distance:.1f} um"
            previous = place["centre"]
            length = row[f"length_{label}"]


def show(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def write_table(path, header, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(header)
        writer.writerows(rows)


STAGE_COLUMNS = ["section", "status", "edge", "cell_before", "cell_after", "master_before", "master_after",
                 "pins_before", "pins_after", "net_before", "net_after", "wire_before", "wire_after", "arc_before",
                 "arc_after", "slew_before", "slew_after", "cap_before", "cap_after", "fanout_before",
                 "fanout_after", "x_before", "y_before", "x_after", "y_after", "step_before", "step_after",
                 "length_in_before", "length_in_after", "length_before", "length_after", "spares_before", "spares_after", "nearest_before",
                 "nearest_after", "share"]


def load_list(report, places, net):
    loads = []
    for pin in sorted(report[net]["loads"]):
        owner = pin.rsplit("/", 1)[0]
        loads.append(f"{places[owner]['master'] if owner in places else '?'} {pin}")
    return loads


def compare(args):
    before = read_paths(args.before / "paths.rpt")
    after = read_paths(args.after / "paths.rpt")
    print(f"compare_paths: {len(before)} and {len(after)} paths read")
    pairs = paired(before, after, args.paths)
    places = [read_places(args.before / "places.tsv"), read_places(args.after / "places.tsv")]
    wires = [read_wires(args.before / "wires.tsv"), read_wires(args.after / "wires.tsv")]
    spares = [None, None]
    spare_list = None
    if args.spares:
        spare_list = read_spare_list(args.spares)
        spares = [placed_spares(places[0], spare_list, "first"), placed_spares(places[1], spare_list, "second")]
        if spares == [None, None]:
            fail(f"neither layout has the spare cells of {args.spares}; set PATHS_NEAR in the sessions")
        print(f"compare_paths: {len(spare_list[1])} spare cells in {len(spare_list[0])} groups, placed in the "
              + " and ".join(label for label, found in zip(("first", "second"), spares) if found) + " layout")

    # slack of the worst paths, split by part of the path
    rows = []
    print(f"\n{'startpoint':<41} {'endpoint':<38} {'before':>8} {'after':>8} {'change':>7}"
          f" {'common':>7} {'launch':>7} {'data':>7} {'capture':>7} {'checks':>7} stages")
    table = {}
    for old, new in pairs:
        table[old["end"], old["start"]] = stage_list = stage_rows(old, new)
        add_places(stage_list, places, wires, spares, spare_list, args.spare_reach)
        groups = share_groups(stage_list)
        values = [old["slack"], new["slack"], new["slack"] - old["slack"]] + \
            [groups[key] for key in ("common", "launch", "data", "capture", "checks")]
        counts = defaultdict(int)
        for row in stage_list:
            if row["kind"] == "stage":
                counts[row["status"]] += 1
        shape = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))
        rows.append([old["start"], old["end"]] + [f"{value:.3f}" for value in values] + [shape])
        print(f"{old['start']:<41} {old['end']:<38} {values[0]:>8.3f} {values[1]:>8.3f}"
              + "".join(f" {value:>+7.3f}" for value in values[2:]) + f" {shape}")
    write_table(args.out / "paths.tsv", ["startpoint", "endpoint", "slack_before", "slack_after", "change",
                                         "common_clock", "launch_clock", "data", "capture_clock", "checks",
                                         "stages"], rows)

    # data stages, wire delay and routed length of those paths
    print(f"\n{'endpoint':<38} {'stages':>6} {'after':>6} {'wire ps':>8} {'after':>7} {'net um':>7} {'after':>7}"
          f" {'box um':>11} {'after':>11}")
    for (end, start), path_rows in table.items():
        data = [row for row in path_rows if row["section"] == "data" and row["kind"] == "stage"]
        values = []
        for label in ("before", "after"):
            cells = [row for row in data if row[f"cell_{label}"]]
            corners = [(row[f"x_{label}"], row[f"y_{label}"]) for row in cells if row[f"x_{label}"] is not None]
            box = (max(x for x, y in corners) - min(x for x, y in corners),
                   max(y for x, y in corners) - min(y for x, y in corners))
            values.append((len(cells) - 1, sum(row[f"wire_{label}"] for row in cells),
                           sum(row[f"length_{label}"] or 0.0 for row in cells), box))
        print(f"{end:<38} {values[0][0]:>6} {values[1][0]:>6} {values[0][1]:>8.3f} {values[1][1]:>7.3f}"
              f" {values[0][2]:>7.1f} {values[1][2]:>7.1f} {values[0][3][0]:>5.1f}x{values[0][3][1]:<5.1f}"
              f" {values[1][3][0]:>5.1f}x{values[1][3][1]:<5.1f}")

    # every stage of those paths
    rows = [[end, start] + [show(row[key]) if row[key] is None or isinstance(row[key], float) else row[key]
                            for key in STAGE_COLUMNS]
            for (end, start), path_rows in table.items() for row in path_rows]
    write_table(args.out / "stages.tsv", ["endpoint", "startpoint"] + STAGE_COLUMNS, rows)

    # worst path, stage by stage
    old, new = pairs[0]
    stage_list = table[old["end"], old["start"]]
    print(f"\ncompare_paths: stages of {old['start']} to {old['end']} with a share of "
          f"{args.threshold} ps or more (wire and arc delay, ps; place of the cell, um)")
    print(f"{'section':<14} {'status':<11} {'cell before':<28} {'cell after':<28} {'before':>15} {'after':>15}"
          f" {'share':>7} {'slew':>13} {'load fF':>11} {'fo':>5} {'place before':>13} {'place after':>13}")
    rest = 0.0
    for row in stage_list:
        if abs(row["share"]) < args.threshold:
            rest += row["share"]
            continue
        delays = [f"{show(row['wire_' + label], 1):>6} {show(row['arc_' + label], 1):>7}" if row["kind"] == "stage"
                  else f"{show(row['arc_' + label], 1):>14}" for label in ("before", "after")]
        slews = f"{show(row['slew_before'], 1):>6} {show(row['slew_after'], 1):>6}"
        caps = f"{show(row['cap_before'], 2):>5} {show(row['cap_after'], 2):>5}"
        fanouts = f"{row['fanout_before'] or '':>2} {row['fanout_after'] or '':>2}"
        spots = [f"{row['x_' + label]:.1f},{row['y_' + label]:.1f}" if row["x_" + label] is not None else ""
                 for label in ("before", "after")]
        names = [f"{row['cell_' + label][-18:]} {function(row['master_' + label]) if row['master_' + label] else ''}"
                 for label in ("before", "after")]
        print(f"{row['section']:<14} {row['status']:<11} {names[0]:<28} {names[1]:<28} {delays[0]:>15}"
              f" {delays[1]:>15} {row['share']:>+7.3f} {slews:>13} {caps:>11} {fanouts:>5} {spots[0]:>13}"
              f" {spots[1]:>13}")
    print(f"{'rest':<14} {'':<11} {'stages below that':<28} {'':<28} {'':>15} {'':>15} {rest:>+7.3f}")
    print(f"{'total':<14} {'':<11} {'slack':<28} {'':<28} {old['slack']:>15.3f} {new['slack']:>15.3f}"
          f" {new['slack'] - old['slack']:>+7.3f}")

    # loads of that path's nets that differ
    reports = [read_net_report(args.before / "nets.rpt"), read_net_report(args.after / "nets.rpt")]
    print(f"\ncompare_paths: nets of that path whose loads differ in number or cell")
    rows = []
    for row in stage_list:
        if row["kind"] != "stage" or not (row["net_before"] or row["net_after"]) \
                or any(listed[2:4] == [row["net_before"], row["net_after"]] for listed in rows):
            continue
        lists = []
        for label, index in (("before", 0), ("after", 1)):
            net = row[f"net_{label}"]
            if net and net not in reports[index]:
                fail(f"net {net} is missing from the {label} session's net report")
            lists.append(load_list(reports[index], places[index], net) if net else [])
        functions = [sorted(function(load.split()[0]) for load in loads) for loads in lists]
        rows.append([row["cell_before"], row["cell_after"], row["net_before"], row["net_after"], len(lists[0]),
                     len(lists[1]), "; ".join(lists[0]), "; ".join(lists[1])])
        if functions[0] != functions[1]:
            print(f"{row['net_before'] or '-'} ({len(lists[0])} loads) then {row['net_after'] or '-'}"
                  f" ({len(lists[1])} loads)")
            for label, loads in zip(("before", "after"), lists):
                more = f"; {len(loads) - args.neighbours * 2} more" if len(loads) > args.neighbours * 2 else ""
                print(f"  {label}: {'; '.join(loads[:args.neighbours * 2]) or 'none'}{more}")
    write_table(args.out / "loads.tsv", ["cell_before", "cell_after", "net_before", "net_after", "loads_before",
                                         "loads_after", "list_before", "list_after"], rows)

    # side inputs of that path whose slew moved
    pins = [read_pins(args.before / "pins.tsv"), read_pins(args.after / "pins.tsv")]
    side = [{row["pin"]: row for row in side_inputs(path, pin_table)} for path, pin_table in zip((old, new), pins)]
    rows = []
    print(f"\ncompare_paths: side inputs of that path whose worst slew moved by {args.slew_threshold} ps or more")
    print(f"{'pin before':<30} {'pin after':<30} {'rise':>8} {'after':>8} {'fall':>8} {'after':>8}")
    for row in stage_list:
        if row["kind"] != "stage" or not row["cell_before"] or not row["cell_after"]:
            continue
        names = [{pin.rsplit("/", 1)[1]: pin for pin in side[index] if pin.rsplit("/", 1)[0] == row[f"cell_{label}"]}
                 for label, index in (("before", 0), ("after", 1))]
        for short in sorted(set(names[0]) & set(names[1])):
            first, second = side[0][names[0][short]], side[1][names[1][short]]
            if any(listed[:2] == [first["pin"], second["pin"]] for listed in rows):
                continue
            values = [float(first["slew_rise"]), float(second["slew_rise"]), float(first["slew_fall"]),
                      float(second["slew_fall"])]
            rows.append([first["pin"], second["pin"], first["net"], second["net"]] + [f"{value:.3f}" for value in values])
            if max(abs(values[1] - values[0]), abs(values[3] - values[2])) >= args.slew_threshold:
                print(f"{first['pin']:<30} {second['pin']:<30} {values[0]:>8.3f} {values[1]:>8.3f}"
                      f" {values[2]:>8.3f} {values[3]:>8.3f}")
    write_table(args.out / "side_inputs.tsv", ["pin_before", "pin_after", "net_before", "net_after", "rise_before",
                                               "rise_after", "fall_before", "fall_after"], rows)

    # spare cells around the worst paths
    if spare_list is not None:
        print(f"\ncompare_paths: spare cells within {args.spare_reach} um of the box of each worst path's data cells")
        rows = []
        for (end, start), path_rows in table.items():
            for label, index in (("before", 0), ("after", 1)):
                if spares[index] is None:
                    continue
                corners = [(row[f"x_{label}"], row[f"y_{label}"]) for row in path_rows
                           if row["section"] == "data" and row[f"x_{label}"] is not None]
                near = spares_between(spares[index], corners, args.spare_reach)
                hops = [row for row in path_rows if row[f"spares_{label}"]]
                rows.append([start, end, label, len(near), group_counts(near, spares[index]), len(hops),
                             "; ".join(f"{row[f'cell_{label}']} {row[f'spares_{label}']}" for row in hops)])
                print(f"{end:<38} {label:<6} {len(near):>3} in the box ({group_counts(near, spares[index]) or '-'}),"
                      f" {len(hops)} stages with spares between driver and load"
                      + "".join(f"\n    {row[f'cell_{label}']} ({row['section']}): {row[f'spares_{label}']},"
                                f" {show(row[f'step_{label}'], 1)} um from its driver, net {show(row[f'length_in_{label}'], 1)}"
                                f" um; first layout {show(row['step_before'], 1)} and {show(row['length_in_before'], 1)} um"
                                for row in hops))
        write_table(args.out / "spares.tsv", ["startpoint", "endpoint", "layout", "spares_in_box", "groups",
                                              "stages_with_spares", "stages"], rows)

    if args.before_spef is None or args.after_spef is None:
        print(f"compare_paths: no extractions given, so no net table; tables written to {args.out}")
        return

    # nets of the worst path, in the parasitics, stage by stage
    wanted = [{row["net_" + label] for row in stage_list if row["kind"] == "stage" and row["net_" + label]}
              for label in ("before", "after")]
    spef = [read_spef(args.before_spef, wanted[0])[0], read_spef(args.after_spef, wanted[1])[0]]
    for index, names in enumerate(wanted):
        missing = sorted(names - set(spef[index]))
        if missing:
            fail(f"{len(missing)} nets of the path are missing from extraction {index + 1}, for example {missing[0]}")
    print(f"compare_paths: {len(wanted[0])} and {len(wanted[1])} nets read from the extractions")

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
    print(f"\n{'net before':<22} {'net after':<22} {'total':>7} {'after':>7} {'ground':>7} {'after':>7}"
          f" {'coupled':>7} {'after':>7} {'um':>6} {'after':>6}  largest neighbours")
    for row in stage_list:
        if row["kind"] != "stage" or not row["net_before"] or not row["net_after"] \
                or any(listed[:2] == [row["net_before"], row["net_after"]] for listed in rows):
            continue
        names = (row["net_before"], row["net_after"])
        first, second = spef[0][names[0]], spef[1][names[1]]
        notes = []
        if names[0] == names[1]:
            steps = sorted(((second["neighbours"].get(other, 0.0) - first["neighbours"].get(other, 0.0), other)
                            for other in set(first["neighbours"]) | set(second["neighbours"])),
                           key=lambda item: -abs(item[0]))
            notes = [f"coupling to {other} {step:+.4f} fF" for step, other in steps if abs(step) >= args.cap_threshold]
            if routes is not None and abs(second["total"] - first["total"]) >= args.cap_threshold \
                    and names[0] not in changed:
                victim = wire_segments(routes[1][names[0]])
                runs = [parallel_runs(victim, indexes[index], reach, scale) for index in (0, 1)]
                shifts = sorted(((runs[1].get(other, 0.0) - runs[0].get(other, 0.0), other)
                                 for other in set(runs[0]) | set(runs[1]) if other != names[0]),
                                key=lambda item: -abs(item[0]))
                notes += [f"rerouted {other} runs {runs[0].get(other, 0.0):.2f} then {runs[1].get(other, 0.0):.2f} um"
                          f" beside it" for length, other in shifts if abs(length) >= 0.1]
        else:
            for label, net in zip(("before", "after"), (first, second)):
                largest = sorted(net["neighbours"].items(), key=lambda item: -item[1])[:args.neighbours]
                notes.append(f"{label} " + ", ".join(f"{other} {value:.3f}" for other, value in largest))
        values = [first["total"], second["total"], first["ground"], second["ground"], first["coupled"],
                  second["coupled"]]
        lengths = [row["length_before"], row["length_after"]]
        rows.append(list(names) + [f"{value:.4f}" for value in values] + [show(value) for value in lengths]
                    + ["; ".join(notes)])
        if abs(second["total"] - first["total"]) >= args.cap_threshold:
            print(f"{names[0]:<22} {names[1]:<22}" + "".join(f" {value:>7.3f}" for value in values)
                  + f" {show(lengths[0], 1):>6} {show(lengths[1], 1):>6}  {'; '.join(notes[:args.neighbours])}")
    write_table(args.out / "nets.tsv", ["net_before", "net_after", "total_before_ff", "total_after_ff",
                                        "ground_before_ff", "ground_after_ff", "coupled_before_ff",
                                        "coupled_after_ff", "length_before_um", "length_after_um", "notes"], rows)
    print(f"compare_paths: tables written to {args.out}")


def pairs(args):
    """Start and end of the worst paths of either session, for PATHS_PAIRS."""
    keys = []
    for folder in args.session:
        for path in read_paths(folder / "paths.rpt")[:args.paths]:
            if (path["start"], path["end"]) not in keys:
                keys.append((path["start"], path["end"]))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"{{{start}}} {{{end}}}\n" for start, end in keys))
    print(f"compare_paths: {len(keys)} pairs written to {args.out}")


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
    step.add_argument("--spares", type=Path, help="spare cell list, to find spares beside the paths' cells")
    step.add_argument("--spare-reach", type=float, default=1.0, help="margin around a driver and its load, um")
    step.add_argument("--out", type=Path, required=True, help="folder for the tables")

    step = commands.add_parser("pairs", help="write the worst start and end pairs of some sessions")
    step.add_argument("--session", type=Path, action="append", required=True)
    step.add_argument("--paths", type=int, default=5)
    step.add_argument("--out", type=Path, required=True, help="file for PATHS_PAIRS")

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
    elif args.command == "pairs":
        pairs(args)
    elif args.command == "patch":
        patch(args)
    else:
        steps(args)


if __name__ == "__main__":
    main()
