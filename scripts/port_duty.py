#!/usr/bin/env python3
# Snapshot macro port duty

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_log import PinLogError, count_edges, read  # noqa: E402

MACROS = 10
PORTS = (("wclk", "wen_in"), ("rclk", "ren_in"))


def fail(message):
    print(f"port_duty: FAIL, {message}")
    sys.exit(1)


def macro_name(plane):
    return f"u_snapshot_mem.plane[{plane}].u_ram.u_macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin log of the workload run")
    parser.add_argument("--run", required=True, help="run and design that made the log, for the report")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    # Count each macro's clock edges and the edges with its enable high
    if not Path(arguments.pins).is_file():
        fail(f"{arguments.pins} is missing")
    try:
        changes = read(arguments.pins)
    except PinLogError as error:
        fail(str(error))
    enables = {(macro_name(plane), clock): (macro_name(plane), enable)
               for plane in range(MACROS) for clock, enable in PORTS}
    rises, enabled, unknown, _ = count_edges(changes, enables)

    # Work out each port's duty
    rows = []
    for plane in range(MACROS):
        row = [plane]
        for clock, enable in PORTS:
            key = (macro_name(plane), clock)
            if rises[key] == 0:
                fail(f"{clock} of plane {plane} never rises")
            if unknown[key]:
                fail(f"{unknown[key]} {clock} edges of plane {plane} find {enable} unknown")
            row += [rises[key], enabled[key], 100.0 * enabled[key] / rises[key]]
        rows.append(row)
        print(f"port_duty: plane {plane}: write {row[2]} of {row[1]} clk_rx edges ({row[3]:.2f}%), "
              f"read {row[5]} of {row[4]} clk_core edges ({row[6]:.2f}%)")

    # Write the table
    header = ("plane", "clk_rx edges", "wen_in high", "write duty %", "clk_core edges", "ren_in high", "read duty %")
    cells = [header] + [(str(row[0]), str(row[1]), str(row[2]), f"{row[3]:.2f}", str(row[4]), str(row[5]),
                         f"{row[6]:.2f}") for row in rows]
    with open(arguments.csv, "w") as writer:
        for row in cells:
            writer.write(",".join(row) + "\n")
    widths = [max(len(cell[index]) for cell in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Snapshot macro port duty", "========================", "",
             f"{arguments.run}, every clock at its period, over the whole run. An edge counts as enabled when the "
             "enable pin is high before the edge's instant.", "", rule,
             "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines += [rule, ""]
    Path(arguments.rst).write_text("\n".join(lines))
    print(f"port_duty: PASS, {MACROS} macros, table in {arguments.rst}")


if __name__ == "__main__":
    main()
