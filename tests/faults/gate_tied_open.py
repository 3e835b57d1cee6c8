#!/usr/bin/env python3
# Snapshot clock gate tied open in a copy of a netlist
# deliberate test bug: the gate's test enable is tied to 1, so it passes every edge of its clock

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gate", default="u_snapshot_mem.plane[3].u_ram.u_read_gate.u_icg")
arguments = parser.parse_args()

# Find the gate's statement and tie its SE pin
text = Path(arguments.netlist).read_text()
statement = re.compile(r"ICG\w+\s+\\?" + re.escape(arguments.gate) + r"\s+\(.*?\);", re.S)
match = statement.search(text)
if not match:
    sys.exit(f"gate_tied_open: no clock gate {arguments.gate} in {arguments.netlist}")
tied, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b1)", match.group(0))
if count != 1:
    sys.exit(f"gate_tied_open: {arguments.gate} has {count} SE pins")

out = Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[:match.start()] + tied + text[match.end():])
print(f"gate_tied_open: SE of {arguments.gate} tied to 1 in {out}")
