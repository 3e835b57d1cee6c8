#!/usr/bin/env python3
# Snapshot clock gate activity

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_log import PinLogError, count_edges, read, reset_release  # noqa: E402

PLANES = 10
GATES = {"write": ("u_write_gate", "wen_in", "wclk"), "read": ("u_read_gate", "ren_in", "rclk")}
GATE_CELL = "ICGx1_ASAP7_75t_L"


def say(message):
    print(f"gate_activity: {message}", flush=True)


def fail(message):
    print(f"gate_activity: FAIL, {message}", flush=True)
    sys.exit(1)


def gate_name(plane, kind):
    return f"u_snapshot_mem.plane[{plane}].u_ram.{GATES[kind][0]}.u_icg"


def macro_name(plane):
    return f"u_snapshot_mem.plane[{plane}].u_ram.u_macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="pin log of the workload run on the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", default="+test=workload +seed=1", help="run that made the log, for the report")
    parser.add_argument("--signoff", help="output folder of a sign-off power run of the same netlist")
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    # Find the 20 gates and the 10 macros in the netlist
    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    cells = {}
    for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M):
        cells[name.lstrip("\\")] = master
    expected = [(plane, kind) for plane in range(PLANES) for kind in GATES]
    missing = [gate_name(plane, kind) for plane, kind in expected if cells.get(gate_name(plane, kind)) != GATE_CELL]
    missing += [macro_name(plane) for plane in range(PLANES) if macro_name(plane) not in cells]
    if missing:
        fail(f"{len(missing)} gates or macros missing from {netlist}: {', '.join(missing[:4])}")
    say(f"{len(expected)} snapshot clock gates and {PLANES} macros found in {netlist}")

    # Read the pin log
    log = Path(arguments.pins)
    if not log.is_file() or log.stat().st_size == 0:
        fail(f"{log} is missing or empty")
    try:
        changes = read(log)
    except PinLogError as error:
        fail(str(error))
    say(f"{len(changes)} value changes in {log}")
    watched = {(gate_name(plane, kind), pin) for plane, kind in expected for pin in ("CLK", "GCLK")}
    watched |= {(macro_name(plane), GATES[kind][1]) for plane in range(PLANES) for kind in GATES}
    watched |= {(macro_name(plane), GATES[kind][2]) for plane in range(PLANES) for kind in GATES}
    seen = {(instance, pin) for _, instance, pin, _ in changes}
    absent = sorted(watched - seen)
    if absent:
        fail(f"{len(absent)} pins never change in the log, first {absent[0][0]} {absent[0][1]}")

    # Count the rising edges, and the clock edges that find the enable pin high
    enables = {(gate_name(plane, kind), "CLK"): (macro_name(plane), GATES[kind][1]) for plane, kind in expected}
    released = reset_release(changes)
    if released is None:
        fail("the log shows no release of both resets")
    say(f"both resets released at {released / 1000.0:.3f} ns")
    rises, enabled, unknown, enabled_after = count_edges(changes, enables, released)

    # Take each gate output's rising edges from sign-off's power run too, where one is given
    # Sign-off keeps each pin's transitions per second over the workload, so half its transitions are rising edges
    # of a clock that starts and ends low. Its run starts from another state, so before the power-up reset its
    # enables may pass none or all of the edges that this run passes then.
    signoff_edges = {}
    if arguments.signoff:
        folder = Path(arguments.signoff)
        try:
            workload_ns = json.loads((folder / "report.json").read_text())["figures"]["workload_ns"]
            activity = (folder / "activity" / "activity.tcl").read_text()
        except (OSError, KeyError, ValueError) as error:
            fail(f"sign-off's power run in {folder} cannot be read: {error}")
        for plane, kind in expected:
            pin = re.escape(gate_name(plane, kind).replace("[", "\\[").replace("]", "\\]") + ".GCLK")
            match = re.search(r'^set "::so::activity\(' + pin + r'\)" \{(\S+) (\S+)\}$', activity, re.M)
            if not match:
                fail(f"sign-off's activity has no GCLK of {gate_name(plane, kind)}")
            signoff_edges[gate_name(plane, kind)] = float(match.group(1)) * workload_ns * 1e-9 / 2.0
        say(f"GCLK edges of sign-off's power run read from {folder}, workload {workload_ns} ns")

    # Compare each gate's output with its enabled edges
    rows = []
    failures = 0
    for plane, kind in expected:
        gate = gate_name(plane, kind)
        macro, enable, clock_pin = macro_name(plane), GATES[kind][1], GATES[kind][2]
        clock_edges = rises[(gate, "CLK")]
        output_edges = rises[(gate, "GCLK")]
        pin_edges = rises[(macro, clock_pin)]
        problems = []
        enabled_edges = enabled[(gate, "CLK")]
        if unknown[(gate, "CLK")]:
            problems.append(f"{unknown[(gate, 'CLK')]} edges with {enable} unknown")
        if output_edges != enabled_edges:
            problems.append(f"GCLK rises {output_edges} times against {enabled_edges} enabled edges")
        if pin_edges != output_edges:
            problems.append(f"{clock_pin} rises {pin_edges} times against {output_edges} at GCLK")
        if clock_edges == 0:
            problems.append("its clock never rises")
        after_reset = enabled_after[(gate, "CLK")]
        if gate in signoff_edges and not after_reset - 0.5 <= signoff_edges[gate] <= enabled_edges + 0.5:
            problems.append(f"sign-off's power run has {signoff_edges[gate]:.1f} GCLK rises against "
                            f"{after_reset} to {enabled_edges}")
        verdict = "PASS" if not problems else "FAIL"
        failures += bool(problems)
        row = [gate, str(clock_edges), str(enabled_edges), str(after_reset), str(output_edges), str(pin_edges)]
        if signoff_edges:
            row.append(f"{signoff_edges[gate]:.1f}")
        rows.append(tuple(row + [verdict]))
        say(f"{verdict} {gate}: {clock_edges} clock edges, {enabled_edges} with {enable} high, "
            f"{output_edges} at GCLK, {pin_edges} at {clock_pin}" + (f" ({'; '.join(problems)})" if problems else ""))

    # Write the table
    header = ("gate", "clock edges", "enable high", "after reset", "GCLK rises", "macro pin rises") \
        + (("sign-off GCLK rises",) if signoff_edges else ()) + ("verdict",)
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Snapshot clock gate activity", "============================", "",
             f"Netlist ``{netlist}``, workload run ``{arguments.run}``, value changes in ``{log}``.", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    Path(arguments.rst).write_text("\n".join(lines))
    if failures:
        fail(f"{failures} of {len(expected)} gates do not match their enabled edges, table in {arguments.rst}")
    say(f"PASS, {len(expected)} gates match their enabled edges, table in {arguments.rst}")


if __name__ == "__main__":
    main()
