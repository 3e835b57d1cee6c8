# Pin log of the workload probes

import re
from collections import defaultdict
from itertools import groupby

PREFIX = "TOP.coua_eqa_tb.dut"
SUFFIX = ".u_pin_log"
RESETS = ("rx_rst_n", "core_rst_n")
LINE = re.compile(r"^(\d+)\.(\d{3}) (.+) (\w+) ([01xzXZ])$")


class PinLogError(Exception):
    pass


def read(path):
    """Value changes as (time in ps, instance, pin, value), in the order that the run wrote them."""
    changes = []
    with open(path) as reader:
        for number, line in enumerate(reader, start=1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                raise PinLogError(f"{path} line {number} cannot be read: {line[:120]}")
            instance = match.group(3).replace("\\", "").replace(" ", "")
            if instance.startswith("coua_eqa_tb."):
                instance = "TOP." + instance
            if not instance.startswith(PREFIX) or not instance.endswith(SUFFIX):
                raise PinLogError(f"{path} line {number} names {instance}, outside the design")
            instance = instance[len(PREFIX):-len(SUFFIX)].lstrip(".")
            changes.append((int(match.group(1)) * 1000 + int(match.group(2)), instance, match.group(4),
                            match.group(5).lower()))
    return changes


def reset_release(changes):
    """Time in ps at which both resets are first high again after each has been low, or None."""
    value = {}
    asserted = set()
    for time, instance, pin, new in changes:
        if instance or pin not in RESETS:
            continue
        value[pin] = new
        if new == "0":
            asserted.add(pin)
        if asserted == set(RESETS) and all(value.get(reset) == "1" for reset in RESETS):
            return time
    return None


def count_edges(changes, enables, after=None):
    """Rising edges of every pin, and for each clock pin in enables the rising edges that find its enable high,
    in the whole run and after the time given.

    An edge is judged against the enable as it stood before the edge's instant, because a register that drives
    the enable changes in the same instant as its clock in a run without delays.
    """
    value = defaultdict(lambda: "x")
    rises = defaultdict(int)
    enabled = defaultdict(int)
    enabled_after = defaultdict(int)
    unknown = defaultdict(int)
    for time, group in groupby(changes, key=lambda change: change[0]):
        before = {}
        for _, instance, pin, new in group:
            key = (instance, pin)
            if key not in before:
                before[key] = value[key]
            if new == "1" and value[key] == "0":
                rises[key] += 1
            value[key] = new
        for clock, enable in enables.items():
            if clock in before and before[clock] == "0" and value[clock] == "1":
                level = before.get(enable, value[enable])
                if level == "1":
                    enabled[clock] += 1
                    if after is not None and time > after:
                        enabled_after[clock] += 1
                elif level != "0":
                    unknown[clock] += 1
    return rises, enabled, unknown, enabled_after
