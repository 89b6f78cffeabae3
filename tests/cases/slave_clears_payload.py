#!/usr/bin/env python3
"""Copy the AHB slave with release 2.0's reset: address, direction and write data cleared with the request."""

import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

old = "\n      xreq <= 1'b0;\n"
new = "\n      xreq <= 1'b0;\n      xaddr <= '0;\n      xwrite <= 1'b0;\n      xwdata <= '0;\n"
if text.count(old) != 1:
    sys.exit(f"slave_clears_payload: found {text.count(old)} copies of the reset's request line in {source}, not 1")
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text.replace(old, new))
