#!/usr/bin/env python3
# Utilization of the routed layout

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import layout_data  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    settings = layout_data.read_all_settings(args.settings)
    limit = settings["place_max_utilization"]

    # read the cell and macro sizes
    lefs = layout_data.platform_lefs(args.platform, settings["library_vts"])
    lefs.append(Path(args.platform) / "lef" / f"{settings['library_macro']}.lef")
    sizes = layout_data.read_lef_sizes(lefs)

    # read the core rows and the components of the routed DEF
    print(f"utilization: reading {args.def_file}", flush=True)
    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    if not units or not section or not rows:
        sys.exit("utilization: FAIL, the DEF lacks units, rows or components")
    per_micron = int(units.group(1))
    row_height = sizes[f"TAPCELL_ASAP7_75t_{settings['library_vts'][0]}"][1]

    # take the core as the box around every row
    low_x = min(int(x) for x, _, _, _ in rows) / per_micron
    low_y = min(int(y) for _, y, _, _ in rows) / per_micron
    high_x = max(int(x) + int(count) * int(step) for x, _, count, step in rows) / per_micron
    high_y = max(int(y) for _, y, _, _ in rows) / per_micron + row_height
    core = (high_x - low_x) * (high_y - low_y)

    # sum the cells and macros, fill left out
    fillers = settings["finish_fillers"]
    cells = macros = fill = 0.0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[2] not in sizes:
            sys.exit(f"utilization: FAIL, unknown component '{statement.strip()[:60]}'")
        width, height, _ = sizes[words[2]]
        if words[2] == settings["library_macro"]:
            macros += width * height
        elif words[2] in fillers:
            fill += width * height
        else:
            cells += width * height
    share = 100.0 * (cells + macros) / core
    print(f"utilization: core {core:.1f} um2, cells and taps {cells:.1f} um2, macros {macros:.1f} um2, "
          f"fill {fill:.1f} um2", flush=True)
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"utilization: {verdict} {share:.2f}% of the core (limit {limit}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
