#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    # read the components of the final DEF
    print(f"vt_share: reading {args.def_file}", flush=True)
    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt_share: FAIL, the DEF has no COMPONENTS section")
    statements = [line for line in section.group(2).split(";") if line.strip()]
    if len(statements) != int(section.group(1)):
        sys.exit(f"vt_share: FAIL, {len(statements)} components read of {section.group(1)} declared")

    # count the logic cells by threshold flavour
    counts = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"vt_share: FAIL, unparsed component '{statement.strip()[:60]}'")
        master = words[2]
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if not match:
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        sys.exit("vt_share: FAIL, no standard cells found")
    share = 100.0 * counts.get("SL", 0) / total
    print(f"vt_share: {total} cells, " + ", ".join(f"{counts[vt]} {vt}VT" for vt in sorted(counts)), flush=True)
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share: {verdict} SLVT share {share:.2f}% (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
