#!/usr/bin/env python3
# Spare group grid

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_data  # noqa: E402

ROW_HEIGHT = 0.27
SAMPLE_STEP = 1.0


def strips(geometry, settings):
    """Return the placeable boxes by region, and the bands above and below the macro columns."""
    core = geometry["core"]
    halo = settings["floorplan_macro_halo"]
    width = next(iter(geometry["slots"].values()))["width"]
    height = next(iter(geometry["slots"].values()))["height"]
    columns = sorted(column["x"] for column in geometry["columns"])
    bottom = min(slot["y"] for slot in geometry["slots"].values()) - halo
    top = max(slot["y"] + height for slot in geometry["slots"].values()) + halo
    regions = {
        "port_band": [(core[0], core[1], columns[0] - halo, core[3])],
        "pin_channel": [(columns[0] + width + halo, core[1], columns[1] - halo, core[3])],
        "core_region": [(columns[1] + width + halo, core[1], core[2], core[3])],
    }
    regions["column_ends"] = []
    for column in columns:
        regions["column_ends"].append((column - halo, core[1], column + width + halo, bottom))
        regions["column_ends"].append((column - halo, top, column + width + halo, core[3]))
    return regions


def samples(boxes):
    points = []
    for xlo, ylo, xhi, yhi in boxes:
        columns = max(1, math.ceil((xhi - xlo) / SAMPLE_STEP))
        rows = max(1, math.ceil((yhi - ylo) / SAMPLE_STEP))
        for i in range(columns + 1):
            for j in range(rows + 1):
                points.append((xlo + (xhi - xlo) * i / columns, ylo + (yhi - ylo) * j / rows))
    return points


def reach(points, centres, limit=math.inf):
    """Largest Manhattan distance from a point to its nearest centre, or the first one past the limit."""
    worst = 0.0
    for x, y in points:
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        worst = max(worst, nearest)
        if worst > limit:
            break
    return worst


def layout(box, inner, columns, rows, stagger):
    """Centres of a grid of columns x rows over a box, kept inside the inner box, odd columns shifted when staggered."""
    xlo, ylo, xhi, yhi = box
    pitch_x = (xhi - xlo) / columns
    pitch_y = (yhi - ylo) / rows
    centres = []
    for i in range(columns):
        x = min(max(xlo + (i + 0.5) * pitch_x, inner[0]), inner[2])
        shift = 0.25 * pitch_y if stagger and columns > 1 else 0.0
        for j in range(rows):
            y = ylo + (j + 0.5) * pitch_y + (shift if i % 2 else -shift)
            y = min(max(y, inner[1]), inner[3])
            centres.append((round(x, 3), round(y, 3)))
    return centres


def plan_region(box, inner, target):
    """Fewest groups, centred inside the inner box, that keep every point of the box within the target."""
    points = samples([box])
    best = None
    width = box[2] - box[0]
    for columns in range(1, 6):
        if width / (2 * columns) >= target:
            continue
        for stagger in (False, True):
            rows = max(1, math.ceil((box[3] - box[1]) / (2 * (target - width / (2 * columns))) - 1))
            centres = None
            while rows < 80:
                centres = layout(box, inner, columns, rows, stagger)
                if reach(points, centres, target) <= target:
                    break
                centres = None
                rows += 1
            if centres is None:
                continue
            count = columns * rows
            if best is None or count < best[0]:
                best = (count, columns, rows, stagger, centres)
    if best is None:
        raise layout_data.InputError(f"no grid of up to five columns reaches every point of {box}")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    geometry = json.loads(Path(args.geometry).read_text())
    settings = layout_data.read_all_settings(args.settings)
    for name in ("spare_reach", "spare_reach_plan", "spare_edge_keepoff", "spare_group_width"):
        if name not in settings:
            print(f"spare_grid: FAIL, setting {name} missing")
            return 1
    regions = strips(geometry, settings)

    # Keep the groups off the pin edges, where the port buffers stand.
    keepoff = settings["spare_edge_keepoff"]
    half_width = settings["spare_group_width"] / 2
    core = geometry["core"]
    half_height = settings["spare_group_rows"] * ROW_HEIGHT / 2
    groups = []
    for region, boxes in regions.items():
        for box in boxes:
            inner = (box[0] + half_width + (keepoff if box[0] <= core[0] else 0),
                     box[1] + half_height + (keepoff if box[1] <= core[1] else 0),
                     box[2] - half_width - (keepoff if box[2] >= core[2] else 0),
                     box[3] - half_height - (keepoff if box[3] >= core[3] else 0))
            count, columns, rows, stagger, centres = plan_region(box, inner, settings["spare_reach_plan"])
            print(f"spare_grid: {region}: {columns} columns of {rows} groups{', staggered' if stagger else ''}, "
                  f"{count} groups")
            groups += [(region, x, y) for x, y in centres]

    # Measure the reach over every placeable point, the bands beside the macros included.
    points = samples([box for boxes in regions.values() for box in boxes])
    worst = reach(points, [(x, y) for _, x, y in groups])
    print(f"spare_grid: {len(groups)} groups, largest distance from a placeable point to a group centre "
          f"{worst:.2f} um (plan {settings['spare_reach_plan']} um, limit {settings['spare_reach']} um)")
    if worst > settings["spare_reach"]:
        print("spare_grid: FAIL, the grid leaves placeable points out of reach")
        return 1

    named = [{"group": f"g{index:02d}", "region": region, "x": x, "y": y} for index, (region, x, y) in enumerate(groups)]
    Path(args.json).write_text(json.dumps({"groups": named, "reach_um": round(worst, 3),
                                           "regions": regions}, indent=1) + "\n")
    with open(args.tcl, "w") as tcl:
        tcl.write("# spare group centres, written by flow/spare_grid.py\n")
        tcl.write("set spare_group_centres {\n")
        for group in named:
            tcl.write(f"  {{{group['group']} {group['region']} {group['x']} {group['y']}}}\n")
        tcl.write("}\n")
        tcl.write("set spare_regions {\n")
        for region, boxes in regions.items():
            for box in boxes:
                tcl.write(f"  {{{region} {' '.join(str(round(value, 4)) for value in box)}}}\n")
        tcl.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
