#!/usr/bin/env python3
# Mask layer report

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL_NAME = re.compile(r"^[MV][1-9][0-9]*$")
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
DEFAULT_TECHNOLOGY = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt"
TILE_MICRONS = 10.0
EXAMPLES = 5
CSV_FIELDS = ["layer", "datatype", "name", "purpose", "class", "reference_shapes", "new_shapes",
              "reference_labels", "new_labels", "xor_area_um2", "xor_polygons", "label_differences", "status", "note"]


class Failure(Exception):
    pass


def say(message):
    print(f"mask_report: {message}", flush=True)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# layer map

class LayerMap:
    def __init__(self, technology):
        self.technology = technology
        self.properties = None
        self.names = {}

    def name(self, key):
        return self.names.get(key, ("", ""))[0]

    def purpose(self, key):
        return self.names.get(key, ("", ""))[1]

    def is_known(self, key):
        return key in self.names and self.name(key) != ""

    def is_metal(self, key):
        return bool(METAL_NAME.match(self.name(key)))

    def layer_class(self, key):
        return "metal" if self.is_metal(key) else "base"


def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), ""


def read_layer_map(technology):
    layers = LayerMap(technology)
    if not technology.is_file():
        raise Failure(f"the technology file {technology} is missing")
    try:
        root = ElementTree.parse(technology).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"the technology file {technology} cannot be read ({error})")
    properties_name = (root.findtext("layer-properties_file") or "").strip()
    if not properties_name:
        raise Failure(f"{technology} names no layer properties file")
    layers.properties = technology.parent / properties_name
    if not layers.properties.is_file():
        raise Failure(f"the layer properties file {layers.properties} is missing")

    # take names from the layer properties, as "19 / 0 M1 drawing"
    try:
        properties_root = ElementTree.parse(layers.properties).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"the layer properties file {layers.properties} cannot be read ({error})")
    for entry in properties_root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)(@\d+)?\s*$", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        label = re.match(r"^\s*\d+\s*/\s*\d+\s*(.*)$", entry.findtext("name") or "")
        text = label.group(1) if label else (entry.findtext("name") or "")
        if text.strip():
            layers.names[key] = split_name(text)
        else:
            layers.names.setdefault(key, ("", ""))

    # fill unnamed entries from the LEF/DEF map of the technology file
    for mapping in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            key = (int(layer), int(datatype))
            stem, _, purpose = name.strip().partition(".")
            if not layers.is_known(key):
                layers.names[key] = (stem, purpose.lower())

    if not any(layers.is_metal(key) for key in layers.names):
        raise Failure(f"no metal or via layer found in {layers.properties}")
    return layers


# layout reading

def read_layout(path, top_name, role):
    if not path.is_file():
        raise Failure(f"{role} GDS {path} is missing")
    say(f"reading {role} GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{role} GDS {path} cannot be read ({str(error).splitlines()[0]})")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{role} GDS {path} has no cell {top_name}")
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_multiplicity(layout, top):
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_counts(layout, multiplicity, layer_index):
    shapes = 0
    labels = 0
    for cell_index, copies in multiplicity.items():
        if copies == 0:
            continue
        cell_shapes = layout.cell(cell_index).shapes(layer_index)
        total = cell_shapes.size()
        if total == 0:
            continue
        texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        shapes += copies * (total - texts)
        labels += copies * texts
    return shapes, labels


def flat_labels(top, layer_index):
    labels = Counter()
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y)] += 1
        iterator.next()
    return labels


# per-layer XOR

def tiled_xor(reference, new, layer_index, threads, frame):
    (reference_layout, reference_top), (new_layout, new_top) = reference, new
    processor = db.TilingProcessor()
    processor.dbu = reference_layout.dbu
    processor.frame = frame
    processor.tile_size(TILE_MICRONS, TILE_MICRONS)
    processor.threads = threads
    processor.input("a", reference_layout, reference_top.cell_index(), layer_index[0])
    processor.input("b", new_layout, new_top.cell_index(), layer_index[1])
    difference = db.Region()
    processor.output("x", difference)
    processor.queue("_output(x, a ^ b)")
    processor.execute("mask layer XOR")

    # Join the pieces cut at tile edges before counting, so the polygon count is that of a flat XOR.
    difference.merge()
    return difference


# cell placement

def cell_layers(layout, cell, keys):
    present = set()
    for key, index in keys.items():
        if not cell.bbox_per_layer(index).empty():
            present.add(key)
    return present


