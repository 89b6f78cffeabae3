#!/usr/bin/env python3
"""Write the M8 and M9 supply straps of a placed layout (DEF) as the floorplan's strap table."""

import argparse
import re
import sys
from pathlib import Path

STRAP_LAYERS = ("M8", "M9")
WIRE_KEYWORDS = ("ROUTED", "NEW", "FIXED", "COVER")


def fail(message):
    sys.exit(f"strap_table: {message}")


def points_from(tokens, index):
    """Points ( x y [ext] ) from tokens[index:], with '*' repeating the previous value."""
    points = []
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        x, y = tokens[index + 1], tokens[index + 2]
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        index = close + 1
    return points, index


# Straps as (net, layer, direction, width, position, low, high) in DEF units
def read_straps(path):
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no UNITS or no SPECIALNETS section")
    straps = []
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"cannot read special net statement '{' '.join(tokens[:6])}'")
        net = tokens[1]
        for index, word in enumerate(tokens):
            if word in ("RECT", "POLYGON") and index + 1 < len(tokens) and tokens[index + 1] in STRAP_LAYERS:
                fail(f"{net} has a {word} on {tokens[index + 1]}, which the table cannot hold")
            if word not in WIRE_KEYWORDS or index + 2 >= len(tokens) or tokens[index + 1] not in STRAP_LAYERS:
                continue
            layer, width = tokens[index + 1], int(tokens[index + 2])
            at = index + 3
            while at < len(tokens) and tokens[at] == "+":
                at += 3 if tokens[at + 1] in ("SHAPE", "STYLE", "MASK") else 2
            points, at = points_from(tokens, at)
            via = at < len(tokens) and tokens[at] not in ("NEW", "+", "(")
            # A zero-width entry with a via name places that via, not a wire
            if width == 0 and via and len(points) == 1:
                continue
            if width <= 0 or len(points) < 2:
                fail(f"cannot read the {layer} wire of {net} at {points}")
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if x1 == x2:
                    straps.append((net, layer, "vertical", width, x1, min(y1, y2), max(y1, y2)))
                elif y1 == y2:
                    straps.append((net, layer, "horizontal", width, y1, min(x1, x2), max(x1, x2)))
                else:
                    fail(f"the {layer} wire of {net} from ({x1} {y1}) to ({x2} {y2}) is not straight")
    return int(units.group(1)), sorted(straps)


# Runs of equally spaced straps of one net and layer with the same width and ends
def group_straps(straps):
    groups = []
    for net, layer, direction, width, position, low, high in straps:
        last = groups[-1] if groups else None
        if last and (last["key"] == (net, layer, direction, width, low, high)
                     and (last["count"] == 1 or position - last["last"] == last["pitch"])):
            last["pitch"] = position - last["first"] if last["count"] == 1 else last["pitch"]
            last["count"] += 1
            last["last"] = position
        else:
            groups.append({"key": (net, layer, direction, width, low, high), "first": position,
                           "last": position, "pitch": 0, "count": 1})
    return groups


def microns(value, units):
    text = f"{value / units:.3f}"
    if round(float(text) * units) != value:
        fail(f"{value} at {units} units per um does not fit three decimals")
    return text


# Supply pin shapes of an abstract as (net, layer, x_low, y_low, x_high, y_high) in microns
def abstract_supply(path):
    shapes = set()
    pin = None
    use = None
    layer = None
    rects = []
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin, use, layer, rects = words[1], None, None, []
        elif pin is None:
            continue
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rects.append((pin, layer, *(round(float(value), 3) for value in words[1:5])))
        elif words[0] == "END" and words[1:] == [pin]:
            if use in ("POWER", "GROUND"):
                shapes.update(rects)
            pin = None
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", type=Path, help="placed DEF")
    parser.add_argument("--source", required=True, help="which layout this is and why, for the header")
    parser.add_argument("--note", action="append", default=[], help="a further header line")
    parser.add_argument("--abstract", type=Path, help="abstract (LEF) whose supply pins the M9 straps must equal")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    units, straps = read_straps(args.placed)
    for layer in STRAP_LAYERS:
        if not any(strap[1] == layer for strap in straps):
            fail(f"no {layer} straps in {args.placed}")

    lines = [f"# Generated by scripts/strap_table.py from {args.source}; do not edit."]
    lines += [f"# {note}" for note in args.note]

    if args.abstract:
        pins = {shape for shape in abstract_supply(args.abstract) if shape[1] == "M9"}
        m9 = set()
        for net, layer, direction, width, position, low, high in straps:
            if layer != "M9":
                continue
            half = width / 2
            if direction == "vertical":
                box = (position - half, low, position + half, high)
            else:
                box = (low, position - half, high, position + half)
            m9.add((net, layer, *(round(value / units, 3) for value in box)))
        if not pins:
            fail(f"no supply pins on M9 in {args.abstract}")
        if m9 != pins:
            fail(f"{len(m9 - pins)} M9 straps are not supply pins of {args.abstract}, "
                 f"and {len(pins - m9)} of its supply pins are no strap")
        lines.append(f"# Every M9 strap is a supply pin of {args.abstract}, and every supply pin a strap.")

    lines.append("# net layer direction width first pitch count low high, in um from the die origin")
    lines.append("# first is the centre line of the row's lowest strap, low and high are the ends of every strap in it")
    for group in group_straps(straps):
        net, layer, direction, width, low, high = group["key"]
        pitch = microns(group["pitch"], units) if group["count"] > 1 else "-"
        lines.append(" ".join([net, layer, direction, microns(width, units), microns(group["first"], units),
                               pitch, str(group["count"]), microns(low, units), microns(high, units)]))
    args.out.write_text("\n".join(lines) + "\n")
    print(f"strap_table: {len(straps)} straps in {len(lines) - sum(line.startswith('#') for line in lines)} rows "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
