#!/usr/bin/env python3
"""Fail when a kit folder or a netlist names the withdrawn fakeram_256x128 macro."""

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"


def files_under(path):
    if path.is_dir():
        return sorted(item for item in path.rglob("*") if item.is_file())
    return [path]


def read(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", type=Path, help="kit folders and netlists")
    args = parser.parse_args()

    hits = 0
    scanned = 0
    for path in args.paths:
        if not path.exists():
            print(f"check_withdrawn: FAIL {path} does not exist")
            return 1
        listed = files_under(path)
        if not listed:
            print(f"check_withdrawn: FAIL {path} holds no file")
            return 1
        for item in listed:
            scanned += 1
            if WITHDRAWN in item.name.encode():
                print(f"check_withdrawn: {item} is a view of {WITHDRAWN.decode()}")
                hits += 1
                continue
            for number, line in enumerate(read(item).splitlines(), start=1):
                if WITHDRAWN in line:
                    print(f"check_withdrawn: {item}:{number}: {line.decode(errors='replace').strip()[:120]}")
                    hits += 1

    if hits:
        print(f"check_withdrawn: FAIL {hits} references in {scanned} files")
        return 1
    print(f"check_withdrawn: PASS {scanned} files, no reference to {WITHDRAWN.decode()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
