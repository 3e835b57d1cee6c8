#!/usr/bin/env python3
"""Hold buffers by endpoint group, setting scene and clock pair."""

import argparse
import csv
import json
import statistics
import sys
from pathlib import Path

GROUPS = [
    ("dsp", "DSP input port registers"),
    ("capture", "capture write stage"),
    ("scan", "scan paths"),
    ("rest", "rest"),
    ("untimed", "no timed hold path"),
]
LOCKUP_PREFIXES = ("DLL", "DHL")
SRAM_WRITE_PINS = ("wen_in", "waddr_in", "wdata_in", "wmask_in")
TIE_PS = 0.05
HISTOGRAM_EDGES = [0, 10, 20, 30, 40]
CLOCK_OFFSETS = [0, 10, 20, 30]


def fail(message):
    print(f"hold_buffer_groups: FAIL, {message}")
    sys.exit(1)


def hold_number(name):
    """Number of a hold buffer (holdN) or of a sized port delay cell (port_hold_N), None for any other cell."""
    for prefix in ("hold", "port_hold_"):
        if name.startswith(prefix) and name[len(prefix):].isdigit():
            return int(name[len(prefix):])
    return None


def read_summary(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number} cannot be read: '{line}'")
        values[fields[0]] = fields[1]
    for key in ("scene", "cell_area_um2", "hold_buffers", "untimed_buffers", "dsp_registers"):
        if key not in values:
            fail(f"{path} has no {key}")
    return values


def read_buffers(path):
    rows = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            if None in row or None in row.values():
                fail(f"{path} has a line with the wrong number of fields near {row.get('buffer')}")
            rows[row["buffer"]] = row
    return rows


def group_of(row):
    if row["slack_ps"] == "":
        return "untimed"
    if row["end_port"] == "SI" or row["start_cell"].startswith(LOCKUP_PREFIXES) \
            or row["end_cell"].startswith(LOCKUP_PREFIXES):
        return "scan"
    if row["dsp_register"] == "1":
        return "dsp"
    if row["end_pin"].startswith("u_capture.ram_write") or row["end_port"].startswith(SRAM_WRITE_PINS):
        return "capture"
    return "rest"


def setting_scene(buffer, scenes, tables):
    """Scene label and row of the least slack through the buffer; both modes where they tie at a corner."""
    timed = [(float(tables[scene][buffer]["slack_ps"]), scene) for scene in scenes
             if tables[scene][buffer]["slack_ps"] != ""]
    if not timed:
        return "none", tables[scenes[0]][buffer]
    slack, scene = min(timed)
    corner = scene.split("_")[1]
    modes = sorted({name.split("_")[0] for value, name in timed
                    if name.split("_")[1] == corner and value - slack <= TIE_PS})
    label = f"{'+'.join(modes)} {corner.upper()}"
    return label, tables[scene][buffer]


def dsp_paths(path, derate):
    """Terms of the hold check at each DSP port register, in ps."""
    try:
        checks = json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path} cannot be read: {error}")
    terms = []
    for check in checks:
        try:
            source = check["source_path"]
            reference = check["source_clock_path"][-1]["arrival"] * 1e12
            capture = check["target_clock_path"][-1]["arrival"] * 1e12
            port = source[0]["arrival"] * 1e12
            data = check["data_arrival_time"] * 1e12
            slack = check["slack"] * 1e12
            hold_time = -check["margin"] * 1e12
            crpr = check["crpr"] * 1e12
            required = check["required_time"] * 1e12
        except (KeyError, IndexError, TypeError) as error:
            fail(f"{path}: a path to {check.get('endpoint')} lacks {error}")
        chain = [point for point in source if hold_number(point.get("instance", "")) is not None]
        chain_delay = chain[-1]["arrival"] * 1e12 - chain[0]["arrival"] * 1e12 if chain else 0.0
        buffers = len({point["instance"] for point in chain})
        nominal_skew = capture / (1 + derate) - reference / (1 - derate)
        terms.append({
            "endpoint": check["endpoint"],
            "slack": slack,
            "chain": chain_delay,
            "buffers": buffers,
            "needed": chain_delay - slack,
            "skew": nominal_skew,
            "ocv": capture - reference - nominal_skew,
            "hold_time": hold_time,
            "crpr": crpr,
            "uncertainty": required - capture - hold_time - crpr,
            "input_delay": port - reference,
            "path": data - port - chain_delay,
        })
    return terms


