#!/usr/bin/env python3
"""Copy the core register block with a same-edge clear of LATE_ARM winning over the set."""

import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)

# The branch taken when a set and a clear meet keeps the flag. Here it clears it.
changed = 0
for number, line in enumerate(lines[:-1]):
    if line.strip() == "end else if (arm_late && late_arm_clear) begin" and "late_arm <= 1'b1;" in lines[number + 1]:
        lines[number + 1] = lines[number + 1].replace("1'b1", "1'b0")
        changed += 1
if changed != 1:
    sys.exit(f"late_arm_clear_wins: found {changed} same-edge branches in {source}, not 1")

out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("".join(lines))
