#!/usr/bin/env python3
"""Write a floorplan and a placed DEF on the frozen outline that the spare cells take just over 0.55."""

import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# Twelve macros, 8,075.76 um2, two rows clear of the keep-out
macros = [(f"u_macro_{index}", "fakeram_256x64") for index in range(11)] + [("u_macro_11", "fakeram7_256x32")]
macro_lines = [f"    - {name} {master} + FIXED ( {1080 + (index % 6) * 18000} {40000 + (index // 6) * 50000} ) N ;"
               for index, (name, master) in enumerate(macros)]

# 18,080 scan flops of 0.3645 um2 give 6,590.2 um2, 0.5489 of the core less the
# keep-out, so the scan netlist alone is within the budget
flop_lines = [f"    - u_flop_{index} SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;" for index in range(18080)]

# The specification's 24 islands of 19 spare cells add 54.2 um2, which makes 0.5509
island = [("sdfh", "SDFHx1", 2), ("ao32", "AO32x1", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
          ("inv", "INVx1", 3), ("xor2", "XOR2x2", 1), ("xnor2", "XNOR2x2", 1), ("aoi22", "AOI22x1", 1),
          ("oai22", "OAI22x1", 1), ("buf", "BUFx2", 1), ("tiehi", "TIEHIx1", 1), ("tielo", "TIELOx1", 2)]
spare_lines = [f"    - spare_c{column}r{row}_{kind}_{index} {master}_ASAP7_75t_R + FIXED ( 3000 3000 ) N ;"
               for column in range(6) for row in range(4) for kind, master, count in island for index in range(count)]

header = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gunnison_psb ;",
          "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 191592 147960 ) ;",
          "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3508 BY 1 STEP 54 0 ;",
          "ROW ROW_539 asap7sc7p5t 1080 146610 FS DO 3508 BY 1 STEP 54 0 ;"]

for name, components in (("2_floorplan.def", macro_lines + flop_lines),
                         ("3_place.def", macro_lines + flop_lines + spare_lines)):
    lines = header + [f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS", "END DESIGN"]
    (out / name).write_text("\n".join(lines) + "\n")
