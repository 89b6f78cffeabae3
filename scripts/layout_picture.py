#!/usr/bin/env python3
"""Floorplan picture of the final layout: macros by memory, cells shaded by unit, the keep-out and the pin sides."""

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNITS = ["u_queue", "u_active", "u_calendar", "u_ahb", "u_regs"]
COLOURS = {
    "u_queue": 0x4e79a7,
    "u_active": 0xf28e2b,
    "u_calendar": 0x59a14f,
    "u_ahb": 0xb07aa1,
    "u_regs": 0xd4b21f,
    "clock tree": 0x7b4b2a,
    "spare island": 0xe7298a,
    "other": 0xb8b0ab,
}
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|psb_cts_)")
SPARE = re.compile(r"^spare_(c\d+r\d+)_")
NOT_DRAWN = re.compile(r"^(FILLER|TAPCELL)")
# Pins that tie registers together across units, so they give no hint of a cell's unit
UNRELATED_PINS = {"CLK", "SI", "SE"}
SIDES = {
    "north": "north: AHB-Lite slave (ahb_*)",
    "south": "south: clocks, resets and scan",
    "west": "west: DMA enqueue (dma_*)",
    "east": "east: MAC release, TSF and events (mac_*)",
}


def fail(message):
    sys.exit(f"layout_picture: {message}")


# LEF: size and class of every master
def read_masters(paths):
    masters = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "block": False}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[name]["block"] = True
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


