#!/usr/bin/env python3
# Base layer change in a GDS

import argparse
import sys

import klayout.db as db

FIXED_CELLS = ("VIA", "via", "FILLER", "TAPCELL", "DECAP")


def say(message):
    print(f"mask_base_layer: {message}", flush=True)


def add_shape(layout, top, layer, size):
    index = layout.layer(db.LayerInfo(*layer))
    side = round(size / layout.dbu)
    clearance = side
    frame = top.bbox()
    step = round(0.1 / layout.dbu)
    centre = frame.center()

    # look outward from the die centre for a spot with no shape of the layer nearby
    for ring in range(0, int(max(frame.width(), frame.height()) / step / 2)):
        for dx in range(-ring, ring + 1):
            for dy in (-ring, ring) if abs(dx) < ring else range(-ring, ring + 1):
                x = centre.x + dx * step
                y = centre.y + dy * step
                box = db.Box(x, y, x + side, y + side)
                if not frame.contains(box.p1) or not frame.contains(box.p2):
                    continue
                if top.begin_shapes_rec_touching(index, box.enlarged(clearance, clearance)).at_end():
                    top.shapes(index).insert(box)
                    return f"one {size} um square added on {layer[0]}/{layer[1]} at ({x * layout.dbu:.4f}, {y * layout.dbu:.4f})"
    return None


def move_instance(layout, top, site):
    shift = round(site / layout.dbu)
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith(FIXED_CELLS) or cell.bbox().empty():
            continue
        before = instance.trans.disp
        instance.transform(db.Trans(db.Vector(shift, 0)))
        return f"{cell.name} at ({before.x * layout.dbu:.4f}, {before.y * layout.dbu:.4f}) moved right by {site} um"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=("shape", "move"), default="shape")
    parser.add_argument("--layer", default="17/0")
    parser.add_argument("--size", type=float, default=0.024)
    parser.add_argument("--site", type=float, default=0.054)
    args = parser.parse_args()

    say(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"mask_base_layer: FAIL, {args.gds} has no cell {args.top}")

    # plant the fault
    if args.fault == "shape":
        layer = tuple(int(part) for part in args.layer.split("/"))
        done = add_shape(layout, top, layer, args.size)
    else:
        done = move_instance(layout, top, args.site)
    if done is None:
        sys.exit(f"mask_base_layer: FAIL, no place found for the {args.fault} fault")
    say(done)

    layout.write(args.out)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
