#!/usr/bin/env python3
"""Compare the worst slack per scene and capture clock of sessions that load one scene
alone with one session that loads every scene, as the flow's repair sessions do.

Each table comes from scripts/scene_mix.tcl, with the paths between registers and the
paths from inputs and to outputs apart. Every scene, class and clock of the single-scene
tables must appear in the shared table. Between registers, where only the cells' corner
enters, setup and hold must agree within the tolerance. The port paths are listed with
their differences and not judged: their budgets count from a reference register that
the constraints pick when they are read, once per mode in a shared session. A missing
table, an unreadable row, a figure found on one side only, or a register path past the
tolerance fails.
"""

import argparse
import csv
import sys

COLUMNS = ["mode", "corner", "delay", "paths", "clock", "slack_ps", "endpoint"]


def read_table(path):
    """Return {(mode, corner, delay, paths, clock): (slack, endpoint)} of one table."""
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != COLUMNS:
                raise ValueError(f"{path}: header {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise ValueError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
                mode, corner, delay, paths, clock, slack, endpoint = row
                if delay not in ("min", "max"):
                    raise ValueError(f"{path}:{number}: delay '{delay}' is neither min nor max")
                if paths not in ("registers", "inputs", "outputs"):
                    raise ValueError(f"{path}:{number}: paths '{paths}' is none of registers, inputs, outputs")
                key = (mode, corner, delay, paths, clock)
                if key in rows:
                    raise ValueError(f"{path}:{number}: {key} appears twice")
                rows[key] = (float(slack), endpoint)
    except (OSError, ValueError) as error:
        raise SystemExit(f"scene_mix: FAIL, {error}")
    if not rows:
        raise SystemExit(f"scene_mix: FAIL, {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--alone", nargs="+", required=True, help="tables of sessions with one scene each")
    parser.add_argument("--together", required=True, help="table of the session with every scene")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="allowed difference between registers, setup and hold")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    alone = {}
    for path in args.alone:
        table = read_table(path)
        scenes = {(mode, corner) for mode, corner, _, _, _ in table}
        if len(scenes) != 1:
            print(f"scene_mix: FAIL, {path} holds {len(scenes)} scenes, expected one")
            return 1
        alone.update(table)
    together = read_table(args.together)

    problems = []
    lines = []
    for key in sorted(set(alone) | set(together)):
        mode, corner, delay, paths, clock = key
        name = f"{mode} {corner} {'hold' if delay == 'min' else 'setup'} {clock} {paths}"
        if key not in together:
            problems.append(f"{name}: only in the single-scene sessions")
            continue
        if key not in alone:
            problems.append(f"{name}: only in the shared session")
            continue
        slack_alone, end_alone = alone[key]
        slack_together, end_together = together[key]
        difference = slack_together - slack_alone
        same_end = "same endpoint" if end_alone == end_together else f"endpoints {end_alone} and {end_together}"
        judged = "judged" if paths == "registers" else "listed"
        lines.append(f"{name}: alone {slack_alone:+.4f} ps, together {slack_together:+.4f} ps, "
                     f"difference {difference:+.4f} ps, {same_end}, {judged}")
        if paths == "registers" and abs(difference) > args.tolerance_ps:
            problems.append(f"{name}: alone {slack_alone:+.4f} ps, together {slack_together:+.4f} ps, "
                            f"difference {difference:+.4f} ps past {args.tolerance_ps} ps")

    with open(args.report, "w") as handle:
        handle.write("# Worst slack per scene and capture clock, one scene a session against all scenes in one\n")
        handle.write(f"# written by scripts/scene_mix.py; paths between registers judged within "
                     f"{args.tolerance_ps} ps, port paths listed\n")
        for line in lines:
            handle.write(line + "\n")
        for problem in problems:
            handle.write("problem: " + problem + "\n")
    shared = alone.keys() & together.keys()
    judged = [key for key in shared if key[3] == "registers"]
    listed = [key for key in shared if key[3] != "registers"]
    moved = [key for key in listed if abs(together[key][0] - alone[key][0]) > args.tolerance_ps]
    largest = {}
    for key in shared:
        kind = f"{'hold' if key[2] == 'min' else 'setup'} {'between registers' if key[3] == 'registers' else 'on ports'}"
        largest[kind] = max(largest.get(kind, 0.0), abs(together[key][0] - alone[key][0]))
    summary = ", ".join(f"largest {kind} difference {value:.4f} ps" for kind, value in sorted(largest.items()))
    ports = f"{len(listed)} port figures listed, {len(moved)} of them differ by more than {args.tolerance_ps} ps"
    if problems:
        for problem in problems:
            print("scene_mix: problem: " + problem)
        print(f"scene_mix: FAIL, {len(problems)} problems; {len(judged)} figures between registers judged; "
              f"{ports}; {summary}")
        return 1
    print(f"scene_mix: PASS, {len(judged)} figures between registers agree within {args.tolerance_ps} ps; "
          f"{ports}; {summary}; report {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
