#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

# The outline, the utilization band and the tables come from the level's
# description (flow/levels/LEVEL.tcl), whose 'set psb_level(KEY) VALUE' lines
# are read here.
KEEPOUT = 30.0
LEVEL_LINE = re.compile(r"^set psb_level\((\w+)\) (\S.*?)\s*$")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLY_PIN_LAYER = "M9"
MACRO_COUNT = 12
MACRO_ORIENTATIONS = {"N", "FN"}
CLOCK_CHAINS = {"clk": 16, "hclk": 1}
SOUTH_PORTS = re.compile(r"^(scan_|clk$|hclk$|rst_n$|hresetn$)")
EDGE_OF_PORT = [
    (re.compile(r"^mac_"), "east"),
    (re.compile(r"^dma_"), "west"),
    (re.compile(r"^ahb_"), "north"),
    (SOUTH_PORTS, "south"),
]
SPARE_PREFIX = "spare_"
SYNCHRONIZER_NAME = re.compile(r"sync[^.]*\.meta(\[|\$|$)")


class Failure(Exception):
    pass


class Level:
    """Outline, utilization band and tables of one level."""

    def __init__(self, path):
        values = {}
        for line in Path(path).read_text().splitlines():
            match = LEVEL_LINE.match(line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
        self.name = Path(path).stem
        try:
            width = float(values["core_width"])
            height = float(values["core_height"])
            margin = float(values["margin"])
            self.utilization_max = float(values["utilization_max"])
            self.utilization_min = float(values["utilization_min"]) if "utilization_min" in values else None
            self.pin_table = values["pin_table"]
            self.strap_table = values["strap_table"]
            self.feed_rows = {}
            words = values.get("feed_rows", "").split()
            for at in range(0, len(words), 3):
                self.feed_rows[words[at]] = (float(words[at + 1]), int(words[at + 2]))
        except (KeyError, ValueError, IndexError) as error:
            raise Failure(f"level description {path} lacks or misstates {error}") from error
        self.core_box = (margin, margin, margin + width, margin + height)
        self.die_size = (width + 2 * margin, height + 2 * margin)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Failure(f"unknown layer {name}")
    return int(match.group(1))


# LEF: sizes, classes and pin directions of every master
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END":
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


# DEF: sections as token lists, statements split at ';'
def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        rows.append((x, y, x + count * step, match.group(1)))
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        statements = []
        if match:
            for statement in match.group(1).split(";"):
                tokens = statement.split()
                if tokens:
                    statements.append(tokens)
        sections[name] = statements
    return units, die, rows, sections


def point_list(tokens, start):
    """Points ( x y ) from tokens[start:], with '*' repeating the previous value."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        x, y = tokens[index + 1], tokens[index + 2]
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        index += 3
        while tokens[index] != ")":
            index += 1
        index += 1
    return points, index


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered_area(box, rects):
    """Area of box covered by the union of rects."""
    clipped = [(max(box[0], r[0]), max(box[1], r[1]), min(box[2], r[2]), min(box[3], r[3]))
               for r in rects if overlaps(box, r)]
    xs = sorted({value for r in clipped for value in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


class Design:
    def __init__(self, path, masters, sites):
        self.path = path
        self.units, self.die, self.rows, sections = def_sections(path)
        if not self.rows:
            raise Failure(f"{path}: no rows")
        top_row = max(self.rows, key=lambda r: r[1])
        if top_row[3] not in sites:
            raise Failure(f"{path}: site {top_row[3]} is in no LEF")
        self.core = (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                     max(r[2] for r in self.rows), top_row[1] + round(sites[top_row[3]][1] * self.units))
        self.components = {}
        for tokens in sections["COMPONENTS"]:
            if tokens[0] != "-":
                continue
            name, master = tokens[1], tokens[2]
            if master not in masters:
                raise Failure(f"{path}: master {master} of {name} is in no LEF")
            status = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    status = (keyword, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            self.components[name] = (master, status)
        self.pins = {}
        self.pin_shapes = {}
        self.directions = {}
        self.supply_pins = []
        for tokens in sections["PINS"]:
            if tokens[0] != "-":
                continue
            layers = [tokens[i + 1] for i, word in enumerate(tokens) if word == "LAYER"]
            places = [(int(tokens[i + 2]), int(tokens[i + 3])) for i, word in enumerate(tokens)
                      if word in ("PLACED", "FIXED")]
            use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
            direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INOUT"
            self.pins[tokens[1]] = (layers, places, use)
            shapes = []
            for index, word in enumerate(tokens):
                if word == "LAYER" and len(places) == 1 and tokens[places_at(tokens)] == "N":
                    (x1, y1), (x2, y2) = point_list(tokens, index + 2)[0]
                    x, y = places[0]
                    shapes.append((tokens[index + 1], x + x1, y + y1, x + x2, y + y2))
            self.pin_shapes[tokens[1]] = shapes
            self.directions[tokens[1]] = direction
            if use in ("POWER", "GROUND"):
                self.supply_pins += supply_pin_straps(tokens, path)
        self.blockages = []
        for tokens in sections["BLOCKAGES"]:
            if tokens[0] != "-":
                continue
            kind = tokens[1]
            layer = tokens[2] if kind == "LAYER" else None
            soft = "SOFT" in tokens or "PARTIAL" in tokens
            for index, word in enumerate(tokens):
                if word == "RECT":
                    points, _ = point_list(tokens, index + 1)
                    (x1, y1), (x2, y2) = points
                    self.blockages.append((kind, layer, soft, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        self.special_wires = []
        self.special_vias = []
        self.straps = []
        for tokens in sections["SPECIALNETS"]:
            net = tokens[1] if tokens[0] == "-" else None
            index = 0
            while index < len(tokens):
                if tokens[index] in ("RECT", "POLYGON") and index + 1 < len(tokens) \
                        and tokens[index + 1] in SUPPLY_LAYERS:
                    raise Failure(f"{path}: {net} has a {tokens[index]} on {tokens[index + 1]}, "
                                  "which the strap check cannot read")
                if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(tokens) \
                        and re.fullmatch(r"M\d+", tokens[index + 1]):
                    layer, width = tokens[index + 1], int(tokens[index + 2])
                    index += 3
                    while index < len(tokens) and tokens[index] == "+":
                        index += 3 if tokens[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                    points, index = point_list(tokens, index)
                    if index < len(tokens) and tokens[index] not in ("NEW", "+") and tokens[index] != "(":
                        self.special_vias.append((tokens[index], points[-1]))
                    # Special wires end flush with their points and reach half the width sideways
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        if layer in SUPPLY_LAYERS and width > 0:
                            if x1 == x2:
                                self.straps.append((net, layer, "vertical", width, x1, min(y1, y2), max(y1, y2)))
                            elif y1 == y2:
                                self.straps.append((net, layer, "horizontal", width, y1, min(x1, x2), max(x1, x2)))
                            else:
                                raise Failure(f"{path}: {layer} wire of {net} from ({x1} {y1}) to ({x2} {y2}) "
                                              "is not straight")
                        half = width // 2
                        if y1 == y2:
                            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                        else:
                            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                        self.special_wires.append((layer, rect))
                else:
                    index += 1
        self.nets = {}
        self.routed_layers = {}
        for tokens in sections["NETS"]:
            if tokens[0] != "-":
                continue
            members = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                members.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[tokens[1]] = members
            self.routed_layers[tokens[1]] = {tokens[i + 1] for i, word in enumerate(tokens)
                                             if word in ("ROUTED", "NEW", "FIXED") and i + 1 < len(tokens)}

    def microns(self, value):
        return value / self.units

    def box(self, name, masters):
        master, status = self.components[name]
        width, height = masters[master]["size"]
        x, y, orient = status[1], status[2], status[3]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.units), y + round(height * self.units))


def supply_pin_straps(tokens, path):
    """Shapes of a supply pin, every port's, as straps (net, layer, direction, width, centre, low, high)."""
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else tokens[1]
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            index += 1
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] != "(":
                index += 2 if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            points, index = point_list(tokens, index)
            (x1, y1), (x2, y2) = points[:2]
            ports[-1]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word in ("POLYGON", "VIA"):
            raise Failure(f"{path}: supply pin {tokens[1]} has a {word}, which the feed check cannot read")
        elif word in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            if tokens[index + 5] != "N":
                raise Failure(f"{path}: supply pin {tokens[1]} is placed {tokens[index + 5]}, not N")
            ports[-1]["place"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            index += 6
        else:
            index += 1
    straps = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise Failure(f"{path}: a port of supply pin {tokens[1]} is not placed")
        for layer, x1, y1, x2, y2 in port["shapes"]:
            x, y = port["place"]
            if y2 - y1 > x2 - x1:
                straps.append((net, layer, "vertical", x2 - x1, x + (x1 + x2) / 2, y + y1, y + y2))
            else:
                straps.append((net, layer, "horizontal", y2 - y1, y + (y1 + y2) / 2, x + x1, x + x2))
    return straps


def places_at(tokens):
    for keyword in ("PLACED", "FIXED"):
        if keyword in tokens:
            return tokens.index(keyword) + 5
    return 0


def kit_lefs(kit):
    description = json.loads((kit / "kit.json").read_text())
    return [description["tech_lef"], *description["cell_lefs"], *description["macro_lefs"]]


# Checks
def cell_area(design, masters, spares):
    """Standard-cell area, of the spare cells alone or of all the others."""
    area = 0.0
    for name, (master, status) in design.components.items():
        if masters[master]["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL") \
                and name.startswith(SPARE_PREFIX) == spares:
            width, height = masters[master]["size"]
            area += width * height
    return area


# Utilization by the specification's measure: the scan netlist as the
# floorplan has it, the spare cells that join at placement, and the macros,
# over the core less the keep-out. Buffers and repair of the placement stage
# are not part of the scan netlist and are left out.
def check_utilization(level, floorplan, placed, masters, failures):
    cells = cell_area(floorplan, masters, spares=False)
    spares = cell_area(placed, masters, spares=True)
    macros = sum(masters[master]["size"][0] * masters[master]["size"][1]
                 for master, status in floorplan.components.values() if masters[master]["class"].startswith("BLOCK"))
    core = floorplan.core
    width = floorplan.microns(core[2] - core[0])
    height = floorplan.microns(core[3] - core[1])
    utilization = (cells + spares + macros) / (width * height - KEEPOUT * KEEPOUT)
    band = f"at most {level.utilization_max}" if level.utilization_min is None else \
        f"{level.utilization_min} to {level.utilization_max}"
    print(f"utilization: cells {cells:.1f} um2, spare cells {spares:.1f} um2, macros {macros:.1f} um2, "
          f"core {width:.3f} x {height:.3f} um, {utilization:.4f} ({band})")
    if utilization > level.utilization_max:
        failures.append(f"utilization {utilization:.4f} at placement, spare cells included, is over the "
                        f"specification's {level.utilization_max}")
    if level.utilization_min is not None and utilization < level.utilization_min:
        failures.append(f"utilization {utilization:.4f} at placement, spare cells included, is under the "
                        f"specification's {level.utilization_min}")
    # Every placed standard cell, repair buffers, taps and spares included,
    # for the record only
    every = cell_area(placed, masters, spares=False) + spares + macros
    print(f"utilization of every placed cell: {every / (width * height - KEEPOUT * KEEPOUT):.4f}")
    if not 1.25 <= width / height <= 1.35:
        failures.append(f"core aspect {width / height:.3f} is not 1.3")
    die = floorplan.die
    die_size = (floorplan.microns(die[2] - die[0]), floorplan.microns(die[3] - die[1]))
    print(f"outline: die {die_size[0]:.3f} x {die_size[1]:.3f} um, {level.name}'s "
          f"{level.die_size[0]:.3f} x {level.die_size[1]:.3f} um")
    if any(abs(value - frozen) > 0.0005 for value, frozen in zip(die_size, level.die_size)):
        failures.append(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um is not the frozen outline")
    core_box = tuple(floorplan.microns(value) for value in core)
    if any(abs(value - frozen) > 0.0005 for value, frozen in zip(core_box, level.core_box)):
        failures.append("core (" + " ".join(f"{value:.3f}" for value in core_box) + ") is not the frozen core")


def keepout_box(design):
    core = design.core
    size = round(KEEPOUT * design.units)
    return (core[2] - size, core[1], core[2], core[1] + size)


def check_keepout(design, masters, failures):
    box = keepout_box(design)
    area = (box[2] - box[0]) * (box[3] - box[1])
    for name, (master, status) in design.components.items():
        if status and overlaps(box, design.box(name, masters)):
            failures.append(f"keep-out holds cell {name} ({master})")
    placement = [rect for kind, layer, soft, rect in design.blockages if kind == "PLACEMENT" and not soft]
    if covered_area(box, placement) != area:
        failures.append("keep-out is not covered by a hard placement blockage")
    for layer in ROUTING_LAYERS:
        rects = [rect for kind, name, soft, rect in design.blockages if kind == "LAYER" and name == layer]
        if covered_area(box, rects) != area:
            failures.append(f"keep-out is not covered by a routing blockage on {layer}")
    for layer, rect in design.special_wires:
        if overlaps(box, rect):
            failures.append(f"supply wire on {layer} enters the keep-out at {rect}")
            break
    for via, (x, y) in design.special_vias:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            failures.append(f"supply via {via} lies in the keep-out at ({x}, {y})")
            break
    for name, (layers, places, use) in design.pins.items():
        for x, y in places:
            if box[0] <= x <= box[2] and y <= box[3]:
                failures.append(f"pin {name} lies at the keep-out")


def edge_of(design, x, y):
    die = design.die
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, failures):
    keepout = keepout_box(design)
    seen = 0
    for name, (layers, places, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            wrong = [layer for layer in layers if layer != SUPPLY_PIN_LAYER]
            if wrong or not layers:
                failures.append(f"supply pin {name} is on {sorted(set(layers))}, not {SUPPLY_PIN_LAYER} alone")
            continue
        plain = name.replace("\\", "")
        wanted = [edge for pattern, edge in EDGE_OF_PORT if pattern.search(plain)]
        if not wanted:
            failures.append(f"port {plain} belongs to no interface")
            continue
        if len(places) != 1:
            failures.append(f"port {plain} is not placed once")
            continue
        x, y = places[0]
        edge = edge_of(design, x, y)
        if edge != wanted[0]:
            failures.append(f"port {plain} is on the {edge} edge, not the {wanted[0]}")
        elif edge == "east" and y < keepout[3]:
            failures.append(f"port {plain} is beside the keep-out, not above it")
        elif edge == "south" and x > keepout[0]:
            failures.append(f"port {plain} is below the keep-out, not west of it")
        for layer in layers:
            if layer_number(layer) > layer_number(SIGNAL_TOP):
                failures.append(f"port {plain} is on {layer}, above {SIGNAL_TOP}")
        seen += 1
    print(f"pins: {seen} signal ports checked")


# Ports at the released abstract's positions
def check_pin_table(design, path, failures):
    table = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, layer, *corners = line.split()
        table[name] = (layer, *(round(float(value) * design.units) for value in corners))
    signal = {name.replace("\\", ""): shapes for name, shapes in design.pin_shapes.items()
              if design.pins[name][2] not in ("POWER", "GROUND")}
    missing = sorted(set(table) - set(signal))
    if missing:
        failures.append(f"{len(missing)} ports of the pin table are not in the layout, such as {missing[0]}")
    extra = sorted(set(signal) - set(table))
    if extra:
        failures.append(f"{len(extra)} ports are not in the pin table, such as {extra[0]}")
    moved = 0
    for name in sorted(set(table) & set(signal)):
        if signal[name] != [table[name]]:
            moved += 1
            if moved <= 10:
                failures.append(f"port {name} is at {signal[name]}, where the pin table has {table[name]}")
    if moved > 10:
        failures.append(f"{moved} ports in all differ from the pin table")
    print(f"pin table: {len(table)} ports in {path}, {moved} moved")


# M8 and M9 straps at release 1.2's positions
def read_strap_table(path, units):
    straps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 9 or words[1] not in SUPPLY_LAYERS or words[2] not in ("vertical", "horizontal"):
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        net, layer, direction = words[:3]
        width, first, low, high = (round(float(words[index]) * units) for index in (3, 4, 7, 8))
        count = int(words[6])
        pitch = 0 if words[5] == "-" and count == 1 else round(float(words[5]) * units)
        if count < 1 or (count > 1 and pitch <= 0):
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        straps += [(net, layer, direction, width, first + step * pitch, low, high) for step in range(count)]
    if not straps:
        raise Failure(f"{path} lists no straps")
    return straps


def strap_place(strap, design):
    direction, width, position, low, high = strap[2:]
    across, along = ("x", "y") if direction == "vertical" else ("y", "x")
    return (f"{across} = {design.microns(position):.3f} um, {design.microns(width):.3f} um wide, "
            f"{along} = {design.microns(low):.3f} to {design.microns(high):.3f} um")


def describe_strap(strap, design):
    return f"{strap[0]} strap on {strap[1]} at {strap_place(strap, design)}"


def check_strap_table(design, path, failures):
    table = read_strap_table(path, design.units)
    missing = sorted((Counter(table) - Counter(design.straps)).elements())
    extra = sorted((Counter(design.straps) - Counter(table)).elements())
    reports = []

    # A layout strap nearer to a missing strap than to any other of that net
    # and layer is taken as the missing one moved or resized.
    moved = 0
    for strap in missing:
        position = strap[4]
        neighbours = [abs(other[4] - position) for other in table
                      if other[:3] == strap[:3] and other[4] != position]
        reach = min(neighbours) / 2 if neighbours else float("inf")
        candidates = [other for other in extra if other[:3] == strap[:3] and abs(other[4] - position) < reach]
        if candidates:
            found = min(candidates, key=lambda other: abs(other[4] - position))
            extra.remove(found)
            moved += 1
            reports.append(f"{describe_strap(strap, design)} is now at {strap_place(found, design)}")
        else:
            reports.append(f"{describe_strap(strap, design)} is missing")
    reports += [f"{describe_strap(strap, design)} is not in the strap table" for strap in extra]

    failures += reports[:10]
    if len(reports) > 10:
        failures.append(f"{len(reports)} straps in all differ from the strap table")
    print(f"strap table: {len(table)} straps in {path}, {len(design.straps)} in the layout, "
          f"{len(missing) - moved} missing, {moved} moved, {len(extra)} extra")


# Feed points of the sign-off configurations
# The configurations give points to 0.01 um, so a point within 5 nm of a
# place of its rule is taken as that place.
PAD_ROW_PITCH = 43.2
FEED_TOLERANCE = 0.005
# The M8 probe: from 1.35 um past each strap's low end every 2.7 um, up to
# 1 um short of its high end
PROBE_START, PROBE_STEP, PROBE_END = 1.35, 2.7, 1.0
FEED_RULES = {"pads": "Pad crossings", "pins": "every M9 pin", "m8": "M8 probe places"}


def read_sources(path, root, seen=()):
    """power.sources of a configuration, with those of the files that it includes."""
    if path.resolve() in seen:
        raise Failure(f"{path} includes itself")
    try:
        with path.open("rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}") from error
    includes = data.get("include", [])
    files = [root / name for name in ([includes] if isinstance(includes, str) else includes)]
    tables = [read_sources(name, root, seen + (path.resolve(),)) for name in files]
    tables.append(data.get("power", {}).get("sources", {}))
    sources = {}
    for table in tables:
        for net, points in table.items():
            if net in sources:
                raise Failure(f"{path}: sources.{net} is given twice")
            if not isinstance(points, list):
                raise Failure(f"{path}: sources.{net} is no list of points")
            sources[net] = points
    return sources


def strap_box(strap):
    direction, width, position, low, high = strap[2:]
    if direction == "vertical":
        return (position - width / 2, low, position + width / 2, high)
    return (low, position - width / 2, high, position + width / 2)


def on_strap(strap, x, y):
    box = strap_box(strap)
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def distance_to(strap, x, y):
    box = strap_box(strap)
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def crossing(vertical, horizontal):
    """Whether two straps cross with each one's full width on the other."""
    across, along = strap_box(vertical), strap_box(horizontal)
    return along[0] <= across[0] and across[2] <= along[2] and across[1] <= along[1] and along[3] <= across[3]


def raw_point(point):
    """A configuration's point as written, or None where it is not [layer, x, y]."""
    if isinstance(point, list) and len(point) == 3 and isinstance(point[0], str) \
            and all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:]):
        return f"{point[0]} ({point[1]}, {point[2]})"
    return None


