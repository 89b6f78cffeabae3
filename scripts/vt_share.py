#!/usr/bin/env python3
"""Count cells by threshold flavour in a netlist and fail when SLVT is over its share."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.]*)\s*\(")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"vt_share: FAIL {args.netlist} does not exist")
        return 1

    flavours = Counter()
    others = Counter()
    for line in args.netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell = match.group(1)
        kit = KIT_CELL.search(cell)
        if kit:
            flavours[FLAVOURS[kit.group(1)]] += 1
        else:
            others[cell] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"vt_share: FAIL no kit cell found in {args.netlist}")
        return 1

    for name in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"vt_share: {name:5s} {flavours[name]:7d} {100.0 * flavours[name] / total:6.2f}%")
    print(f"vt_share: cells {total}, other instances {sum(others.values())} ({', '.join(sorted(others))})")

    share = 100.0 * flavours["SLVT"] / total
    if share > args.max_slvt_pct:
        print(f"vt_share: FAIL SLVT is {share:.2f}% of cells, over {args.max_slvt_pct:.0f}%")
        return 1
    print(f"vt_share: PASS SLVT is {share:.2f}% of cells, limit {args.max_slvt_pct:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
