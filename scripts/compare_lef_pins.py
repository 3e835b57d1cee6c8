#!/usr/bin/env python3
"""Compare the pins of two block LEF views."""

import argparse
import sys


def read_pins(path):
    """Return (size, {pin: (direction, use, sorted shapes)}) of the one macro in a LEF file."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
                layer = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"compare_lef_pins: FAIL, unparsed shape at {path}:{number}")
                pins[pin]["shapes"].append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
    if pin is not None:
        sys.exit(f"compare_lef_pins: FAIL, pin {pin} of {path} has no END")
    if size is None or not pins:
        sys.exit(f"compare_lef_pins: FAIL, {path} has no macro size or no pins")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF whose pins the other must equal")
    parser.add_argument("--lef", required=True, help="LEF to check")
    args = parser.parse_args()

    reference_size, reference = read_pins(args.reference)
    size, pins = read_pins(args.lef)
    print(f"compare_lef_pins: {len(pins)} pins in {args.lef}, {len(reference)} in {args.reference}")

    problems = []
    if size != reference_size:
        problems.append(f"macro size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) - set(pins)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference)):
        problems.append(f"pin {name} is not in the reference")
    for name in sorted(set(pins) & set(reference)):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != reference[name][key]:
                problems.append(f"pin {name} differs in {key}: {pins[name][key]} against {reference[name][key]}")

    for problem in problems[:20]:
        print(f"compare_lef_pins: {problem}")
    if problems:
        print(f"compare_lef_pins: FAIL, {len(problems)} differences")
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"compare_lef_pins: PASS, {len(pins)} pins with {shapes} shapes equal in name, direction, use, layer and place")


if __name__ == "__main__":
    main()