def placements(layout, top):
    found = Counter()
    names = {}
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        name = names[index]
        transform = instance.cplx_trans
        rows = instance.nb if instance.is_regular_array() else 1
        columns = instance.na if instance.is_regular_array() else 1
        for column in range(columns):
            for row in range(rows):
                if instance.is_regular_array():
                    shift = instance.a * column + instance.b * row
                    placed = db.ICplxTrans(transform.mag, transform.angle, transform.is_mirror(),
                                           transform.disp + shift)
                else:
                    placed = transform
                found[(name, placed.angle, placed.is_mirror(), placed.mag, placed.disp.x, placed.disp.y)] += 1
    return found


def position(key, dbu):
    name, angle, mirror, magnification, x, y = key
    orient = f"r{int(angle)}" + (" mirrored" if mirror else "")
    return f"{name} at ({x * dbu:.4f}, {y * dbu:.4f}) {orient}"


def compare_placements(reference, new, layer_map):
    (reference_layout, reference_top), (new_layout, new_top) = reference, new
    say("comparing cell placements of the top cells")
    before = placements(reference_layout, reference_top)
    after = placements(new_layout, new_top)
    removed = before - after
    added = after - before

    # classify each changed cell by its own layers in its own file
    classes = {}
    for changes, layout in ((removed, reference_layout), (added, new_layout)):
        keys = layer_keys(layout)
        for key in changes:
            name = key[0]
            if (name, id(layout)) in classes:
                continue
            present = cell_layers(layout, layout.cell(name), keys)
            metal_only = bool(present) and all(layer_map.is_metal(layer) for layer in present)
            classes[(name, id(layout))] = "metal" if metal_only else "base"

    # A GDS carries no instance names, so a moved instance shows as one removed and one added.
    grouped = {}
    for side, changes in (("removed", removed), ("added", added)):
        for key in changes.elements():
            grouped.setdefault(key[0], {"removed": [], "added": []})[side].append(key)
    summary = []
    for name in sorted(grouped):
        gone = sorted(grouped[name]["removed"], key=lambda key: (key[5], key[4]))
        came = sorted(grouped[name]["added"], key=lambda key: (key[5], key[4]))
        owners = (classes.get((name, id(reference_layout))), classes.get((name, id(new_layout))))
        summary.append({"cell": name, "class": "base" if "base" in owners else "metal",
                        "removed": len(gone), "added": len(came),
                        "removed_examples": gone[:EXAMPLES], "added_examples": came[:EXAMPLES]})
    totals = (sum(before.values()), sum(after.values()))
    return summary, totals


def placement_detail(summary, dbu):
    base = [row for row in summary if row["class"] == "base"]
    added = sum(row["added"] for row in base)
    removed = sum(row["removed"] for row in base)
    text = f"{added} added and {removed} removed over {len(base)} base cell{'' if len(base) == 1 else 's'}"
    first = base[0]
    if first["removed_examples"]:
        text += f", first {position(first['removed_examples'][0], dbu)} removed"
        if first["added_examples"]:
            now = first["added_examples"][0]
            text += f" and one added at ({now[4] * dbu:.4f}, {now[5] * dbu:.4f})"
    elif first["added_examples"]:
        text += f", first {position(first['added_examples'][0], dbu)} added"
    return text


# report writing

def layer_label(layer_map, key):
    name = layer_map.name(key) or "unknown"
    purpose = layer_map.purpose(key)
    return f"{layer_text(key)} {name}" + (f" {purpose}" if purpose and purpose != "drawing" else "")


def class_lines(layer_map):
    lines = []
    for wanted, title in (("base", "Base layers"), ("metal", "Metal and via layers")):
        stems = {}
        for key in sorted(layer_map.names):
            if layer_map.name(key) and layer_map.layer_class(key) == wanted:
                stems.setdefault(layer_map.name(key), []).append(layer_text(key))
        entries = [f"{name} ({', '.join(numbers)})" for name, numbers in stems.items()]
        lines.append(f"{title}: " + ", ".join(entries))
    return lines


