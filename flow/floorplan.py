#!/usr/bin/env python3
# Outline and macro slots

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_data  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 2.16
TRACK_Y_GRID = 0.048


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def cell_area(netlist, sizes, settings):
    twins = settings["scan_twins"]
    inverter = sizes[f"INVx1_ASAP7_75t_{settings['library_vts'][0]}"]
    plain = 0.0
    scan = 0.0
    macros = 0
    flops = 0
    for master, _ in netlist.leaf_instances():
        width, height, kind = sizes[master]
        if master == settings["library_macro"]:
            macros += 1
            continue
        if kind.startswith("BLOCK"):
            raise layout_data.InputError(f"unexpected block {master}")
        twin = layout_data.scan_twin(master, twins)
        plain += width * height
        if twin is None:
            scan += width * height
            continue
        flops += 1
        twin_width, twin_height, _ = sizes[twin]
        scan += twin_width * twin_height
        if "QN" not in master.split("_")[0]:
            scan += inverter[0] * inverter[1]
    return plain, scan, macros, flops


def core_quantum(aspect):
    # core width must give whole sites, and aspect times it whole rows
    site = round(SITE_WIDTH * 1000)
    row = round(ROW_HEIGHT * 1000)
    step = 1
    while (step * site * aspect) % row:
        step += 1
    return step * SITE_WIDTH


