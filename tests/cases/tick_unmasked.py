#!/usr/bin/env python3
"""Copy the active-table entry with its tick charged whenever it is open, as before the
admission repair: an entry loaded open at the edge that registers a TSF change takes
that change's tick at the next edge, in its own budget, the table's copy and the held
deduction."""

import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

mask = "assign charged = open & !fresh;"
if text.count(mask) != 1:
    sys.exit(f"tick_unmasked: found {text.count(mask)} lines '{mask}' in {source}, not 1")

out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text.replace(mask, "assign charged = open;"))
