#!/usr/bin/env python3
"""Copy the RTL, bench, model and design.json and apply the ECO patches to the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="*", type=Path, help="unified diffs for patch -p1, in order")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, args.out / folder)
    shutil.copy("design.json", args.out / "design.json")

    for patch in args.patches:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", str(args.out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco_sources: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco_sources: applied {patch}")

    # design.json names the copy's files from the project's root
    def moved(name):
        return f"{args.out}/{name}" if name.split("/")[0] in COPIED else name

    path = args.out / "design.json"
    design = json.loads(path.read_text())
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