def histogram(values):
    edges = HISTOGRAM_EDGES
    counts = [sum(1 for value in values if value < edges[0])]
    for low, high in zip(edges, edges[1:]):
        counts.append(sum(1 for value in values if low <= value < high))
    counts.append(sum(1 for value in values if value >= edges[-1]))
    return counts


def histogram_labels():
    edges = HISTOGRAM_EDGES
    labels = [f"< {edges[0]}"]
    labels += [f"{low}-{high}" for low, high in zip(edges, edges[1:])]
    labels.append(f">= {edges[-1]}")
    return labels


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--derate", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--rst", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    args = parser.parse_args()

    # read every scene, which must agree on the buffers and the cell area
    scenes = [f"{mode}_{corner.lower()}" for corner in args.corners for mode in args.modes]
    summaries = {}
    tables = {}
    for scene in scenes:
        for name in (f"summary_{scene}.txt", f"buffers_{scene}.csv", f"dsp_{scene}.json"):
            if not (args.work / name).is_file():
                fail(f"{args.work / name} is missing")
        summaries[scene] = read_summary(args.work / f"summary_{scene}.txt")
        tables[scene] = read_buffers(args.work / f"buffers_{scene}.csv")
        if len(tables[scene]) != int(summaries[scene]["hold_buffers"]):
            fail(f"{scene} lists {len(tables[scene])} buffers of {summaries[scene]['hold_buffers']}")
        if summaries[scene]["dsp_registers"] == "0":
            fail(f"{scene} found no DSP port registers")
    names = set(tables[scenes[0]])
    for scene in scenes[1:]:
        if set(tables[scene]) != names or summaries[scene]["cell_area_um2"] != summaries[scenes[0]]["cell_area_um2"]:
            fail(f"{scene} was timed on another layout than {scenes[0]}")
    cell_area = float(summaries[scenes[0]]["cell_area_um2"])
    print(f"hold_buffer_groups: {len(names)} hold buffers in {len(scenes)} scenes, {cell_area:.1f} um2 of standard cells")

    # give each buffer its setting scene, endpoint group and clock pair
    buffers = []
    for name in sorted(names, key=lambda text: (text.startswith("port_"), hold_number(text))):
        label, row = setting_scene(name, scenes, tables)
        group = group_of(row)
        pair = "no timed path"
        if row["launch_clock"] and row["capture_clock"]:
            pair = f"{row['launch_clock']} to {row['capture_clock']}"
        buffers.append({"buffer": name, "master": row["master"], "area": float(row["area_um2"]), "group": group,
                        "scene": label, "pair": pair, "slack": row["slack_ps"], "start": row["start_pin"],
                        "end": row["end_pin"]})
    details = args.work / "buffers.csv"
    with details.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(buffers[0]))
        writer.writeheader()
        writer.writerows(buffers)
    print(f"hold_buffer_groups: every buffer with its setting path in {details}")

    # count by group and setting scene
    labels = sorted({entry["scene"] for entry in buffers},
                    key=lambda text: (text == "none", [c.lower() for c in args.corners].index(text.split()[-1].lower())
                                      if text != "none" else 0, text))
    total_area = sum(entry["area"] for entry in buffers)
    group_rows = []
    for key, title in GROUPS:
        members = [entry for entry in buffers if entry["group"] == key]
        if not members and key == "untimed":
            continue
        area = sum(entry["area"] for entry in members)
        counts = [sum(1 for entry in members if entry["scene"] == label) for label in labels]
        share = 100 * area / cell_area
        group_rows.append([title, len(members), f"{area:.2f}", f"{share:.2f}", *counts])
    counts = [sum(1 for entry in buffers if entry["scene"] == label) for label in labels]
    group_rows.append(["total", len(buffers), f"{total_area:.2f}", f"{100 * total_area / cell_area:.2f}", *counts])
    group_header = ["Endpoint group", "Buffers", "Area (um2)", "Share (%)", *labels]

    # sum the area by clock pair of the setting path
    pair_rows = []
    for pair in sorted({entry["pair"] for entry in buffers}):
        members = [entry for entry in buffers if entry["pair"] == pair]
        area = sum(entry["area"] for entry in members)
        dsp = sum(1 for entry in members if entry["group"] == "dsp")
        pair_rows.append([pair, len(members), dsp, f"{area:.2f}", f"{100 * area / cell_area:.2f}"])
    pair_header = ["Clock pair", "Buffers", "Of them DSP", "Area (um2)", "Share (%)"]

    # delay each DSP port register needs, per scene and per corner
    terms = {scene: dsp_paths(args.work / f"dsp_{scene}.json", args.derate) for scene in scenes}
    term_rows = []
    for scene in scenes:
        rows = terms[scene]
        if len(rows) != int(summaries[scene]["dsp_registers"]):
            fail(f"{scene} has {len(rows)} DSP register paths of {summaries[scene]['dsp_registers']}")
        mean = {key: statistics.fmean(row[key] for row in rows) for key in rows[0] if key != "endpoint"}
        term_rows.append([scene, f"{mean['skew']:.1f}", f"{mean['ocv']:.1f}", f"{mean['hold_time']:.1f}",
                          f"{mean['uncertainty']:.1f}", f"{mean['crpr']:.1f}", f"{-mean['input_delay']:.1f}",
                          f"{-mean['path']:.1f}", f"{mean['needed']:.1f}", f"{mean['chain']:.1f}",
                          f"{mean['buffers']:.2f}", f"{mean['slack']:.1f}"])
    term_header = ["Scene", "Clock vs mean", "OCV", "Hold time", "Uncertainty", "CRPR", "Input delay", "Wire and driver",
                   "Needed", "Chain", "Buffers", "Slack"]

    need_rows = []
    offset_rows = []
    for corner in args.corners:
        needs = []
        shift_sets = 0
        by_endpoint = {}
        for mode in args.modes:
            for row in terms[f"{mode}_{corner.lower()}"]:
                by_endpoint.setdefault(row["endpoint"], []).append((row["needed"], mode))
        for values in by_endpoint.values():
            needed, mode = max(values)
            needs.append(needed)
            shift_sets += mode == "shift"
        need_rows.append([corner, len(needs), shift_sets, f"{min(needs):.1f}", f"{statistics.median(needs):.1f}",
                          f"{max(needs):.1f}", *histogram(needs)])
        # The capture clock is timed late, so an earlier nominal arrival counts with the late derate.
        short = [sum(1 for needed in needs if needed - offset * (1 + args.derate) > -args.margin) for offset in CLOCK_OFFSETS]
        offset_rows.append([corner, *short])
    need_header = ["Corner", "Registers", "Set in shift", "Min", "Median", "Max", *histogram_labels()]
    offset_header = ["Corner", *[f"{offset} ps earlier" for offset in CLOCK_OFFSETS]]

    # write the tables, the same ones into the document and the CSV file
    tables = [
        ("By endpoint group and setting scene", group_header, group_rows),
        ("By clock pair of the setting path", pair_header, pair_rows),
        ("Delay needed at the DSP port registers (ps), worse mode per register", need_header, need_rows),
        ("Hold check at the DSP port registers, mean terms (ps)", term_header, term_rows),
        (f"DSP port registers short of the {args.margin:g} ps repair margin with an earlier clock",
         offset_header, offset_rows),
    ]
    lines = [".. Generated by scripts/hold_buffer_groups.py from the routed layout (make hold-buffer-groups); do not edit.",
             "", "Hold buffers by endpoint group", "==============================", "",
             f"{len(buffers)} hold buffers, {total_area:.2f} um2 of {cell_area:.2f} um2 of standard cells. "
             "Each buffer is counted in the scene whose worst hold path through it has the least slack, "
             f"both modes where they tie within {TIE_PS} ps.", ""]
    for title, header, rows in tables:
        lines += rst_table(title, header, rows)
    text = "\n".join(lines)
    args.rst.parent.mkdir(parents=True, exist_ok=True)
    args.rst.write_text(text)
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        for title, header, rows in tables:
            writer.writerow(["table", *header])
            writer.writerows([title, *row] for row in rows)
    print(text)
    print(f"hold_buffer_groups: tables in {args.rst} and {args.csv}")

if __name__ == "__main__":
    main()
