#!/usr/bin/env python3
"""Copy of a timing model with one output arc shifted, for the planted test of the model check."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import model_compare  # noqa: E402

NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def fail(message):
    print(f"model_shift_arc: FAIL, {message}")
    sys.exit(1)


def block_end(text, start):
    """Index just past the brace that closes the first brace at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces after offset {start}")


def shift_arc(text, pin, kind, table, shift):
    start = text.find(f'pin("{pin}")')
    if start < 0 or text.find(f'pin("{pin}")', start + 1) >= 0:
        fail(f"pin {pin} is not in the model exactly once")
    end = block_end(text, start)

    # pick the timing group of the arc, the early one carries an sdf_cond
    groups = []
    position = start
    while True:
        found = text.find("timing()", position, end)
        if found < 0:
            break
        group_end = block_end(text, found)
        body = text[found:group_end]
        if "rising_edge" in body and ("sdf_cond" in body) == (kind == "min"):
            groups.append((found, group_end))
        position = group_end
    if len(groups) != 1:
        fail(f"{pin} has {len(groups)} {kind} clock to output groups, not one")
    group_start, group_end = groups[0]

    # shift every entry of the table
    table_start = text.find(f"{table}(", group_start, group_end)
    if table_start < 0:
        fail(f"the {kind} arc of {pin} has no {table} table")
    values_start = text.index("values(", table_start) + len("values(")
    values_end = text.index(");", values_start)
    shifted = NUMBER.sub(lambda match: f"{float(match.group()) + shift:.2f}", text[values_start:values_end])
    return text[:values_start] + shifted + text[values_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--kind", choices=("min", "max"), required=True)
    parser.add_argument("--transition", choices=("rise", "fall"), required=True)
    parser.add_argument("--shift-ps", type=float, required=True)
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.model.is_file():
        fail(f"{args.model} is missing")

    table = f"cell_{args.transition}"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(shift_arc(args.model.read_text(), args.pin, args.kind, table, args.shift_ps))

    # read both back as the check does
    key = (args.pin, args.kind, args.transition)
    before = model_compare.model_arcs(args.model, args.load)
    after = model_compare.model_arcs(args.out, args.load)
    if key not in before or key not in after:
        fail(f"the check reads no {args.kind} {args.transition} arc of {args.pin}")
    moved = after[key][0] - before[key][0]
    if abs(moved - args.shift_ps) > 0.01:
        fail(f"{args.pin} {args.kind} {args.transition} moved by {moved:.3f} ps, not {args.shift_ps:g} ps")
    others = [other for other in before if other != key and abs(after[other][0] - before[other][0]) > 1e-9]
    if others:
        fail(f"{len(others)} other arcs changed, first {others[0]}")
    print(f"model_shift_arc: {args.pin} {args.kind} {args.transition} at {args.load:g} fF moved from "
          f"{before[key][0]:.2f} to {after[key][0]:.2f} ps in {args.out}")


if __name__ == "__main__":
    main()
