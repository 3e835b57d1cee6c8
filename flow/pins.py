#!/usr/bin/env python3
# Pin positions by edge and bit plane

import argparse
import bisect
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_data  # noqa: E402

# track offset and pitch of the pin layers, from the die origin
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}
LANES = 64

AXI_ORDER = ["aw", "w", "b", "ar", "r"]


def edge_of(pin, settings):
    base = pin.split("[")[0]
    for edge in ("west", "east", "north", "south"):
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in settings[f"pins_{edge}"]):
            return edge
    raise layout_data.InputError(f"port {pin} matches no edge in the pin settings")


def bit_of(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else 0


def plane_lane(pin):
    """Bit plane and lane of a DSP input bit."""
    base, bit = pin.split("[")[0], bit_of(pin)
    if base == "dsp_sample":
        return bit % 7, bit // 7
    if base == "dsp_decision":
        return 7 + bit % 2, bit // 2
    if base == "dsp_error":
        return 9, bit
    return None


def spread(pins, low, high, layer, min_pitch, blocked=()):
    """Place pins in target order on free tracks, no closer than min_pitch."""
    offset, pitch = TRACKS[layer]
    steps = max(1, round(min_pitch / pitch))
    first = math.ceil((low - offset) / pitch)
    last = math.floor((high - offset) / pitch)
    free = [index for index in range(first, last + 1)
            if not any(start <= offset + index * pitch <= end for start, end in blocked)]
    if len(pins) * steps > len(free):
        raise layout_data.InputError(f"{len(pins)} pins do not fit between {low} and {high} on {layer}")
    places = [offset + index * pitch for index in free]
    ordered = sorted(pins, key=lambda item: item[1])
    chosen = []
    for _, target in ordered:
        wanted = min(max(bisect.bisect_left(places, target), 0), len(places) - 1)
        if wanted > 0 and abs(places[wanted - 1] - target) < abs(places[wanted] - target):
            wanted -= 1
        chosen.append(max(wanted, chosen[-1] + steps) if chosen else wanted)
    # pull back from the top so the last pins fit
    limit = len(free) - 1
    for rank in range(len(chosen) - 1, -1, -1):
        if chosen[rank] > limit:
            chosen[rank] = limit
        limit = chosen[rank] - steps
    if chosen and chosen[0] < 0:
        raise layout_data.InputError(f"pins overflow the edge between {low} and {high}")
    return [(name, round(places[slot], 4)) for (name, _), slot in zip(ordered, chosen)]


def strap_columns(settings, core):
    columns = []
    x = core[0] + settings["pdn_m5_offset"]
    width = settings["pdn_m5_width"]
    pair = width + settings["pdn_m5_spacing"]
    clearance = 0.06
    while x < core[2]:
        columns.append((x - clearance, x + pair + width + clearance))
        x += settings["pdn_m5_pitch"]
    return columns


def south_key(pin):
    base = pin.split("[")[0]
    if base.startswith("cfg_"):
        channel = re.match(r"cfg_(aw|ar|w|b|r)", base)
        group = AXI_ORDER.index(channel.group(1)) if channel else len(AXI_ORDER)
        return (1, group, base, bit_of(pin))
    return (0, 0, base, bit_of(pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="coua_eqa")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = layout_data.read_all_settings(args.settings)
    geometry = json.loads(Path(args.geometry).read_text())
    platform = Path(args.platform)
    lefs = layout_data.platform_lefs(platform, settings["library_vts"])
    sizes = layout_data.read_lef_sizes(lefs + [platform / "lef" / f"{settings['library_macro']}.lef"])
    netlist = layout_data.Netlist(args.netlist, args.top, sizes)
    die, core = geometry["die"], geometry["core"]
    keepout = settings["pins_corner_keepout"]

    edges = {"west": [], "east": [], "north": [], "south": []}
    for pin, _ in netlist.port_bits():
        edges[edge_of(pin, settings)].append(pin)
    print("pins: " + ", ".join(f"{len(pins)} {edge}" for edge, pins in edges.items()))

    # west edge: each lane's bits beside the macro row that stores it
    middle = die[3] / 2
    low, high = keepout, die[3] - keepout
    coefs = sorted((pin for pin in edges["west"] if pin.startswith("dsp_coef[")), key=bit_of)
    west = []
    for pin in edges["west"]:
        found = plane_lane(pin)
        if found:
            plane, lane = found
            slot = geometry["slots"][str(plane)]
            target = slot["y"] + (lane + 0.5) * slot["height"] / LANES + 0.001 * slot["column"]
            west.append((pin, target))
        elif pin in coefs:
            west.append((pin, low + (coefs.index(pin) + 0.5) * (high - low) / len(coefs) + 0.0005))
        elif pin == "clk_rx":
            west.append((pin, middle))
        else:
            west.append((pin, middle + 0.2))
    layer = settings["pins_west_layer"]
    min_pitch = settings["pins_min_tracks"] * TRACKS[layer][1]
    placed = {"west": spread(west, low, high, layer, min_pitch)}

    # east edge: the core clock at the middle
    layer = settings["pins_east_layer"]
    placed["east"] = spread([(pin, middle) for pin in edges["east"]], low, high, layer, min_pitch)

    # north edge: AFE control over the middle of the core region
    layer = settings["pins_north_layer"]
    blocked = strap_columns(settings, core)
    region = geometry["core_region"]
    centre = (region[0] + region[1]) / 2
    north = sorted(edges["north"], key=lambda pin: (pin.split("[")[0], bit_of(pin)))
    step = 1.0
    targets = [(pin, centre + (index - (len(north) - 1) / 2) * step) for index, pin in enumerate(north)]
    placed["north"] = spread(targets, region[0], region[1], layer, min_pitch, blocked)

    # south edge: scan under the macro columns, control and AXI under the core region
    layer = settings["pins_south_layer"]
    south = sorted(edges["south"], key=south_key)
    test = [pin for pin in south if not pin.startswith("cfg_") and pin != "core_rst_n"]
    test.sort(key=lambda pin: (pin.split("[")[0] not in ("scan_clk", "test_mode", "scan_en"),
                               bit_of(pin), pin))
    other = [pin for pin in south if pin not in test]
    ranges = [(test, core[0] + keepout, region[0] - keepout), (other, region[0], die[2] - keepout)]
    placed["south"] = []
    for pins, start, end in ranges:
        targets = [(pin, start + (index + 0.5) * (end - start) / len(pins)) for index, pin in enumerate(pins)]
        placed["south"] += spread(targets, start, end, layer, min_pitch, blocked)

    lines = ["# Pin placement, generated"]
    for edge, pins in placed.items():
        layer = settings[f"pins_{edge}_layer"]
        lines.append(f"\n# {edge} edge")
        for pin, position in pins:
            if edge == "west":
                location = (0, position)
            elif edge == "east":
                location = (die[2], position)
            elif edge == "north":
                location = (position, die[3])
            else:
                location = (position, 0)
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {layer} "
                         f"-location {{{location[0]:g} {location[1]:g}}} -force_to_die_boundary")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"pins: wrote {sum(len(pins) for pins in placed.values())} pins to {args.tcl}")


if __name__ == "__main__":
    try:
        main()
    except (layout_data.InputError, KeyError, OSError) as error:
        print(f"pins: error: {error}", file=sys.stderr)
        sys.exit(1)