# DEF: die, components, pins, blockages and the connections of every net
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return [statement for statement in match.group(1).split(";") if statement.strip()]


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in section(text, "COMPONENTS"):
        match = placement.match(statement)
        if not match:
            fail(f"cannot read component '{statement.strip()[:80]}'")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    pins = []
    for statement in section(text, "PINS"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not match:
            fail(f"cannot read pin '{statement.strip()[:80]}'")
        pins.append((int(match.group(1)) / units, int(match.group(2)) / units))

    keepouts = []
    for statement in section(text, "BLOCKAGES"):
        words = statement.split()
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            numbers = [int(value) / units for value in re.findall(r"-?\d+", statement)]
            keepouts.append(numbers[:4])
    if len(keepouts) != 1:
        fail(f"expected one hard placement blockage for the keep-out, found {len(keepouts)}")

    nets = []
    for statement in section(text, "NETS"):
        head = re.split(r"\+", statement, maxsplit=1)[0]
        if "USE CLOCK" in statement:
            continue
        members = [(component.replace("\\", ""), pin) for component, pin
                   in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if component != "PIN"]
        nets.append(members)
    return die, components, pins, keepouts[0], nets


# Units of the cells
# Synthesis flattens the design, so only registers keep their hierarchical
# names. Every other cell takes the unit met most often among the cells that
# share its nets, spreading out from the registers one net at a time.
def cell_units(components, masters, nets):
    unit = {}
    unknown = set()
    for name, (master, x, y, orient) in components.items():
        if masters[master]["block"] or NOT_DRAWN.match(master):
            continue
        first = name.split(".")[0]
        if first in UNITS and "." in name:
            unit[name] = first
        elif CLOCK_TREE.match(name):
            unit[name] = "clock tree"
        elif SPARE.match(name):
            unit[name] = "spare island"
        elif "." in name or "$" in name:
            unit[name] = "other"
        else:
            unknown.add(name)

    neighbours = defaultdict(list)
    for members in nets:
        cells = [component for component, pin in members if pin not in UNRELATED_PINS]
        if len(cells) > 64:
            continue
        for cell in cells:
            if cell in unknown:
                neighbours[cell].extend(other for other in cells if other != cell)

    for _ in range(64):
        found = {}
        for cell in unknown:
            votes = Counter(unit[other] for other in neighbours[cell] if unit.get(other) in UNITS)
            if votes:
                found[cell] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        unknown -= found.keys()
    for cell in unknown:
        unit[cell] = "other"
    return unit


def memory_label(name):
    bank = re.search(r"g_bank\[(\d)\]", name)
    half = "lo" if ".u_low." in name else "hi" if ".u_high." in name else ""
    if bank:
        return [f"pool bank {bank.group(1)}", half]
    if ".u_table." in name:
        return ["queue table", half]
    if name.startswith("u_calendar.u_param"):
        return ["TWT parameters"]
    if name.startswith("u_calendar.u_calendar"):
        return ["calendar"]
    fail(f"macro {name} is no memory of the design")


# Drawing
class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, pattern=0, frame=None, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, pattern, colour if frame is None else frame, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def lines(self, words, height):
        magnification = height / self.font.dheight()
        return [self.font.text(line, self.layout.dbu, magnification) for line in words]

    def measure(self, words, height):
        return max(region.bbox().width() for region in self.lines(words, height)) * self.layout.dbu

    def text(self, layer, words, x, y, height, rotate=False, centre=True):
        """Lines of text, centred on (x, y) or starting there."""
        lines = self.lines(words, height)
        step = round(height * 1.4 / self.layout.dbu)
        width = max(region.bbox().width() for region in lines)
        block = step * (len(lines) - 1) + lines[0].bbox().height()
        shapes = db.Region()
        for number, region in enumerate(lines):
            shift = (width - region.bbox().width()) // 2 if centre else 0
            shapes += region.moved(shift, step * (len(lines) - 1 - number))
        if centre:
            shapes.move(-width // 2, -block // 2)
        if rotate:
            shapes.transform(db.Trans(db.Trans.R90))
        shapes.move(round(x / self.layout.dbu), round(y / self.layout.dbu))
        self.top.shapes(layer).insert(shapes)
        return width * self.layout.dbu, block * self.layout.dbu

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, pattern, frame, line in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = colour
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(str(path), width, height, 0, 2, 0, area, False)


def add_note(path, note):
    """Writes a tEXt comment into the PNG, after its header."""
    data = Path(path).read_bytes()
    body = b"Comment\0" + note.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end_of_header = 8 + 8 + 13 + 4
    Path(path).write_bytes(data[:end_of_header] + chunk + data[end_of_header:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="generated kit folder (kit.json)")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    kit = json.loads((args.kit / "kit.json").read_text())
    masters = read_masters([*kit["cell_lefs"], *kit["macro_lefs"]])
    die, components, pins, keepout, nets = read_layout(args.def_path)
    missing = sorted({master for master, *place in components.values() if master not in masters})
    if missing:
        fail(f"masters in no LEF: {', '.join(missing[:5])}")
    unit = cell_units(components, masters, nets)

    # Layers from the bottom up
    drawing = Drawing()
    die_layer = drawing.layer(0xffffff, pattern=1, frame=0x202020, width=1)
    cell_layers = {name: drawing.layer(colour) for name, colour in COLOURS.items()}
    macro_layer = drawing.layer(0xe8e8e8, frame=0x202020, width=2)
    island_layer = drawing.layer(COLOURS["spare island"], pattern=1, frame=COLOURS["spare island"], width=3)
    keepout_layer = drawing.layer(0xd62728, pattern=9, width=2)
    pin_layer = drawing.layer(0x000000)
    text_layer = drawing.layer(0x000000)

    # Die and cells
    drawing.box(die_layer, *die)
    counts = Counter()
    islands = {}
    for name, (master, x, y, orient) in components.items():
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if masters[master]["block"]:
            drawing.box(macro_layer, x, y, x + width, y + height)
            label = memory_label(name)
            size = 2.6
            rotate = drawing.measure(label, size) > width * 0.9
            drawing.text(text_layer, label, x + width / 2, y + height / 2, size, rotate=rotate)
            counts["macro"] += 1
        elif name in unit:
            drawing.box(cell_layers[unit[name]], x, y, x + width, y + height)
            counts[unit[name]] += 1
        island = SPARE.match(name)
        if island:
            box = islands.get(island.group(1), (x, y, x + width, y + height))
            islands[island.group(1)] = (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))

    # Spare islands, framed so that they show at the picture's scale
    frame = 1.5
    for x1, y1, x2, y2 in islands.values():
        drawing.box(island_layer, x1 - frame, y1 - frame, x2 + frame, y2 + frame)

    # Keep-out and pins
    drawing.box(keepout_layer, *keepout)
    drawing.text(text_layer, ["process monitor", "keep-out"], (keepout[0] + keepout[2]) / 2,
                 (keepout[1] + keepout[3]) / 2, 2.2)
    mark = 0.9
    for x, y in pins:
        drawing.box(pin_layer, x - mark, y - mark, x + mark, y + mark)

    # Sides, legend
    left, bottom, right, top = die
    gap = 4.0
    size = 3.0
    drawing.text(text_layer, [SIDES["north"]], (left + right) / 2, top + gap + size / 2, size)
    drawing.text(text_layer, [SIDES["south"]], (left + right) / 2, bottom - gap - size / 2, size)
    drawing.text(text_layer, [SIDES["west"]], left - gap - size / 2, (bottom + top) / 2, size, rotate=True)
    drawing.text(text_layer, [SIDES["east"]], right + gap + size * 1.2, (bottom + top) / 2, size, rotate=True)

    legend_y = bottom - 2 * gap - 2.5 * size
    x = left
    entries = [(cell_layers[name], name) for name in COLOURS] + [(macro_layer, "SRAM macro")]
    for layer, name in entries:
        drawing.box(layer, x, legend_y - size / 2, x + size, legend_y + size / 2)
        written, _ = drawing.text(text_layer, [name], x + size * 1.5, legend_y - size * 0.35, size * 0.8, centre=False)
        x += size * 2.5 + written

    margin = 3 * gap + 2 * size
    area = db.DBox(left - margin, legend_y - size, right + margin, top + gap + 2 * size)
    drawing.save(args.out, area, args.width)
    if not args.out.is_file():
        fail("the drawing failed")
    add_note(args.out, f"Drawn by scripts/layout_picture.py from {args.def_path}")
    print(f"layout_picture: {args.out}: {counts['macro']} macros, {len(islands)} spare islands, "
          + ", ".join(f"{name} {counts[name]}" for name in COLOURS) + " cells")


if __name__ == "__main__":
    main()
