#!/usr/bin/env python3
"""Small PNG of the final layout for the README, drawn by OpenROAD from the DEF."""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# Drawn: cells, macros, the keep-out and the wires on M1 to M4. The upper
# metals and the supply straps would cover the floorplan, and the fillers
# every gap between cells.
HIDDEN = ["Layers/M5", "Layers/M6", "Layers/M7", "Layers/M8", "Layers/M9",
          "Instances/Physical/Fill cell", "Misc/Instances/Names"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="generated kit folder (kit.json)")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    kit = json.loads((args.kit / "kit.json").read_text())
    lefs = [kit["tech_lef"], *kit["cell_lefs"], *kit["macro_lefs"]]
    options = " ".join(f'-display_option {{"{name}" false}}' for name in HIDDEN)
    script = "\n".join([*(f"read_lef {{{lef}}}" for lef in lefs),
                        f"read_def {{{args.def_path.resolve()}}}",
                        f"save_image -width {args.width} {options} {{{args.out.resolve()}}}", ""])

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(handle.name)
    if result.returncode != 0 or not args.out.is_file():
        sys.exit(f"layout_picture: the drawing failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    print(f"layout_picture: {args.out}")


if __name__ == "__main__":
    main()