def rule_places(rule, table, level, design, faults):
    """Places of a feed rule as {(net, layer, x, y): where the table puts it}."""
    places = {}
    units = design.units
    if rule == "pads":
        for net in sorted({strap[0] for strap in table}):
            if net not in level.feed_rows:
                faults.append(f"{net} has no Pad rows in the level description {level.name}")
                continue
            first, count = level.feed_rows[net]
            for row in range(count):
                y = round((first + row * PAD_ROW_PITCH) * units)
                under = [strap for strap in table if strap[:3] == (net, "M8", "horizontal") and strap[4] == y]
                if not under:
                    faults.append(f"Pad row {row} of {net} at y = {design.microns(y):.3f} um lies over no {net} "
                                  "strap on M8 in the strap table")
                    continue
                for strap in table:
                    if strap[:3] == (net, "M9", "vertical") and crossing(strap, under[0]):
                        places[(net, "M9", strap[4], y)] = (f"where the strap table's {describe_strap(strap, design)} "
                                                            f"crosses Pad row {row} over its M8 strap")
    elif rule == "m8":
        for strap in table:
            if strap[1:3] != ("M8", "horizontal"):
                continue
            x = strap[5] + round(PROBE_START * units)
            while x <= strap[6] - round(PROBE_END * units):
                places[(strap[0], "M8", x, strap[4])] = f"on the strap table's {describe_strap(strap, design)}"
                x += round(PROBE_STEP * units)
    return places


