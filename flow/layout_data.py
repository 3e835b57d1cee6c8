# Layout input readers

import gzip
import re
from pathlib import Path


class InputError(Exception):
    pass


def _tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
            continue
        if char == "{":
            depth = 0
            start = index
            while index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise InputError(f"unbalanced braces in {text!r}")
            words.append(_tcl_words(text[start + 1:index]))
            index += 1
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(_number(text[start:index]))
    return words


def _number(word):
    for kind in (int, float):
        try:
            return kind(word)
        except ValueError:
            pass
    return word


def read_settings(path):
    """Read a settings file made only of comments and 'set NAME VALUE' lines."""
    values = {}
    pending = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line + "\n"
        if pending.count("{") != pending.count("}"):
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", pending, re.S)
        if not match:
            raise InputError(f"{path}:{number}: cannot read {pending.strip()!r}")
        words = _tcl_words(match.group(2))
        if len(words) != 1:
            raise InputError(f"{path}:{number}: one value expected for {match.group(1)}")
        values[match.group(1)] = words[0]
        pending = ""
    if pending:
        raise InputError(f"{path}: unterminated value at the end")
    return values


def read_all_settings(folder):
    values = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        values.update(read_settings(path))
    return values


def read_lef_sizes(paths):
    """Return {macro: (width, height, class)} from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        kind = ""
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                kind = ""
            elif name and words[0] == "CLASS":
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF files")
    return sizes


def read_lef_pins(paths):
    """Return {macro: {pin: direction}} from LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def liberty_area(path, cell):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{.*?area\s*:\s*([\d.]+)" % re.escape(cell), text, re.S)
    if not match:
        raise InputError(f"{path}: no area for {cell}")
    return float(match.group(1))


class Netlist:
    """Flat view of a gate-level Verilog netlist: ports and leaf instances of the top."""

    def __init__(self, path, top, cells):
        self.path = path
        self.top = top
        self.modules = {}
        self.ports = {}
        self._read(Path(path).read_text(), cells)
        if top not in self.modules:
            raise InputError(f"{path}: no module {top}")

    def _read(self, text, cells):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            ports = {}
            instances = []
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                port = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                if port:
                    for port_name in port.group(4).split(","):
                        port_name = port_name.strip()
                        if port.group(2) is None:
                            ports[port_name] = (port.group(1), None)
                        else:
                            ports[port_name] = (port.group(1), (int(port.group(2)), int(port.group(3))))
                    continue
                instance = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\(", statement)
                if instance and instance.group(1) not in ("wire", "reg", "assign", "supply0", "supply1"):
                    instances.append((instance.group(1), instance.group(2).lstrip("\\")))
            self.modules[name] = instances
            self.ports[name] = ports
        unknown = set()
        for instances in self.modules.values():
            for master, _ in instances:
                if master not in cells and master not in self.modules:
                    unknown.add(master)
        if unknown:
            raise InputError(f"{self.path}: cells without a LEF view: {sorted(unknown)[:5]}")

    def leaf_instances(self, module=None, prefix=""):
        module = module or self.top
        for master, name in self.modules[module]:
            if master in self.modules:
                yield from self.leaf_instances(master, prefix + name + ".")
            else:
                yield master, prefix + name

    def port_bits(self):
        """Yield (name, direction) for every port bit of the top, in declaration order."""
        for name, (direction, bounds) in self.ports[self.top].items():
            if bounds is None:
                yield name, direction
            else:
                high, low = bounds
                step = 1 if high >= low else -1
                for bit in range(low, high + step, step):
                    yield f"{name}[{bit}]", direction


def platform_lefs(platform, vts):
    lef = Path(platform) / "lef"
    paths = [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in vts]
    for path in paths:
        if not path.exists():
            raise InputError(f"missing {path}")
    return paths


def scan_twin(master, twins):
    """Return the scan master for a plain flop master, or None."""
    base, _, suffix = master.partition("_ASAP7_")
    for plain, scan in zip(twins[0::2], twins[1::2]):
        if base == plain:
            return f"{scan}_ASAP7_{suffix}"
    return None
