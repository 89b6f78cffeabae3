#!/usr/bin/env python3
"""Copy the AHB slave or the core register block with a crossing payload that changes while its handshake is up."""

import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# The slave flips its write data every cycle of the wait for the acknowledge,
# and the register block flips its error bit every cycle of the acknowledge.
edits = {
    "psb_ahb_slave.sv": [
        ("        WAIT_ACK: begin\n", "        WAIT_ACK: begin\n          xwdata <= ~xwdata;\n"),
    ],
    "psb_core_regs.sv": [
        ("    .enable  (answer | ~rst_n),\n", "    .enable  (answer | xack | ~rst_n),\n"),
        ("      xerror <= (state == EXEC) & local_error;\n", "      xerror <= xack ? ~xerror : (state == EXEC) & local_error;\n"),
    ],
}
if source.name not in edits:
    sys.exit(f"crossing_payload_moves: no edit for {source}")
for old, new in edits[source.name]:
    if text.count(old) != 1:
        sys.exit(f"crossing_payload_moves: found {text.count(old)} copies of {old.strip()!r} in {source}, not 1")
    text = text.replace(old, new)

out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