def stack(column_planes, pitch_limits, height, core_low, macro_height):
    count = max(len(planes) for planes in column_planes)
    pitch_min, pitch_max = pitch_limits
    fit = (height - macro_height) / (count - 1)
    pitch = min(pitch_max, fit)
    grid = MACRO_Y_GRID
    if snap_down(pitch, grid) < pitch_min:
        grid = TRACK_Y_GRID
    pitch = snap_down(pitch, grid)
    if pitch < pitch_min - 1e-9:
        return None
    rows = []
    for planes in column_planes:
        span = (len(planes) - 1) * pitch + macro_height
        bottom = snap_down(core_low + (height - span) / 2, grid)
        if bottom < core_low - 1e-9:
            bottom = snap_up(core_low, grid)
        if bottom + span > core_low + height + 1e-9:
            return None
        rows.append([round(bottom + slot * pitch, 4) for slot in range(len(planes))])
    return pitch, grid, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="coua_eqa")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True, help="folder of stage settings")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = layout_data.read_all_settings(args.settings)
    platform = Path(args.platform)
    lefs = layout_data.platform_lefs(platform, settings["library_vts"])
    macro_lef = platform / "lef" / f"{settings['library_macro']}.lef"
    sizes = layout_data.read_lef_sizes(lefs + [macro_lef])
    macro_width, macro_height, _ = sizes[settings["library_macro"]]
    macro_area = layout_data.liberty_area(platform / "lib" / "NLDM" / f"{settings['library_macro']}.lib",
                                          settings["library_macro"])

    print(f"floorplan: reading {args.netlist}")
    netlist = layout_data.Netlist(args.netlist, args.top, sizes)
    plain, scan, macros, flops = cell_area(netlist, sizes, settings)
    if macros != 10:
        raise layout_data.InputError(f"expected 10 {settings['library_macro']} instances, found {macros}")
    print(f"floorplan: {plain:.1f} um2 of cells, {scan:.1f} um2 with {flops} scan flops, {macros} macros")

    # take the outline fixed at RTL freeze, and the core inside its margins
    die_width, die_height = settings["floorplan_die_size"]
    aspect = settings["floorplan_aspect"]
    margin_x = settings["floorplan_margin"]
    margin_y = margin_x * aspect
    die = [0.0, 0.0, die_width, die_height]
    core = [margin_x, margin_y, round(die_width - margin_x, 4), round(die_height - margin_y, 4)]
    core_width = round(core[2] - core[0], 4)
    core_height = round(core[3] - core[1], 4)
    quantum = core_quantum(aspect)
    if abs(core_width / quantum - round(core_width / quantum)) > 1e-6 or abs(core_height - aspect * core_width) > 1e-6:
        raise layout_data.InputError(f"core {core_width} x {core_height} um is not {aspect}:1 on whole sites and rows")

    # report the starting utilization that this netlist gives
    achieved = (scan + macros * macro_area) / (core_width * core_height)
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"starting utilization {100 * achieved:.2f}% (target {settings['floorplan_utilization']}%)")

    # stack the planes in two columns, or three on a short core
    limits = (settings["floorplan_macro_pitch_min"], settings["floorplan_macro_pitch_max"])
    columns = [settings["floorplan_column_a"], settings["floorplan_column_b"]]
    orients = ["MY", "R0"]
    result = stack(columns, limits, core_height, core[1], macro_height)
    if result is None:
        columns = settings["floorplan_three_columns"]
        orients = ["MY", "R0", "MY"]
        result = stack(columns, limits, core_height, core[1], macro_height)
        if result is None:
            raise layout_data.InputError(f"core height {core_height} um holds no macro stack")
    pitch, y_grid, rows = result
    print(f"floorplan: {len(columns)} macro columns at a pitch of {pitch:.3f} um")

    x = snap_up(core[0] + settings["floorplan_port_band"], MACRO_X_GRID)
    column_x = [x]
    x = snap_up(x + macro_width + settings["floorplan_pin_channel"], MACRO_X_GRID)
    column_x.append(x)
    if len(columns) == 3:
        x = snap_up(x + macro_width + settings["floorplan_back_gap"], MACRO_X_GRID)
        column_x.append(x)
    core_region = round(column_x[-1] + macro_width + settings["floorplan_macro_halo"], 4)
    if core_region > core[2] - 20:
        raise layout_data.InputError("macro columns leave no core region")

    slots = {}
    for column, planes in enumerate(columns):
        for slot, plane in enumerate(planes):
            slots[plane] = {"column": column, "slot": slot, "x": column_x[column], "y": rows[column][slot],
                            "orient": orients[column], "width": macro_width, "height": macro_height}
    if sorted(slots) != list(range(10)):
        raise layout_data.InputError("the columns must hold planes 0 to 9 once each")

    geometry = {
        "design": args.top,
        "netlist": str(args.netlist),
        "cell_area_um2": round(plain, 3),
        "scan_cell_area_um2": round(scan, 3),
        "scan_flops": flops,
        "macro_area_um2": round(macros * macro_area, 3),
        "utilization_pct": round(100 * achieved, 3),
        "die": die,
        "core": core,
        "macro_pitch": pitch,
        "macro_y_grid": y_grid,
        "columns": [{"x": column_x[index], "orient": orients[index], "planes": planes}
                    for index, planes in enumerate(columns)],
        "port_band": [core[0], column_x[0]],
        "pin_channel": [round(column_x[0] + macro_width, 4), column_x[1]],
        "core_region": [core_region, core[2]],
        "slots": {str(plane): slot for plane, slot in sorted(slots.items())},
    }
    Path(args.json).write_text(json.dumps(geometry, indent=2) + "\n")

    lines = [
        "# Floorplan geometry, generated",
        f"set floorplan_die {{{' '.join(f'{value:g}' for value in die)}}}",
        f"set floorplan_core {{{' '.join(f'{value:g}' for value in core)}}}",
        f"set floorplan_core_region_x {core_region:g}",
        f"set floorplan_macro_pitch {pitch:g}",
        "array set floorplan_slot {",
    ]
    for plane, slot in sorted(slots.items()):
        lines.append(f"  {plane} {{{slot['x']:g} {slot['y']:g} {slot['orient']}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.json} and {args.tcl}")


if __name__ == "__main__":
    try:
        main()
    except (layout_data.InputError, KeyError, OSError) as error:
        print(f"floorplan: error: {error}", file=sys.stderr)
        sys.exit(1)
