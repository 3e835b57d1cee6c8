#!/usr/bin/env python3
# Idle power: activity of the traced window, and the figures

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

MACRO = "fakeregfile_128x64"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def say(message):
    print(f"idle_power: {message}", flush=True)


def fail(message):
    print(f"idle_power: FAIL, {message}", flush=True)
    sys.exit(1)


def read_window(path, scope):
    """Toggles and high time of every net of one scope, over the whole trace."""
    names = {}
    stack = []
    with open(path) as reader:
        for line in reader:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and ".".join(stack) == scope:
                width = int(words[2])
                code = words[3]
                name = words[4]
                bits = None
                if width > 1:
                    match = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        fail(f"vector {name} has no range in {path}")
                    high, low = int(match.group(1)), int(match.group(2))
                    bits = [high - index if high >= low else high + index for index in range(width)]
                names.setdefault(code, []).append((name, bits))
            elif words[0] == "$enddefinitions":
                break
        if not names:
            fail(f"no net of scope {scope} in {path}")

        # Count each code's changes, bit by bit
        state = {}
        high = {}
        since = {}
        toggles = {}
        now = None
        first = None
        for line in reader:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                now = int(line[1:])
                if first is None:
                    first = now
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code not in names:
                continue
            width = len(names[code][0][1]) if names[code][0][1] else 1
            value = value.rjust(width, "0" if value[0] in "01" else value[0])
            old = state.get(code)
            if old is None:
                state[code] = value
                since[code] = [now] * width
                high[code] = [0] * width
                toggles[code] = [0] * width
                continue
            current = list(old)
            for index, after in enumerate(value):
                before = current[index]
                if after not in "01" or after == before:
                    continue
                if before == "1":
                    high[code][index] += now - since[code][index]
                if before in "01":
                    toggles[code][index] += 1
                since[code][index] = now
                current[index] = after
            state[code] = "".join(current)
        last = now
    if first is None or last is None or last <= first:
        fail(f"{path} holds no time span")

    # Close the high time at the end of the window
    activity = {}
    for code, entries in names.items():
        if code not in state:
            continue
        for index, value in enumerate(state[code]):
            if value == "1":
                high[code][index] += last - since[code][index]
        for name, bits in entries:
            if bits is None:
                activity[name] = (toggles[code][0], high[code][0])
            else:
                for index, bit in enumerate(bits):
                    activity[f"{name}[{bit}]"] = (toggles[code][index], high[code][index])
    return activity, first, last


def activity_command(arguments):
    activity, first, last = read_window(arguments.vcd, arguments.scope)
    span_ns = (last - first) / 1000.0
    say(f"window {first / 1000.0:.3f} ns to {last / 1000.0:.3f} ns ({span_ns:.3f} ns), {len(activity)} nets")
    skipped = 0
    with open(arguments.tcl, "w") as writer:
        writer.write(f"set idle_window_ns {span_ns:.3f}\n")
        for name, (toggles, high_ps) in sorted(activity.items()):
            if any(character in name for character in "{}\\ "):
                skipped += 1
                continue
            writer.write(f"set {{idle_activity({name})}} {{{toggles / span_ns:.6g} {high_ps / (last - first):.6g}}}\n")
    if skipped:
        fail(f"{skipped} net names could not be written")
    say(f"activity of {len(activity)} nets in {arguments.tcl}")


def read_group_report(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            try:
                groups[words[0]] = tuple(float(word) for word in words[1:5])
            except ValueError:
                continue
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    return groups


def write_instance_table(report, netlist, table):
    """The instance report as a table with each instance's cell, in the columns of sign-off's."""
    masters = {}
    for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M):
        if master != "module":
            masters[name.lstrip("\\")] = master
    rows = 0
    with open(report) as reader, open(table, "w") as writer:
        writer.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for line in reader:
            words = line.split()
            if len(words) != 5:
                continue
            try:
                values = [float(word) for word in words[:4]]
            except ValueError:
                continue
            name = words[4].replace("\\", "")
            if name not in masters:
                fail(f"{name} of {report} is not in {netlist}")
            writer.write("\t".join([name, masters[name], *(repr(value) for value in values)]) + "\n")
            rows += 1
    if rows != len(masters):
        fail(f"{rows} instances in {report}, {len(masters)} in {netlist}")


