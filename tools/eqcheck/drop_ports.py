#!/usr/bin/env python3
"""Output ports dropped from a gate netlist."""

import re
import sys


def drop(text, names):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: no port {', '.join(missing)} in the module header")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare each dropped output as a wire, so that its driver stays connected.
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"\1wire\2{name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: drop_ports.py PORT... < NETLIST > NETLIST")
    sys.stdout.write(drop(sys.stdin.read(), sys.argv[1:]))
