#!/usr/bin/env python3
"""Write a small block GDS with one shape, two levels down, in the process monitor's corner."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("gunnison_psb")
wire = layout.create_cell("wire")
stray = layout.create_cell("stray")

# Die outline without the corner, and a wire that stops at the corner's edge
die = db.Region(db.DBox(0, 0, 191.592, 147.96).to_itype(layout.dbu))
corner = db.Region(db.DBox(160.512, 0, 191.592, 31.08).to_itype(layout.dbu))
top.shapes(layout.layer(235, 0)).insert(die - corner)
top.shapes(layout.layer(19, 0)).insert(db.DBox(100, 20, 160.512, 20.5))

# An M4 shape that the placements carry into the corner at (170, 10)
stray.shapes(layout.layer(40, 0)).insert(db.DBox(0, 0, 2, 2))
wire.insert(db.DCellInstArray(stray.cell_index(), db.DTrans(db.DVector(70, 10))))
top.insert(db.DCellInstArray(wire.cell_index(), db.DTrans(db.DVector(100, 0))))

layout.write(sys.argv[1])
