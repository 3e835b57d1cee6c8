# Spare pin moves in a state dump and a DEF

import argparse
import re
from pathlib import Path

SUPPLY_TYPES = ("POWER", "GROUND")
SUPPLY_PINS = ("VDD", "VSS")
MAP_FIELDS = 6


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", type=Path, required=True)
    parser.add_argument("--state", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--state-out", type=Path, required=True)
    parser.add_argument("--def-out", type=Path, required=True)

    # Raise usage errors as faults, so that they end in the script's FAIL line with exit 1.
    def usage_error(message):
        raise Fault(message)

    parser.error = usage_error
    return parser.parse_args()


def read_text(path):
    if not path.is_file():
        raise Fault(f"{path} is missing")
    return path.read_text()


def read_map(path):
    entries = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != MAP_FIELDS:
            raise Fault(f"{path} line {number} cannot be read: '{line[:80]}'")
        entries.append({"spare": plain(fields[0]), "group": fields[1], "master": fields[2], "kind": fields[4]})
    if not entries:
        raise Fault(f"{path} names no used spare")
    return entries


class State:
    def __init__(self, path):
        self.path = path
        self.lines = read_text(path).splitlines()
        self.masters = {}
        self.pins = {}

        # keep the line of every pin record, so that a move edits that line alone
        for index, line in enumerate(self.lines):
            fields = line.split()
            if fields[:1] == ["spare"] and len(fields) == 10:
                self.masters[plain(fields[1])] = fields[2]
            elif fields[:1] == ["pin"] and len(fields) == 6:
                net = None if fields[5] == "-" else fields[5]
                self.pins.setdefault(plain(fields[1]), {})[fields[2]] = {
                    "direction": fields[3], "type": fields[4], "net": net, "index": index}
        if not self.masters:
            raise Fault(f"{path} has no spare records")
        if not any(line.split() == ["end"] for line in self.lines[-3:]):
            raise Fault(f"{path} has no end line, the dump is truncated")

    def signal_pins(self, name, direction):
        return [(pin, record["net"]) for pin, record in self.pins.get(name, {}).items()
                if record["direction"] == direction and record["type"] not in SUPPLY_TYPES
                and pin not in SUPPLY_PINS]

    def tie_net(self, group):
        tielo = f"spare_{group}_tielo"
        net = self.pins.get(tielo, {}).get("L", {}).get("net")
        if net is None:
            raise Fault(f"{self.path} gives no net on {tielo}/L, the tie net of {group}")
        return net

    def move(self, name, pin, old, new):
        record = self.pins.get(name, {}).get(pin)
        if record is None or record["net"] != old:
            raise Fault(f"{self.path} does not have {name}/{pin} on {old}")
        fields = self.lines[record["index"]].split()
        fields[5] = new
        self.lines[record["index"]] = " ".join(fields)
        record["net"] = new

        # A dump gives a driver record only for a net with a spare pin, so drop the old net's when it has none left.
        if any(other["net"] is not None and plain(other["net"]) == plain(old)
               for pins in self.pins.values() for other in pins.values()):
            return
        for index, line in enumerate(self.lines):
            fields = line.split()
            if fields[:1] == ["driver"] and len(fields) > 1 and plain(fields[1]) == plain(old):
                self.lines[index] = None

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(line + "\n" for line in self.lines if line is not None))


class Layout:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.heads = {}
        self.index()

    # find every net statement by name, up to its first option
    def index(self):
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", self.text, re.S | re.M)
        if not section:
            raise Fault(f"{self.path} has no NETS section")
        self.heads.clear()
        for statement in re.finditer(r"-\s+(\S+)[^;]*;", self.text[section.start(1):section.end(1)]):
            start = section.start(1) + statement.start()
            option = re.search(r"\s\+\s", statement.group(0))
            end = start + (option.start() if option else len(statement.group(0)) - 1)
            self.heads[plain(statement.group(1))] = (start, end)

    def head(self, net):
        span = self.heads.get(plain(net))
        if span is None:
            raise Fault(f"{self.path} has no net {net}")
        return span

    def move(self, name, pin, old, new):
        if plain(old) == plain(new):
            raise Fault(f"{name}/{pin} is on {new} already")
        connection = re.compile(r"\s*\(\s*" + re.escape(name) + r"\s+" + re.escape(pin) + r"\s*\)")

        # take the pin out of the old net
        start, end = self.head(old)
        found = list(connection.finditer(self.text, start, end))
        if len(found) != 1:
            raise Fault(f"{self.path} has {name}/{pin} {len(found)} times in {old}, not once")
        edits = [(found[0].start(), found[0].end(), "")]

        # add it after the last connection of the new net
        start, end = self.head(new)
        if connection.search(self.text, start, end):
            raise Fault(f"{self.path} has {name}/{pin} in {new} already")
        place = re.match(r"-\s+\S+", self.text[start:end]).end()
        for last in re.finditer(r"\(\s*\S+\s+\S+\s*\)", self.text[start:end]):
            place = last.end()
        edits.append((start + place, start + place, f" ( {name} {pin} )"))

        # Edits go in from the end of the file, so that the earlier positions still hold.
        for first, second, text in sorted(edits, reverse=True):
            self.text = self.text[:first] + text + self.text[second:]
        self.index()

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(self.text)
