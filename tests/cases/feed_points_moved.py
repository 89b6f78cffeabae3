#!/usr/bin/env python3
"""Write copies of sign-off configurations whose feed points the floorplan
check must fail. Release 1.3's main configuration gets a VDD point moved
2.7 um east off its strap, a VSS point moved onto the VDD strap 5.4 um east,
a VSS point removed and a VDD point added between two Pad rows. Its all-pins
configuration gets an explicit VSS point, and the derivative's M8 probe a VDD
point moved half a step along its strap. A placed DEF on the derivative's
outline holds its M9 supply pins, the first VDD pin 0.54 um east."""

import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# Configurations
edits = {
    "gunnison_psb.toml": [
        ('["M9", 19.98, 52.38]', '["M9", 22.68, 52.38]'),
        ('["M9", 46.98, 46.98]', '["M9", 52.38, 46.98]'),
        ('["M9", 3.78, 3.78], ', ""),
        ("sources.VDD = [\n", 'sources.VDD = [\n    ["M9", 9.18, 30.78],\n'),
    ],
    "gunnison_psb_pins.toml": [
        ("[power]\n", '[power]\nsources.VSS = [["M9", 3.78, 3.78]]\n'),
    ],
    "gunnison_psb_c_m8.toml": [
        ('["M8", 5.25, 7.83]', '["M8", 6.6, 7.83]'),
    ],
}
for name, changes in edits.items():
    text = (root / "signoff" / name).read_text()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"feed_points_moved: {name} holds '{old.strip()}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    (out / name).write_text(text)

# Supply pins of the derivative, one per M9 strap of its table
pins = {"VDD": [], "VSS": []}
for line in (root / "flow/levels/gunnison_psb_c.straps.txt").read_text().splitlines():
    words = line.split()
    if line.startswith("#") or len(words) != 9 or words[1] != "M9":
        continue
    width, first, low, high = (round(float(words[index]) * 1000) for index in (3, 4, 7, 8))
    pitch = round(float(words[5]) * 1000) if words[5] != "-" else 0
    for step in range(int(words[6])):
        x = first + step * pitch
        pins[words[0]].append((x - width // 2, low, x + width // 2, high))
pins["VDD"].sort()
x_low, y_low, x_high, y_high = pins["VDD"][0]
pins["VDD"][0] = (x_low + 540, y_low, x_high + 540, y_high)

lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gunnison_psb ;",
         "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 174420 134730 ) ;",
         "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3190 BY 1 STEP 54 0 ;",
         "ROW ROW_490 asap7sc7p5t 1080 133380 N DO 3190 BY 1 STEP 54 0 ;", "PINS 2 ;"]
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines += [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT"]
    lines += [f"        + LAYER M9 ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in pins[net]]
    lines.append("        + FIXED ( 0 0 ) N ;")
lines += ["END PINS", "END DESIGN"]
(out / "3_place.def").write_text("\n".join(lines) + "\n")
print(f"feed_points_moved: {len(edits)} configurations and a placed DEF written to {out}")
