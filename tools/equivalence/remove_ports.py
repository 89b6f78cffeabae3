#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into internal wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")

    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(ports) - len(kept) != len(args.port):
        sys.exit(f"remove_ports: not every port of {args.port} is in the header of {args.top}")

    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    for port in args.port:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + match.group(1) + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    args.output.write_text(text)


if __name__ == "__main__":
    main()
