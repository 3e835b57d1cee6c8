#!/usr/bin/env python3
# Power by unit and clock domain

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import plain, read_instances, read_outputs  # noqa: E402

MACRO = "fakeregfile_128x64"
CLOCK_PORTS = ("clk_rx", "clk_core", "scan_clk")
DIVIDER_GATE = "u_divider.u_gate.u_icg"
DOMAINS = ("clk_rx", "clk_core", "clk_cfg", "none")
DSP_INPUTS = ("dsp_sample", "dsp_decision", "dsp_error")
DSP_OUTPUTS = ("dsp_coef", "dsp_coef_commit")

# clock of each output port, from the constraints
OUTPUT_PORT_CLOCKS = (("dsp_", "clk_rx"), ("afe_", "clk_core"), ("cfg_phase", "clk_core"), ("cfg_", "clk_cfg"))

# macro pins by the clock that times them
MACRO_PIN_CLOCKS = {"wclk": "clk_rx", "wen_in": "clk_rx", "waddr_in": "clk_rx", "wdata_in": "clk_rx",
                    "wmask_in": "clk_rx", "rclk": "clk_core", "ren_in": "clk_core", "raddr_in": "clk_core"}

# units in the order of the table
UNITS = ("snapshot macros", "snapshot macros, fixed", "u_snapshot_mem, rest", "u_capture", "u_row_reader",
         "u_correlator", "u_tap_update", "u_ctle_stats", "u_cfg_*", "u_coef_port", "u_adapt_ctrl",
         "clock tree cells", "hold buffers", "spares", "port buffers", "other")
NAMED_GROUPS = (("clkbuf_", "clock tree cells"), ("clkload", "clock tree cells"),
                ("balance_buffer", "clock tree cells"), ("macro_clock_buffer", "clock tree cells"),
                ("u_rx_clock_mux", "clock tree cells"), ("u_core_clock_mux", "clock tree cells"),
                ("u_divider", "clock tree cells"), ("port_hold", "port buffers"), ("early_port_buffer", "port buffers"),
                ("port_buffer", "port buffers"), ("hold", "hold buffers"), ("spare_", "spares"))
FOLLOWED_UNITS = ("u_snapshot_mem", "u_capture", "u_row_reader", "u_correlator", "u_tap_update", "u_ctle_stats",
                  "u_cfg_axi", "u_cfg_regs", "u_coef_port", "u_adapt_ctrl")


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def fail(message):
    print(f"power_breakdown: FAIL, {message}", flush=True)
    sys.exit(1)


def read_ports(path):
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;")
    for line in path.open():
        match = pattern.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[plain(name)] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{plain(name)}[{bit}]"] = direction
    return ports


