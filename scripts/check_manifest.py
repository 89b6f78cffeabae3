#!/usr/bin/env python3
"""Fail when a built view is missing or differs from the SHA-256 that the manifest commits for it."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^([0-9a-f]{64}) [ *](\S.*)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", type=Path, help="committed list in sha256sum's form")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--views", type=Path, help="folder of the built views")
    source.add_argument("--file", nargs=2, metavar=("NAME", "PATH"),
                        help="compare only the manifest's entry NAME, with the file at PATH")
    args = parser.parse_args()

    try:
        lines = args.manifest.read_text().splitlines()
    except OSError as error:
        print(f"check_manifest: FAIL cannot read {args.manifest}: {error}")
        return 1
    entries = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            print(f"check_manifest: FAIL cannot read line {number} of {args.manifest}: {line}")
            return 1
        entries.append(match.groups())
    if not entries:
        print(f"check_manifest: FAIL {args.manifest} names no file")
        return 1

    if args.file:
        name, path = args.file
        chosen = [entry for entry in entries if entry[1] == name]
        if len(chosen) != 1:
            print(f"check_manifest: FAIL {args.manifest} has {len(chosen)} entries for {name}")
            return 1
        entries = chosen
        places = {name: Path(path)}
    else:
        places = {name: args.views / name for expected, name in entries}

    faults = 0
    for expected, name in entries:
        path = places[name]
        if not path.is_file():
            print(f"check_manifest: {name}: missing from {args.views}")
            faults += 1
            continue
        found = sha256(path)
        if found != expected:
            print(f"check_manifest: {name}: sha256 {found} where the manifest has {expected}")
            faults += 1
        else:
            print(f"check_manifest: {name}: matches, {path.stat().st_size} bytes")
    if faults:
        print(f"check_manifest: FAIL {faults} of {len(entries)} views in {args.views or args.file[1]} differ from {args.manifest} "
              "or are missing")
        return 1
    print(f"check_manifest: PASS {len(entries)} views in {args.views or args.file[1]} match {args.manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
