#!/usr/bin/env python3
# Scan input swap in a built netlist
# deliberate test bug: the first scan flop takes its functional data in shift, so its chain breaks there

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
pattern = re.compile(r"(SDFH\S+ +(\S+) +\(.*?\.D\()([^)]*)(\).*?\.SI\()([^)]*)(\))", re.S)

# skip the tied-off spare flops, which are in no chain
match = next((found for found in pattern.finditer(text) if not found.group(2).lstrip("\\").startswith("spare_")), None)
if not match:
    sys.exit(f"swap_scan_input: no scan flop in {path}")
swapped = match.group(1) + match.group(5) + match.group(4) + match.group(3) + match.group(6)
path.write_text(text[:match.start()] + swapped + text[match.end():])
print(f"swap_scan_input: D and SI swapped on the first scan flop of {path}")
