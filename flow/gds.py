#!/usr/bin/env python3
# GDS merge

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db

import layout_data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = layout_data.read_all_settings(args.settings)
    platform = Path(args.platform).resolve()

    # read the routed DEF with the platform's layer map and every LEF named by absolute path
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["library_vts"]]
    lefs.append(platform / "lef" / f"{settings['library_macro']}.lef")
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    layout = db.Layout()
    print(f"gds: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: FAIL, the DEF has no cell {args.top}")

    # read the cell layouts, one GDS a threshold flavour
    library = db.Layout()
    for vt in settings["library_vts"]:
        path = platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"
        print(f"gds: reading {path}", flush=True)
        library.read(str(path))

    # replace each abstract by its drawn cell
    allowed = settings["finish_gds_allow_empty"]
    allowed = allowed if isinstance(allowed, list) else [allowed]
    missing = []
    kept = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.parent_cells() == 0:
            continue
        source = library.cell(cell.name)
        if source is None:
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed):
                kept.append(cell.name)
            elif not cell.name.startswith("VIA") and "_VIA" not in cell.name and cell.child_instances() == 0 \
                    and not cell.name.startswith("via"):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    print(f"gds: {replaced} cells replaced by their layout, {len(kept)} kept as abstracts: {' '.join(kept)}", flush=True)
    if missing:
        sys.exit(f"gds: FAIL, no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    print(f"gds: wrote {args.out}", flush=True)


if __name__ == "__main__":
    main()
