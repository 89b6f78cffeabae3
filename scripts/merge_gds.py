#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

# The SRAM macros ship no layout. Their cells keep the LEF abstract (pins
# and outline), and sign-off reads them as black boxes.
NO_LAYOUT = ("fakeram_256x64", "fakeram7_256x32")


def read_def(def_path, kit):
    technology = db.Technology()
    technology.load(kit["lyt"])
    options = technology.load_layout_options
    config = options.lefdef_config
    # Absolute LEF paths, because the technology file would look for them
    # beside the DEF and stream the design without its vias.
    config.lef_files = [kit["tech_lef"], *kit["cell_lefs"], *kit["macro_lefs"]]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def merge_cells(layout, gds_files):
    merged = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or source.name in merged:
                continue
            target.clear()
            target.copy_tree(source)
            merged.add(source.name)
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="generated kit folder (kit.json)")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    kit = json.loads((args.kit / "kit.json").read_text())
    layout = read_def(args.def_path, kit)
    top = layout.top_cell()

    merged = merge_cells(layout, kit["gds"])
    # Via cells come from the LEF and DEF themselves
    used = {layout.cell(index).name for index in top.called_cells()}
    used = {name for name in used if not name.startswith("VIA_")}
    missing = sorted(used - merged - set(NO_LAYOUT))
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

    layout.write(str(args.out))
    print(f"merge_gds: {len(merged)} cell layouts, {len(used & set(NO_LAYOUT))} macros as abstracts, {args.out}")


if __name__ == "__main__":
    main()
