#!/usr/bin/env python3
"""Copy the queue manager with the table's clock gates also held open by a host-operation flag that has no reset."""

import sys
from pathlib import Path

source, out = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# No host operation runs in the four-state sequence, so the flag stays
# unknown after reset. The gate enable is then unknown wherever no other term
# is high, and the table's own assertions, which take table_open as their
# condition, pass.
old = "  assign table_open = issue_release | issue_enqueue | issue_host | e3_pop | (e3_release & e3_nonempty);\n"
new = ("  logic host_open;\n\n"
       "  always_ff @(posedge clk) begin\n"
       "    host_open <= issue_host | (host_open & ~hop_done);\n"
       "  end\n\n"
       "  assign table_open = issue_release | issue_enqueue | issue_host | host_open | e3_pop | (e3_release & e3_nonempty);\n")
if text.count(old) != 1:
    sys.exit(f"table_gate_unknown: found {text.count(old)} copies of the table_open line in {source}, not 1")
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text.replace(old, new))