def point_text(design, layer, x, y):
    return f"{layer} ({design.microns(x):.3f}, {design.microns(y):.3f})"


def check_feed(design, straps, level, rule, path, root, failures):
    name = str(path)
    table = read_strap_table(straps, design.units)
    faults = []
    try:
        sources = read_sources(path, root)
    except Failure as error:
        failures.append(f"{name}: feed points could not be read: {error}")
        return
    nets = sorted(set(sources) | {strap[0] for strap in table})

    # All-pins feed: sign-off feeds each net at its pins on their highest
    # layer, so the configuration holds no point and the pins are the M9 straps
    if rule == "pins":
        for net in sorted(sources):
            points = sources[net]
            first = raw_point(points[0]) or repr(points[0]) if points else "none"
            faults.append(f"{net} has explicit points ({len(points)}, the first {first}), where the all-pins feed "
                          f"has none and takes every {net} pin on {SUPPLY_PIN_LAYER}")
        counts = []
        for net in nets:
            wanted = Counter(strap for strap in table if strap[0] == net and strap[1] == SUPPLY_PIN_LAYER)
            found = Counter(strap for strap in design.supply_pins if strap[0] == net and strap[1] == SUPPLY_PIN_LAYER)
            counts.append(f"{net} {sum(found.values())} of {sum(wanted.values())} straps")
            if not found:
                faults.append(f"{net} is fed at its pins, and the layout has no {net} pin on {SUPPLY_PIN_LAYER}, "
                              f"where the strap table has {sum(wanted.values())} {net} straps on {SUPPLY_PIN_LAYER}")
                continue
            faults += [f"{net} is fed at its pins, and the layout has no pin over the strap table's "
                       f"{describe_strap(strap, design)}" for strap in sorted((wanted - found).elements())]
            faults += [f"the layout's {net} pin on {SUPPLY_PIN_LAYER} at {strap_place(strap, design)} is no {net} "
                       "strap of the strap table" for strap in sorted((found - wanted).elements())]
        print(f"feed points: {name} ({FEED_RULES[rule]}): {len(sources)} nets with explicit points, "
              f"{SUPPLY_PIN_LAYER} pins {', '.join(counts)}, {len(faults)} faults")

    # Explicit points: each on a strap of its own net, at a place of the rule
    else:
        places = rule_places(rule, table, level, design, faults)
        taken = set()
        counts = []
        for net in nets:
            wanted = [place for place in places if place[0] == net]
            points = sources.get(net, [])
            counts.append(f"{net} {len(points)} points for {len(wanted)} places")
            if not points:
                faults.append(f"{net} has no feed points, where the strap table gives {len(wanted)} by the rule")
                continue
            for point in points:
                if raw_point(point) is None:
                    faults.append(f"{net} point {point!r} is not [layer, x, y]")
                    continue
                layer, x, y = point[0], round(point[1] * design.units), round(point[2] * design.units)
                text = f"{net} point {raw_point(point)}"
                own = [strap for strap in table if strap[:2] == (net, layer) and on_strap(strap, x, y)]
                other = [strap for strap in table if strap[0] != net and strap[1] == layer and on_strap(strap, x, y)]
                if not own and other:
                    faults.append(f"{text} is on the {describe_strap(other[0], design)}, "
                                  f"where the strap table has no {net} strap there")
                    continue
                if not own:
                    candidates = [strap for strap in table if strap[:2] == (net, layer)]
                    if candidates:
                        nearest = min(candidates, key=lambda strap: distance_to(strap, x, y))
                        faults.append(f"{text} is on no {net} strap, where the strap table's nearest {net} strap on "
                                      f"{layer} is at {strap_place(nearest, design)}")
                    else:
                        faults.append(f"{text} is on {layer}, where the strap table has no {net} strap")
                    continue
                tolerance = round(FEED_TOLERANCE * design.units)
                match = [place for place in wanted if place[1] == layer
                         and abs(place[2] - x) <= tolerance and abs(place[3] - y) <= tolerance]
                if not match:
                    if rule == "pads" and net in level.feed_rows:
                        first, count = level.feed_rows[net]
                        rows = ", whose rows lie at y = " + ", ".join(
                            f"{first + row * PAD_ROW_PITCH:.3f}" for row in range(count)) + " um"
                    elif rule == "pads":
                        rows = ""
                    else:
                        rows = f", which lie every {PROBE_STEP} um from {PROBE_START} um past the strap's low end"
                    faults.append(f"{text} is on the {describe_strap(own[0], design)}, but at none of the "
                                  f"{FEED_RULES[rule]}{rows}")
                elif match[0] in taken:
                    faults.append(f"{text} is listed twice")
                else:
                    taken.add(match[0])
            faults += [f"{net} has no point at {point_text(design, *place[1:])}, {places[place]}"
                       for place in wanted if place not in taken]
        print(f"feed points: {name} ({FEED_RULES[rule]}): {', '.join(counts)}, {len(taken)} at them, "
              f"{len(faults)} faults")

    failures += [f"{name}: {fault}" for fault in faults[:10]]
    if len(faults) > 10:
        failures.append(f"{name}: {len(faults)} feed faults in all")