def read_power(path):
    power = {}
    with path.open() as reader:
        header = reader.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has the columns {header}")
        for number, line in enumerate(reader, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            power[fields[0].replace("\\", "")] = (fields[1], *(float(value) for value in fields[2:6]))
    return power


def port_clock(port):
    for prefix, clock in OUTPUT_PORT_CLOCKS:
        if port.startswith(prefix):
            return clock
    return "none"


def named_group(name):
    for prefix, group in NAMED_GROUPS:
        if name.startswith(prefix):
            return group
    return None


def own_unit(name):
    top = name.split(".")[0]
    if top == "u_snapshot_mem":
        return "snapshot macros" if name.endswith(".u_macro") else "u_snapshot_mem, rest"
    if top in ("u_cfg_axi", "u_cfg_regs"):
        return "u_cfg_*"
    if top in FOLLOWED_UNITS:
        return top
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power table of a power run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro-mw", type=float, default=2.0, help="fixed power of each macro beside its Liberty")
    parser.add_argument("--rx-period", type=float, default=1.2044)
    parser.add_argument("--core-period", type=float, default=0.9411)
    parser.add_argument("--label", default="", help="run that made the instance table, for the report")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    for path in (netlist, Path(arguments.instances)):
        if not path.is_file():
            fail(f"{path} is missing")

    # Read the netlist and the cell pins
    models = work / "cells.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_models.py"), "--out", str(models)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout, result.stderr[-2000:])
        fail("the cell models could not be built")
    outputs = read_outputs(models)
    instances = read_instances(netlist)
    ports = read_ports(netlist)
    say(f"{len(instances)} instances and {len(ports)} port bits in {netlist}")
    power = read_power(Path(arguments.instances))
    say(f"{len(power)} instances in {arguments.instances}")

    # Connect drivers and loads
    driver = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            driver[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in outputs:
            unknown.add(master)
            continue
        for pin, connected in pins.items():
            # A bus pin takes a concatenation of nets, bit by bit.
            for net in (plain(item) for item in connected.strip("{} ").split(",")):
                if not net or "'" in net:
                    continue
                if pin in outputs[master]:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if unknown:
        fail(f"no model for {', '.join(sorted(unknown)[:10])}")

    def master_of(name):
        return instances[name][0]

    def is_register(name):
        master, pins = instances[name]
        return "CLK" in pins and not master.startswith("ICG")

    def is_clock_pin(name, pin):
        master = master_of(name)
        return (pin == "CLK") or (master == MACRO and pin in ("wclk", "rclk"))

    # Trace each clock net back to its root
    # A clock mux passes scan_clk as well, so scan_clk is dropped and the functional clock kept.
    roots_of = {}

    def roots(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in roots_of:
                stack.pop()
                continue
            source = driver.get(current)
            if source is None:
                roots_of[current] = frozenset()
                stack.pop()
                continue
            if source[0] == "port":
                roots_of[current] = frozenset([source[1]]) if source[1] in CLOCK_PORTS else frozenset()
                stack.pop()
                continue
            name = source[0]
            if name == DIVIDER_GATE:
                roots_of[current] = frozenset(["clk_cfg"])
                stack.pop()
                continue
            if is_register(name) or master_of(name) == MACRO:
                roots_of[current] = frozenset()
                stack.pop()
                continue
            inputs = [other for pin, other in instances[name][1].items()
                      if pin not in outputs[master_of(name)] and other and other in driver]
            pending = [other for other in inputs if other not in roots_of]
            if pending:
                stack.extend(pending)
                continue
            found = frozenset()
            for other in inputs:
                found |= roots_of[other]
            roots_of[current] = found
            stack.pop()
        return roots_of[net]

    def domain_of_roots(found):
        functional = set(found) - {"scan_clk"}
        if not functional:
            return "none"
        return functional.pop() if len(functional) == 1 else "several"

    # Give each register the clock of its tree
    register_domain = {}
    for name in instances:
        if is_register(name):
            register_domain[name] = domain_of_roots(roots(instances[name][1]["CLK"]))
    say(f"{len(register_domain)} registers: " + ", ".join(
        f"{domain} {count}" for domain, count in sorted(Counter(register_domain.values()).items())))

    # Mark the cells of the clock trees
    clock_cell = {}
    frontier = [(name, pin) for name, (master, pins) in instances.items() for pin in pins if is_clock_pin(name, pin)]
    seen_nets = set()
    for name, pin in frontier:
        net = instances[name][1].get(pin)
        while net and net not in seen_nets:
            seen_nets.add(net)
            source = driver.get(net)
            if source is None or source[0] == "port" or is_register(source[0]) or master_of(source[0]) == MACRO:
                break
            clock_cell[source[0]] = domain_of_roots(roots(net))
            master, pins = instances[source[0]]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            else:
                candidates = [other for pin, other in pins.items()
                              if pin not in outputs[master] and roots(other) - {"scan_clk"}]
                for other in candidates[1:]:
                    frontier.append((source[0], [pin for pin, value in pins.items() if value == other][0]))
                net = candidates[0] if candidates else None

    # Follow data cells forward to the registers, macro pins and ports that they feed
    # A cell takes the clock of what it feeds, and a cell without a unit of its own takes the unit that it feeds.
    feeds = {}

    def endpoint(name, pin):
        if name == "port":
            return {port_clock(pin)}, set()
        master = master_of(name)
        if master == MACRO:
            return {MACRO_PIN_CLOCKS.get(pin, "none")}, {"u_snapshot_mem"}
        if is_register(name):
            return {register_domain[name]}, {own_unit(name) or "other"}
        if master.startswith("ICG"):
            return {domain_of_roots(roots(instances[name][1]["CLK"]))}, {own_unit(name) or "other"}
        if name in clock_cell:
            return {clock_cell[name]}, {"clock tree cells"}
        return None

    def targets_of(name):
        master, pins = instances[name]
        found = []
        for pin, net in pins.items():
            if pin in outputs[master]:
                found.extend(loads.get(net, ()))
        return found

    def follow(start):
        visiting = set()
        stack = [(start, False)]
        while stack:
            current, expanded = stack.pop()
            if current in feeds:
                continue
            if not expanded:
                visiting.add(current)
                stack.append((current, True))
                for name, pin in targets_of(current):
                    if endpoint(name, pin) is None and name not in feeds and name not in visiting:
                        stack.append((name, False))
                continue
            domains = set()
            units = set()
            for name, pin in targets_of(current):
                reached = endpoint(name, pin)
                if reached is None:
                    reached = feeds.get(name, (frozenset(), frozenset()))
                    named = own_unit(name) or named_group(name)
                    if named:
                        reached = (reached[0], {named})
                domains |= set(reached[0])
                units |= set(reached[1])
            feeds[current] = (frozenset(domains), frozenset(units))
            visiting.discard(current)
        return feeds[start]

    # Sort every instance into its unit and domain
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_domain = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    assigned = Counter()
    rx_share = (1.0 / arguments.rx_period) / (1.0 / arguments.rx_period + 1.0 / arguments.core_period)
    missing_power = [name for name in instances if name not in power]
    if missing_power:
        fail(f"{len(missing_power)} netlist instances have no power, first {missing_power[0]}")
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in instances:
            if total != 0.0:
                fail(f"{name} has power but is not in the netlist")
            continue
        unit = own_unit(name) or named_group(name)
        if name in clock_cell and unit is None:
            unit = "clock tree cells"
        if unit is None:
            reached = follow(name)[1] if name not in clock_cell and not is_register(name) else frozenset()
            reached = set(reached) - {"port buffers", "hold buffers", "clock tree cells", "spares"}
            if len(reached) == 1:
                unit = reached.pop()
                assigned["followed"] += 1
            else:
                unit = "other"
                assigned["several or none" if reached else "feeds no unit"] += 1
        if unit == "u_snapshot_mem":
            unit = "u_snapshot_mem, rest"
        if unit == "u_cfg_axi" or unit == "u_cfg_regs":
            unit = "u_cfg_*"
        row = by_unit[unit]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value

        # Split a macro between its two clocks by their edge rates
        if cell == MACRO:
            for domain, share in (("clk_rx", rx_share), ("clk_core", 1.0 - rx_share)):
                row = by_domain[domain]
                row[0] += share
                for index, value in enumerate((internal, switching, leakage, total), start=1):
                    row[index] += share * value
            continue
        if is_register(name):
            domain = register_domain[name]
        elif name in clock_cell:
            domain = clock_cell[name]
        elif master_of(name).startswith("ICG"):
            domain = domain_of_roots(roots(instances[name][1]["CLK"]))
        else:
            reached = set(follow(name)[0]) - {"none"}
            domain = reached.pop() if len(reached) == 1 else ("several" if reached else "none")
        row = by_domain[domain]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            row[index] += value
    say("cells without a unit of their own: " + ", ".join(f"{key} {value}" for key, value in sorted(assigned.items())))

    # Add the fixed macro power of the limits
    macros = sum(1 for cell in power.values() if cell[0] == MACRO)
    fixed = macros * arguments.macro_mw / 1000.0
    by_unit["snapshot macros, fixed"] = [macros, 0.0, 0.0, 0.0, fixed]
    by_domain["fixed"] = [macros, 0.0, 0.0, 0.0, fixed]

    # Find the DSP port registers and their clock leaves
    def through_buffers(net, forward):
        reached = []
        stack = [net]
        while stack:
            current = stack.pop()
            if forward:
                for name, pin in loads.get(current, ()):
                    if name == "port":
                        continue
                    master = master_of(name)
                    if is_register(name) and pin == "D":
                        reached.append(name)
                    elif re.match(r"(BUF|HB|INV)", master):
                        stack.extend(net for pin, net in instances[name][1].items() if pin in outputs[master])
            else:
                source = driver.get(current)
                if source is None or source[0] == "port":
                    continue
                master = master_of(source[0])
                if is_register(source[0]):
                    reached.append(source[0])
                elif re.match(r"(BUF|HB|INV)", master):
                    stack.append(instances[source[0]][1].get("A"))
        return reached

    input_registers = set()
    output_registers = set()
    for port, direction in ports.items():
        base = port.split("[")[0]
        if direction == "input" and base in DSP_INPUTS:
            input_registers.update(through_buffers(port, True))
        if direction == "output" and base in DSP_OUTPUTS:
            output_registers.update(through_buffers(port, False))
    port_registers = input_registers | output_registers
    leaves = Counter()
    for name in port_registers:
        source = driver.get(instances[name][1]["CLK"])
        if source and source[0] != "port":
            leaves[source[0]] += 1
    leaf_power = 0.0
    leaf_count = 0.0
    exclusive = 0
    for leaf, count in leaves.items():
        sinks = [item for item in loads.get(instances[leaf][1]["Y"], ()) if item[0] != "port"]
        share = count / len(sinks) if sinks else 0.0
        exclusive += share == 1.0
        leaf_count += share
        leaf_power += share * power[leaf][4]
    register_power = sum(power[name][4] for name in port_registers)
    say(f"DSP port registers: {len(input_registers)} input and {len(output_registers)} output, "
        f"on {len(leaves)} clock leaves ({exclusive} of them serve only port registers)")

    # Report
    grand = sum(row[4] for row in by_unit.values())
    logic = sum(row[4] for unit, row in by_unit.items() if not unit.startswith("snapshot macros"))

    def table(title, rows, label):
        header = (label, "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %")
        cells = [header]
        for key, row in rows:
            cells.append((key, f"{row[0]:.0f}", f"{1000 * row[1]:.3f}", f"{1000 * row[2]:.3f}", f"{1000 * row[3]:.3f}",
                          f"{1000 * row[4]:.3f}", f"{100 * row[4] / grand:.1f}"))
        total = [sum(row[index] for _, row in rows) for index in range(5)]
        cells.append(("total", f"{total[0]:.0f}", f"{1000 * total[1]:.3f}", f"{1000 * total[2]:.3f}",
                      f"{1000 * total[3]:.3f}", f"{1000 * total[4]:.3f}", f"{100 * total[4] / grand:.1f}"))
        widths = [max(len(cell[index]) for cell in cells) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        def text(row):
            return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

        lines = [title, "-" * len(title), "", rule, text(cells[0]), rule]
        lines += [text(row) for row in cells[1:-1]]
        lines += [rule, text(cells[-1]), rule, ""]
        return lines, cells

    unit_rows = [(unit, by_unit[unit]) for unit in UNITS if unit in by_unit]
    unit_rows += [(unit, row) for unit, row in sorted(by_unit.items()) if unit not in UNITS]
    domain_rows = [(domain, by_domain[domain]) for domain in DOMAINS + ("several", "fixed") if domain in by_domain]
    unit_lines, unit_cells = table("By unit", unit_rows, "unit")
    domain_lines, domain_cells = table("By clock domain", domain_rows, "domain")
    port_share = register_power + leaf_power
    lines = ["Power breakdown", "===============", "", f"Instance powers of {arguments.label or arguments.instances}, "
             f"{1000 * grand:.3f} mW in all with the fixed {arguments.macro_mw} mW of each macro, "
             f"{1000 * logic:.3f} mW outside the macros.", ""]
    lines += unit_lines + domain_lines
    lines += ["DSP port registers", "------------------", "",
              f"{len(input_registers)} input and {len(output_registers)} output port registers of clk_rx take "
              f"{1000 * register_power:.3f} mW, and their share of {len(leaves)} clock leaves ({leaf_count:.1f} leaves "
              f"by sink count) takes {1000 * leaf_power:.3f} mW. Together that is {1000 * port_share:.3f} mW, "
              f"{100 * port_share / grand:.2f}% of the total and {100 * port_share / logic:.1f}% of the power outside "
              f"the macros.", ""]
    Path(arguments.rst).write_text("\n".join(lines))
    with open(arguments.csv, "w") as writer:
        writer.write("table,key,cells,internal_mw,switching_mw,leakage_mw,total_mw,share_pct\n")
        for name, cells in (("unit", unit_cells), ("domain", domain_cells)):
            for cell in cells[1:]:
                writer.write(",".join([name, f'"{cell[0]}"', *cell[1:]]) + "\n")
        writer.write(f"port,dsp_port_registers,{len(port_registers)},,,,{1000 * register_power:.3f},\n")
        writer.write(f"port,dsp_port_clock_leaves,{leaf_count:.1f},,,,{1000 * leaf_power:.3f},\n")
    for line in unit_lines[3:] + domain_lines[3:]:
        if line and not line.startswith("="):
            say(line)
    say(f"DSP port registers and leaves {1000 * port_share:.3f} mW, {100 * port_share / grand:.2f}% of "
        f"{1000 * grand:.3f} mW")
    say(f"done, report in {arguments.rst}")


if __name__ == "__main__":
    main()
