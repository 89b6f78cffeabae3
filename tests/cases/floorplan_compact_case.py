#!/usr/bin/env python3
"""Write a floorplan and a placed DEF on gunnison_psb_c's outline that the
floorplan check must fail: utilization just under the derivative's 0.645,
one port of the pin table missing and one moved by a track."""

import sys
from pathlib import Path

out = Path(sys.argv[1])
table = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# Twelve macros, 8,075.76 um2, two rows clear of the keep-out
macros = [(f"u_macro_{index}", "fakeram_256x64") for index in range(11)] + [("u_macro_11", "fakeram7_256x32")]
macro_lines = [f"    - {name} {master} + FIXED ( {1080 + (index % 6) * 18000} {40000 + (index // 6) * 50000} ) N ;"
               for index, (name, master) in enumerate(macros)]

# 16,507 scan flops of 0.3645 um2 (6,016.8 um2) and the 54.2 um2 of spares
# make 0.6449 of the core (172.26 x 132.57 um) less the keep-out
flop_lines = [f"    - u_flop_{index} SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;" for index in range(16507)]
island = [("sdfh", "SDFHx1", 2), ("ao32", "AO32x1", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
          ("inv", "INVx1", 3), ("xor2", "XOR2x2", 1), ("xnor2", "XNOR2x2", 1), ("aoi22", "AOI22x1", 1),
          ("oai22", "OAI22x1", 1), ("buf", "BUFx2", 1), ("tiehi", "TIEHIx1", 1), ("tielo", "TIELOx1", 2)]
spare_lines = [f"    - spare_c{column}r{row}_{kind}_{index} {master}_ASAP7_75t_R + FIXED ( 3000 3000 ) N ;"
               for column in range(6) for row in range(4) for kind, master, count in island for index in range(count)]

# Ports at the table's places, but for the first, which is left out, and the
# second, which stands one track (96 nm) further along its edge
pins = []
rows = [line.split() for line in table.read_text().splitlines() if line.strip() and not line.startswith("#")]
for index, (name, layer, *corners) in enumerate(rows):
    if index == 0:
        continue
    x_low, y_low, x_high, y_high = (round(float(value) * 1000) for value in corners)
    if index == 1:
        if layer == "M5":
            x_low, x_high = x_low + 96, x_high + 96
        else:
            y_low, y_high = y_low + 96, y_high + 96
    pins += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
             "      + PORT",
             f"        + LAYER {layer} ( 0 0 ) ( {x_high - x_low} {y_high - y_low} )",
             f"        + PLACED ( {x_low} {y_low} ) N ;"]
print(f"floorplan_compact_case: {rows[0][0]} left out, {rows[1][0]} moved one track")

header = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gunnison_psb ;",
          "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 174420 134730 ) ;",
          "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3190 BY 1 STEP 54 0 ;",
          "ROW ROW_490 asap7sc7p5t 1080 133380 N DO 3190 BY 1 STEP 54 0 ;"]

for name, components in (("2_floorplan.def", macro_lines + flop_lines),
                         ("3_place.def", macro_lines + flop_lines + spare_lines)):
    lines = header + [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                      f"PINS {len(rows) - 1} ;", *pins, "END PINS", "END DESIGN"]
    (out / name).write_text("\n".join(lines) + "\n")