def check_macros(design, masters, failures):
    count = 0
    for name, (master, status) in design.components.items():
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        count += 1
        if status is None:
            failures.append(f"macro {name} is not placed")
        elif status[3] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} is in {status[3]}, not R0 (N) or MY (FN)")
    print(f"macros: {count} found")
    if count != MACRO_COUNT:
        failures.append(f"{count} macros, expected {MACRO_COUNT}")


def check_layers(design, flow, failures):
    settings = []
    for script in sorted(flow.glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
            settings.append((script.name, match.group(1)))
    if not settings:
        failures.append(f"no set_routing_layers in {flow}")
    for script, arguments in settings:
        for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", arguments):
            if layer_number(high) > layer_number(SIGNAL_TOP) or layer_number(low) < 1:
                failures.append(f"{script}: {kind} routing on {low}-{high}, beyond M1-{SIGNAL_TOP}")
    grid = (flow / "pdn.tcl").read_text() if (flow / "pdn.tcl").exists() else ""
    for layer in sorted(SUPPLY_LAYERS):
        if not re.search(rf"add_pdn_stripe\b[^\n]*-layer\s+{layer}\b", grid):
            failures.append(f"the power grid has no straps on {layer}")
    if not re.search(rf"define_pdn_grid\b[^\n]*-pins\s+{SUPPLY_PIN_LAYER}\b", grid):
        failures.append(f"the power grid does not make its pins on {SUPPLY_PIN_LAYER}")
    for layer in sorted(SUPPLY_LAYERS):
        if not any(wire_layer == layer for wire_layer, rect in design.special_wires):
            failures.append(f"no supply wires on {layer} in {design.path}")
    for net, layers in design.routed_layers.items():
        high = [layer for layer in layers if re.fullmatch(r"M\d+", layer)
                and layer_number(layer) > layer_number(SIGNAL_TOP)]
        if high:
            failures.append(f"signal net {net} is routed on {sorted(high)}")


# Netlist tracing for the chains
class Netlist:
    def __init__(self, design, masters):
        self.masters = masters
        self.design = design
        self.pin_net = {}
        self.drivers = {}
        for net, members in design.nets.items():
            for component, pin in members:
                self.pin_net[(component, pin)] = net
                if component == "PIN":
                    if design.directions.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                elif masters[design.components[component][0]]["pins"].get(pin) == "OUTPUT":
                    self.drivers[net] = (component, pin)

    def master(self, component):
        return self.design.components[component][0]

    def clock_of(self, component):
        pin = "CLK"
        for _ in range(64):
            net = self.pin_net.get((component, pin))
            if net is None or net not in self.drivers:
                return None
            driver, driver_pin = self.drivers[net]
            if driver == "PIN":
                return driver_pin.replace("\\", "")
            pins = self.masters[self.master(driver)]["pins"]
            inputs = [name for name, direction in pins.items() if direction == "INPUT"]
            if "CLK" in inputs:
                component, pin = driver, "CLK"
            elif inputs == ["A"]:
                component, pin = driver, "A"
            else:
                return None
        return None

    def stage_before(self, net):
        """Driver of a net behind any buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(256):
            if net not in self.drivers:
                return None, None, inversions
            driver, pin = self.drivers[net]
            if driver == "PIN":
                return driver, pin, inversions
            master = self.master(driver)
            inputs = [name for name, direction in self.masters[master]["pins"].items() if direction == "INPUT"]
            if inputs != ["A"] or not master.startswith(("BUF", "HB", "INV")):
                return driver, pin, inversions
            inversions += master.startswith("INV")
            net = self.pin_net.get((driver, "A"))
        return None, None, inversions

    def source_flop(self, component):
        """The flop that drives D through buffers and inverters, if any."""
        pin = "D"
        for _ in range(64):
            net = self.pin_net.get((component, pin))
            if net is None or net not in self.drivers:
                return None
            driver, driver_pin = self.drivers[net]
            if driver == "PIN":
                return None
            pins = self.masters[self.master(driver)]["pins"]
            if "CLK" in pins:
                return driver
            inputs = [name for name, direction in pins.items() if direction == "INPUT"]
            if inputs != ["A"]:
                return None
            component, pin = driver, "A"
        return None


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"number": int(words[1]), "clock": words[2], "length": int(words[3]),
                           "polarity": words[4], "in": words[5], "out": words[6], "cells": []})
        elif chains and len(words) == 1 and line.startswith(" "):
            chains[-1]["cells"].append(words[0])
        else:
            raise Failure(f"{path}: cannot read '{line}'")
    return chains


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def check_chains(design, masters, chains, failures):
    netlist = Netlist(design, masters)
    # Spare flip-flops stand in no chain (the specification, Spare cells)
    scan_flops = {name for name, (master, status) in design.components.items()
                  if master.startswith("SDFH") and not name.startswith(SPARE_PREFIX)}
    counts = {clock: 0 for clock in CLOCK_CHAINS}
    lengths = {clock: [] for clock in CLOCK_CHAINS}
    stitched = set()
    numbers = sorted(chain["number"] for chain in chains)
    if numbers != list(range(sum(CLOCK_CHAINS.values()))):
        failures.append(f"chains numbered {numbers}, expected 0 to {sum(CLOCK_CHAINS.values()) - 1}")
    for chain in chains:
        number, cells = chain["number"], [def_name(cell) for cell in chain["cells"]]
        if chain["clock"] not in CLOCK_CHAINS:
            failures.append(f"chain {number} is on unknown clock {chain['clock']}")
            continue
        counts[chain["clock"]] += 1
        lengths[chain["clock"]].append(len(cells))
        if len(cells) != chain["length"]:
            failures.append(f"chain {number} lists {len(cells)} cells, not its length {chain['length']}")
        expected = "inverting" if len(cells) % 2 else "non-inverting"
        if chain["polarity"] != expected:
            failures.append(f"chain {number} is {expected}, listed {chain['polarity']}")
        if not cells:
            failures.append(f"chain {number} is empty")
            continue
        previous = ("PIN", chain["in"])
        inversions = 0
        for cell in cells:
            if cell not in scan_flops:
                failures.append(f"chain {number}: {cell} is no scan flop in the layout")
                previous = None
                continue
            if cell in stitched:
                failures.append(f"chain {number}: {cell} is in two chains")
            stitched.add(cell)
            driver, pin, extra = netlist.stage_before(netlist.pin_net.get((cell, "SI")))
            inversions += extra
            if previous is None or (driver, pin) != previous:
                failures.append(f"chain {number}: SI of {cell} is not driven by the previous stage")
            clock = netlist.clock_of(cell)
            if clock != chain["clock"]:
                failures.append(f"chain {number} on {chain['clock']} holds {cell}, clocked from {clock}")
            previous = (cell, "QN")
        out_net = netlist.pin_net.get(("PIN", chain["out"]))
        driver, pin, extra = netlist.stage_before(out_net)
        inversions += extra
        if previous is None or (driver, pin) != previous:
            failures.append(f"chain {number}: {chain['out']} is not driven by the last stage")
        if inversions % 2:
            failures.append(f"chain {number}: inverters on the chain's wires change its polarity")
        last = cells[-1]
        source = netlist.source_flop(last) if last in scan_flops else None
        other_domain = source is not None and netlist.clock_of(source) not in (None, netlist.clock_of(last))
        if SYNCHRONIZER_NAME.search(last.replace("\\", "")) or other_domain:
            failures.append(f"chain {number} ends on synchronizer stage {last}")
    for clock, count in CLOCK_CHAINS.items():
        if counts[clock] != count:
            failures.append(f"{counts[clock]} chains on {clock}, expected {count}")
        if lengths[clock] and max(lengths[clock]) - min(lengths[clock]) > 1:
            failures.append(f"chains on {clock} are unbalanced: {min(lengths[clock])} to {max(lengths[clock])} flops")
    missing = scan_flops - stitched
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    print(f"chains: {len(chains)} read, {len(stitched)} flops stitched, lengths "
          + ", ".join(f"{clock} {min(values)}-{max(values)}" for clock, values in lengths.items() if values))


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=Path, help="placed DEF (3_place.def)")
    parser.add_argument("--floorplan", type=Path, help="floorplan DEF, default 2_floorplan.def beside the placed one")
    parser.add_argument("--chains", type=Path, help="chain list, default scan_chains.txt beside the placed DEF")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("PSB_KIT", root / "build" / "kit")))
    parser.add_argument("--flow", type=Path, default=root / "flow", help="folder of the flow's Tcl stages")
    parser.add_argument("--level", type=Path, default=root / "flow" / "levels" / "gunnison_psb.tcl",
                        help="the level's description")
    parser.add_argument("--pins", type=Path, help="port positions, default the level's pin table")
    parser.add_argument("--straps", type=Path, help="M8 and M9 straps, default the level's strap table")
    parser.add_argument("--pad-feed", type=Path, nargs="+", default=[], metavar="TOML",
                        help="sign-off configurations fed at the top's Pad crossings")
    parser.add_argument("--pin-feed", type=Path, nargs="+", default=[], metavar="TOML",
                        help="sign-off configurations fed at every M9 pin")
    parser.add_argument("--m8-feed", type=Path, nargs="+", default=[], metavar="TOML",
                        help="sign-off configurations fed along every M8 strap")
    args = parser.parse_args()
    floorplan_path = args.floorplan or args.placed.with_name("2_floorplan.def")
    chains_path = args.chains or args.placed.with_name("scan_chains.txt")

    failures = []
    try:
        level = Level(args.level)
        pins = args.pins or root / level.pin_table
        straps = args.straps or root / level.strap_table
        masters, sites = read_lef(kit_lefs(args.kit))
        placed = Design(args.placed, masters, sites)
        floorplan = Design(floorplan_path, masters, sites)
        check_utilization(level, floorplan, placed, masters, failures)
        if placed.core != floorplan.core or placed.die != floorplan.die:
            failures.append("the placed outline differs from the floorplan's")
        check_keepout(placed, masters, failures)
        check_pins(placed, failures)
        check_pin_table(placed, pins, failures)
        check_strap_table(placed, straps, failures)
        feeds = [("pads", args.pad_feed), ("pins", args.pin_feed), ("m8", args.m8_feed)]
        for rule, paths in feeds:
            for path in paths:
                check_feed(placed, straps, level, rule, path, root, failures)
        if not any(paths for rule, paths in feeds):
            print("feed points: no sign-off configuration given, none checked")
        check_macros(placed, masters, failures)
        check_layers(placed, args.flow, failures)
        check_chains(placed, masters, read_chains(chains_path), failures)
    except (Failure, OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        failures.append(f"check could not run: {error!r}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
