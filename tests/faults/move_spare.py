#!/usr/bin/env python3
# Spare cell move in a built DEF
# deliberate test bug: the first spare cell stands one row above the place where it was inserted

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
match = re.search(r"^(\s*- spare_\S+ \S+.*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+)", text, re.M)
if not units or not match:
    sys.exit(f"move_spare: no placed spare cell in {path}")
row = round(0.27 * int(units.group(1)))
moved = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + row}{match.group(4)}"
path.write_text(text[:match.start()] + moved + text[match.end():])
print(f"move_spare: {match.group(1).split()[1]} moved up one row in {path}")
