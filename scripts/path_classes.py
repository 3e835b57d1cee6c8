#!/usr/bin/env python3
"""Setup paths by class."""

import argparse
import csv
import sys

UNIT_CLASSES = {
    "u_correlator": "correlator popcount and accumulate",
    "u_ctle_stats": "CTLE level sums",
    "u_tap_update": "tap update",
    "u_row_reader": "row reader",
    "u_adapt_ctrl": "adaptation control",
    "u_capture": "capture",
    "u_coef_port": "coefficient port",
}


def unit(name):
    return name.split(".", 1)[0].split("/", 1)[0]


def is_port(name):
    return "/" not in name


def classify(row, macros):
    start, end = row["startpoint"], row["endpoint"]
    start_clock, end_clock = row["start_clock"], row["end_clock"]

    if is_port(start) and not is_port(end):
        return "port, input " + start.split("_", 1)[0] + "_*"
    if is_port(end):
        return "port, output " + end.split("_", 1)[0] + "_*"
    if start_clock != end_clock:
        if "clk_rx" in (start_clock, end_clock):
            return "crossing " + start_clock + " to " + end_clock
        return start_clock + " to " + end_clock
    if start.split("/", 1)[0] in macros:
        return "SRAM read"
    if unit(start) != unit(end):
        return "register fan-out, " + unit(start) + " to other units"
    if start_clock == "clk_cfg":
        return "clk_cfg registers"
    return UNIT_CLASSES.get(unit(start), unit(start))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="paths written by scripts/path_groups.tcl")
    parser.add_argument("--macros", default="", help="macro instance names, comma separated")
    parser.add_argument("--window", type=float, required=True, help="slack window of the paths, ps")
    parser.add_argument("--out", help="table of classes, reStructuredText")
    args = parser.parse_args()
    macros = set(name for name in args.macros.split(",") if name)

    classes = {}
    with open(args.paths, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                sys.exit(f"path_classes: FAIL, unparsed line {reader.line_num} of {args.paths}")
            name = classify(row, macros)
            entry = classes.setdefault(name, {"count": 0, "failing": 0, "tns": 0.0, "worst": None})
            entry["count"] += 1
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, row["startpoint"], row["endpoint"], row["cells"])

    header = ["class", "endpoints within %g ps" % args.window, "worst slack (ps)", "TNS (ps)",
              "failing endpoints", "worst path"]
    rows = []
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end, cells = entry["worst"]
        rows.append([name, str(entry["count"]), "%.1f" % slack, "%.1f" % entry["tns"], str(entry["failing"]),
                     "%s to %s (%s cells)" % (start, end, cells)])
    total_failing = sum(entry["failing"] for entry in classes.values())
    total_tns = sum(entry["tns"] for entry in classes.values())

    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    lines.append(rule)
    lines.append("")
    lines.append("%d failing endpoints, TNS %.1f ps" % (total_failing, total_tns))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
