#!/usr/bin/env python3
"""Fail when the block's GDS has a shape on any layer inside the process monitor's corner."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

from check_abstract import GRID, Failure, corner_box, read_outline


def microns(value, dbu):
    return f"{value * dbu:g}"


def box_text(box, dbu):
    return f"({microns(box.left, dbu)} {microns(box.bottom, dbu)}) ({microns(box.right, dbu)} {microns(box.top, dbu)})"


def intrudes(shape, trans, keepout):
    """Whether the shape, placed by trans, shares some area with the box (a label: lies inside it)."""
    if shape.is_text():
        point = trans * shape.text.trans.disp
        return keepout.left < point.x < keepout.right and keepout.bottom < point.y < keepout.top
    if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
        return False
    polygon = shape.polygon.transformed(trans)
    return not (db.Region(polygon) & db.Region(keepout)).is_empty()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, help="the block's layout")
    parser.add_argument("--def", dest="def_path", type=Path, required=True,
                        help="the layout the GDS was streamed from, for the core and its rows")
    parser.add_argument("--show", type=int, default=20, help="shapes to list at most")
    args = parser.parse_args()

    try:
        die, rows = read_outline(args.def_path)
        corner = corner_box(die, rows)
        if not args.gds.is_file():
            raise Failure(f"{args.gds}: no such file")
        layout = db.Layout()
        layout.read(str(args.gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{args.gds}: {len(tops)} top cells, expected one")
        top = tops[0]
        if top.bbox().empty():
            raise Failure(f"{args.gds}: top cell {top.name} is empty")
    except (Failure, OSError, RuntimeError) as error:
        print(f"check_keepout_gds: FAIL cannot check {args.gds}: {error}")
        return 1

    # The DEF's grid is relative to the die; the GDS keeps the DEF's own origin.
    dbu = layout.dbu
    scale = 1 / (GRID * dbu)
    keepout = db.Box(*(round((value + die[index % 2]) * scale) for index, value in enumerate(corner)))
    where = box_text(keepout, dbu)

    # Shapes of every cell under the top, each in the top's coordinates
    hits = {}
    shown = 0
    for layer in layout.layer_indexes():
        name = layout.get_info(layer).to_s()
        shapes = db.RecursiveShapeIterator(layout, top, layer, keepout, True)
        while not shapes.at_end():
            shape = shapes.shape()
            if intrudes(shape, shapes.trans(), keepout):
                hits[name] = hits.get(name, 0) + 1
                if shown < args.show:
                    path = "/".join([top.name] + [layout.cell(element.cell_inst().cell_index).name
                                                  for element in shapes.path()])
                    kind = "label" if shape.is_text() else "shape"
                    print(f"check_keepout_gds: {name} {kind} {box_text(shape.bbox().transformed(shapes.trans()), dbu)} "
                          f"in {path} lies in the keep-out {where}")
                    shown += 1
            shapes.next()

    if hits:
        counts = ", ".join(f"{count} on {name}" for name, count in sorted(hits.items()))
        print(f"check_keepout_gds: FAIL {args.gds}: shapes in the keep-out {where}: {counts}")
        return 1
    print(f"check_keepout_gds: PASS {top.name}: no shape on any of {len(layout.layer_indexes())} layers "
          f"in the keep-out {where}, top cell {box_text(top.bbox(), dbu)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