def write_report(path, header, rows, summary, totals, verdict, layer_map, dbu, metal_changes):
    lines = ["Mask report", ""]
    lines += header
    lines.append("")
    if layer_map is not None and layer_map.names:
        lines.append("Layer classes")
        lines.append(f"Layer map: {layer_map.properties}, with unnamed entries from {layer_map.technology}")
        lines += class_lines(layer_map)
        lines.append("V0 is counted with the base layers. It joins M1 to LISD and LIG and is drawn inside "
                     "the standard cells, so a V0 change alters a cell.")
        lines.append("Marker layers below M1 (BOUNDARY, DIEAREA, TEXT) are base layers too, because they change "
                     "only with the cells or the outline.")
        lines.append("A placement change is a base change unless the cell contains metal and via layers only "
                     "(the router's via cells). Every fill, decap and tap cell of the kit contains front-end layers.")
        lines.append("")
    if rows:
        lines.append("Layers")
        titles = ("layer", "name", "class", "ref shapes", "new shapes", "ref labels", "new labels",
                  "XOR um2", "XOR polys", "label diff", "status")
        table = [titles] + [(layer_text((row["layer"], row["datatype"])), f"{row['name']} {row['purpose']}".strip(),
                             row["class"], row["reference_shapes"], row["new_shapes"], row["reference_labels"],
                             row["new_labels"], row["xor_area_um2"], row["xor_polygons"], row["label_differences"],
                             row["status"] + (f" ({row['note']})" if row["note"] else "")) for row in rows]
        widths = [max(len(str(line[column])) for line in table) for column in range(len(titles) - 1)]
        for line in table:
            lines.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)) + "  " + str(line[-1]))
        lines.append("")
    if totals is not None:
        lines.append("Cell placement")
        lines.append(f"Top cell instances: {totals[0]} in the reference, {totals[1]} in the new GDS")
        if not summary:
            lines.append("No instance was added, removed or moved.")
        else:
            lines.append("A moved instance is listed as one removed and one added, because GDS carries no "
                         "instance names.")
            for wanted in ("base", "metal"):
                rows_of_class = [row for row in summary if row["class"] == wanted]
                lines.append(f"{'Base' if wanted == 'base' else 'Metal and via'} cells: "
                             f"{sum(row['added'] for row in rows_of_class)} added and "
                             f"{sum(row['removed'] for row in rows_of_class)} removed over {len(rows_of_class)} "
                             f"cell{'' if len(rows_of_class) == 1 else 's'}")
        for row in summary:
            lines.append(f"{row['cell']} ({row['class']}): {row['added']} added, {row['removed']} removed")
            for key in row["added_examples"]:
                lines.append(f"  added {position(key, dbu)}")
            for key in row["removed_examples"]:
                lines.append(f"  removed {position(key, dbu)}")
        lines.append("")
    if rows:
        lines.append(f"Metal and via layers changed ({len(metal_changes)}): "
                     + (", ".join(metal_changes) if metal_changes else "none"))
        lines.append("")
    lines.append(verdict)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_csv(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    parser.add_argument("--technology", type=Path, default=Path(DEFAULT_TECHNOLOGY))
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--expect-change", action="store_true", help="fail when no metal or via layer changed")
    args = parser.parse_args()
    started = time.time()

    header = [f"Top cell: {args.top}", f"Reference GDS: {args.reference}", f"New GDS: {args.gds}"]
    rows = []
    summary = []
    totals = None
    layer_map = None
    dbu = 0.001
    failures = []
    metal_changes = []

    # A stale CSV must never stand beside a failed report, so it is removed before the run.
    if args.csv.exists():
        args.csv.unlink()

    try:
        layer_map = read_layer_map(args.technology)
        say(f"layer map {layer_map.properties}: {len(layer_map.names)} entries, "
            f"{sum(layer_map.is_metal(key) for key in layer_map.names)} metal and via")
        reference = read_layout(args.reference, args.top, "reference")
        new = read_layout(args.gds, args.top, "new")
        if abs(reference[0].dbu - new[0].dbu) > 1e-12:
            raise Failure(f"database units differ ({reference[0].dbu} um against {new[0].dbu} um)")
        dbu = reference[0].dbu
        header.append(f"Database unit: {dbu} um")

        # list the layers of both files
        reference_keys = layer_keys(reference[0])
        new_keys = layer_keys(new[0])
        keys = sorted(set(reference_keys) | set(new_keys))
        unknown = [key for key in keys if not layer_map.is_known(key)]
        if unknown:
            raise Failure(f"layer {', '.join(layer_text(key) for key in unknown)} is not in the layer map "
                          f"{layer_map.properties.name}")
        say(f"{len(keys)} layers in the two files, {len(reference_keys)} in the reference, {len(new_keys)} in the new GDS")
        for layout, own_keys in ((reference[0], reference_keys), (new[0], new_keys)):
            for key in keys:
                if key not in own_keys:
                    own_keys[key] = layout.layer(db.LayerInfo(*key))

        # count flat shapes and labels
        reference_copies = flat_multiplicity(*reference)
        new_copies = flat_multiplicity(*new)
        frame = reference[1].dbbox() + new[1].dbbox()
        header.append(f"Compared area: {frame}, {TILE_MICRONS:g} um tiles on {args.threads} threads")

        # compare each layer
        for key in keys:
            layer_started = time.time()
            label = layer_label(layer_map, key)
            try:
                reference_shapes, reference_labels = flat_counts(reference[0], reference_copies, reference_keys[key])
                new_shapes, new_labels = flat_counts(new[0], new_copies, new_keys[key])
                difference = tiled_xor(reference, new, (reference_keys[key], new_keys[key]), args.threads, frame)
                label_differences = 0
                if reference_labels or new_labels:
                    before = flat_labels(reference[1], reference_keys[key])
                    after = flat_labels(new[1], new_keys[key])
                    label_differences = sum(((before - after) + (after - before)).values())
            except RuntimeError as error:
                raise Failure(f"layer {label} cannot be read ({str(error).splitlines()[0]})")
            polygons = difference.count()
            area = difference.area() * dbu * dbu
            changed = polygons > 0 or label_differences > 0
            note = ""
            if not changed and (reference_shapes != new_shapes or reference_labels != new_labels):
                note = "counts differ, geometry equal"
            row = {"layer": key[0], "datatype": key[1], "name": layer_map.name(key), "purpose": layer_map.purpose(key),
                   "class": layer_map.layer_class(key), "reference_shapes": reference_shapes,
                   "new_shapes": new_shapes, "reference_labels": reference_labels, "new_labels": new_labels,
                   "xor_area_um2": f"{area:.6f}", "xor_polygons": polygons, "label_differences": label_differences,
                   "status": "changed" if changed else "same", "note": note}
            rows.append(row)
            say(f"layer {label} ({row['class']}): {reference_shapes} and {new_shapes} shapes, XOR {area:.6f} um2 in "
                f"{polygons} polygons, {label_differences} label differences, {row['status']} "
                f"({time.time() - layer_started:.1f} s)")
            if changed and row["class"] == "metal":
                metal_changes.append(label)
            elif changed:
                detail = f"XOR {area:.6f} um2 in {polygons} polygon{'' if polygons == 1 else 's'}"
                if label_differences:
                    detail += f", {label_differences} label differences"
                failures.append((label, detail, polygons > 0))

        # compare the placements
        summary, totals = compare_placements(reference, new, layer_map)
        say(f"placement: {totals[0]} and {totals[1]} top cell instances, "
            f"{sum(row['added'] for row in summary)} added and {sum(row['removed'] for row in summary)} removed "
            f"over {len(summary)} cells")
        if any(row["class"] == "base" for row in summary):
            failures.append(("cell placement", placement_detail(summary, dbu), False))

        # Lead the verdict with drawn shapes, since a label-only change says less about the masks.
        failures.sort(key=lambda failure: (failure[0] == "cell placement", not failure[2]))

        # decide
        if failures:
            first, detail, _ = failures[0]
            verdict = f"mask_report: FAIL, base layer {first} changed ({detail})"
            if len(failures) > 1:
                verdict += f", and {len(failures) - 1} more base change{'' if len(failures) == 2 else 's'}: " + ", ".join(name for name, _, _ in failures[1:])
        elif args.expect_change and not metal_changes:
            verdict = "mask_report: FAIL, no metal or via layer changed, so the GDS holds no fix"
        else:
            verdict = f"mask_report: PASS, {len(metal_changes)} metal and via layers changed: " \
                + (", ".join(metal_changes) if metal_changes else "none")
        write_csv(args.csv, rows)
    except Failure as error:
        verdict = f"mask_report: FAIL, {error}"
    except Exception as error:
        verdict = f"mask_report: FAIL, the report stopped on {type(error).__name__}: {str(error).splitlines()[0] if str(error) else ''}"

    header.append(f"Run time: {time.time() - started:.0f} s")
    write_report(args.report, header, rows, summary, totals, verdict, layer_map, dbu, metal_changes)
    say(f"wrote {args.report}" + (f" and {args.csv}" if args.csv.exists() else ""))
    print(verdict, flush=True)
    sys.exit(0 if verdict.startswith("mask_report: PASS") else 1)


if __name__ == "__main__":
    main()