def report_command(arguments):
    out = Path(arguments.out)
    log = Path(arguments.log).read_text(errors="replace")
    match = re.search(r"^idle_power: annotated (\d+) of (\d+) nets and (\d+) of (\d+) input ports", log, re.M)
    if not match:
        fail(f"no annotation count in {arguments.log}")
    annotated, nets, ports_annotated, ports = (int(value) for value in match.groups())
    if annotated < 0.95 * nets or ports_annotated != ports:
        fail(f"only {annotated} of {nets} nets and {ports_annotated} of {ports} input ports have an activity")
    groups = read_group_report(out / "power.rpt")
    write_instance_table(out / "instances.rpt", Path(arguments.netlist), out / "instances.tsv")

    # Add the fixed power of each macro from the limits
    limits = tomllib.loads(Path(arguments.limits).read_text())
    fixed_mw = limits.get("power", {}).get("macro_mw", {}).get(MACRO)
    if fixed_mw is None:
        fail(f"{arguments.limits} gives no power.macro_mw for {MACRO}")
    netlist = Path(arguments.netlist).read_text()
    macros = len(re.findall(rf"^\s*{MACRO}\s", netlist, re.M))
    if macros == 0:
        fail(f"no {MACRO} in {arguments.netlist}")
    window = float(re.search(r"^set idle_window_ns (\S+)", Path(arguments.activity).read_text(), re.M).group(1))

    internal, switching, leakage, total = (1000.0 * value for value in groups["Total"])
    figures = {
        "window_ns": window,
        "nets_annotated": annotated,
        "nets": nets,
        "internal_mw": internal,
        "switching_mw": switching,
        "leakage_mw": leakage,
        "liberty_mw": total,
        "macro_fixed_mw": macros * fixed_mw,
        "power_mw": total + macros * fixed_mw,
    }
    for group in GROUPS[:-1]:
        figures[f"{group.lower()}_mw"] = 1000.0 * groups[group][3]
    figures["macro_mw"] += macros * fixed_mw
    (out / "idle_power.json").write_text(json.dumps(figures, indent=2) + "\n")

    lines = ["Idle power", "==========", "",
             f"Netlist ``{arguments.netlist}`` with ``{arguments.spef}``, TT, activity of the idle window of the "
             f"workload run ({window:.3f} ns, {annotated} of {nets} nets annotated). The macros add "
             f"{fixed_mw} mW each beside their Liberty power, as the limits state.", "",
             "=================  ==========", "Figure             mW", "=================  =========="]
    for key in ("power_mw", "macro_mw", "clock_mw", "sequential_mw", "combinational_mw", "internal_mw",
                "switching_mw", "leakage_mw", "macro_fixed_mw"):
        lines.append(f"{key:<17}  {figures[key]:.3f}")
    lines += ["=================  ==========", ""]
    (out / "idle_power.rst").write_text("\n".join(lines))
    for key in ("power_mw", "macro_mw", "clock_mw", "sequential_mw", "combinational_mw"):
        say(f"{key} {figures[key]:.3f}")

    # Compare with a reference figure, when one is given
    if arguments.reference:
        reference = json.loads(Path(arguments.reference).read_text())["power_mw"]
        ratio = figures["power_mw"] / reference
        verdict = "PASS" if ratio <= arguments.ratio else "FAIL"
        say(f"{verdict}, {figures['power_mw']:.3f} mW is {100 * ratio:.1f}% of the reference {reference:.3f} mW "
            f"(at most {100 * arguments.ratio:.0f}%)")
        if verdict == "FAIL":
            sys.exit(1)
    say(f"done, {figures['power_mw']:.3f} mW, report in {out / 'idle_power.rst'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity", help="write the net activity of a traced window")
    activity.add_argument("--vcd", required=True)
    activity.add_argument("--scope", default="TOP.coua_eqa_tb.dut")
    activity.add_argument("--tcl", required=True)
    report = commands.add_parser("report", help="collect the figures of a power run")
    report.add_argument("--out", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--activity", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--limits", required=True)
    report.add_argument("--reference", help="idle_power.json of the layout to compare with")
    report.add_argument("--ratio", type=float, default=0.5)
    arguments = parser.parse_args()
    if arguments.command == "activity":
        activity_command(arguments)
    else:
        report_command(arguments)


if __name__ == "__main__":
    main()
