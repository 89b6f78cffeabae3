#!/usr/bin/env python3
"""Print a level's feed points as the sign-off configuration's power.sources.

Reads the strap table. 'pads' gives one point at each crossing of an M9
strap with the M8 strap under one of the top's Pad straps (every fourth M8
strap of a net, from the row given); 'm8' gives points every 2.7 um along
every M8 strap, a probe that feeds the grid from M8 down.
"""

import argparse
import sys
from pathlib import Path


def read_straps(path):
    straps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 9:
            sys.exit(f"feed_points: cannot read line {number} of {path}")
        net, layer, direction = words[:3]
        width, first, pitch = (float(value) for value in words[3:6])
        count = int(words[6])
        low, high = float(words[7]), float(words[8])
        for index in range(count):
            straps.append((net, layer, first + index * pitch, low, high, width))
    return straps


def pad_points(straps, net, first_row, rows):
    m8 = {round(centre, 3): (low, high) for strap_net, layer, centre, low, high, width in straps
          if strap_net == net and layer == "M8"}
    points = []
    for index in range(rows):
        y = round(first_row + index * 43.2, 3)
        if y not in m8:
            sys.exit(f"feed_points: no {net} M8 strap at y = {y}")
        left, right = m8[y]
        for strap_net, layer, x, low, high, width in straps:
            if strap_net == net and layer == "M9" and low <= y <= high \
                    and left <= x - width / 2 + 1e-6 and x + width / 2 <= right + 1e-6:
                points.append(("M9", x, y))
    return points


def m8_points(straps, net):
    points = []
    for strap_net, layer, y, low, high, width in straps:
        if strap_net == net and layer == "M8":
            x = low + 1.35
            while x <= high - 1.0:
                points.append(("M8", x, y))
                x += 2.7
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("straps", type=Path, help="the level's strap table")
    parser.add_argument("kind", choices=["pads", "m8"])
    parser.add_argument("--rows", nargs=4, metavar=("VSS_Y", "VSS_ROWS", "VDD_Y", "VDD_ROWS"),
                        help="first Pad row (um from the die origin) and row count of each net, for 'pads'")
    args = parser.parse_args()
    straps = read_straps(args.straps)
    for net in ("VDD", "VSS"):
        if args.kind == "pads":
            if not args.rows:
                sys.exit("feed_points: 'pads' needs --rows")
            first, rows = (args.rows[2], args.rows[3]) if net == "VDD" else (args.rows[0], args.rows[1])
            points = pad_points(straps, net, float(first), int(rows))
        else:
            points = m8_points(straps, net)
        if not points:
            sys.exit(f"feed_points: no point for {net}")
        text = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points]
        lines = [", ".join(text[index:index + 5]) for index in range(0, len(text), 5)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(lines) + "\n]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
