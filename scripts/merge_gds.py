#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

from check_abstract import GRID, Failure, corner_box, read_outline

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
    # The DEF's placement and routing blockages are markers for the router.
    # Streamed, they land on layers that the kit does not define, one of them
    # right over the process monitor's corner, so none are written.
    config.produce_placement_blockages = False
    config.produce_blockages = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    outline_layer = config.cell_outline_layer if config.produce_cell_outlines else None
    return layout, outline_layer


def cut_corner(layout, top, def_path, outline_layer):
    """Take the process monitor's corner out of the die outline, as the abstract does."""
    die, rows = read_outline(def_path)
    corner = corner_box(die, rows)
    scale = 1 / (GRID * layout.dbu)
    box = db.Box(*(round((value + die[index % 2]) * scale) for index, value in enumerate(corner)))
    cut = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if outline_layer not in (info.name, info.to_s()):
            continue
        shapes = top.shapes(index)
        outline = db.Region(shapes)
        shapes.clear()
        shapes.insert(outline - db.Region(box))
        cut += 1
    return cut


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
    layout, outline_layer = read_def(args.def_path, kit)
    top = layout.top_cell()
    if outline_layer:
        try:
            cut = cut_corner(layout, top, args.def_path, outline_layer)
        except (Failure, OSError) as error:
            sys.exit(f"merge_gds: {error}")
        if not cut:
            sys.exit(f"merge_gds: no die outline on {outline_layer} to take the corner out of")

    merged = merge_cells(layout, kit["gds"])
    # Via cells come from the LEF and DEF themselves
    used = {layout.cell(index).name for index in top.called_cells()}
    used = {name for name in used if not name.startswith("VIA_")}
    missing = sorted(used - merged - set(NO_LAYOUT))
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

    # No dates in the file, so that a rebuild gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(str(args.out), save)
    print(f"merge_gds: {len(merged)} cell layouts, {len(used & set(NO_LAYOUT))} macros as abstracts, {args.out}")


if __name__ == "__main__":
    main()
