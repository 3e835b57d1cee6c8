#!/usr/bin/env python3
# Functional ECO cone patch

import argparse
import collections
import hashlib
import gzip
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeregfile|fakeram)")
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*([^()]*?)\s*\)")


def log(line):
    print(f"cone_patch: {line}", flush=True)


def fail(line):
    print(f"cone_patch: FAIL, {line}", flush=True)
    sys.exit(1)


# Liberty-free pin directions from the LEF views

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").strip()
                elif words[0] == "USE" and master and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    directions[master].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


# Flat netlist reader

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split("endmodule")[0]
        statements = body.split(";")
        for statement in statements[1:]:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement)
            elif head in ("wire", "reg", "supply0", "supply1"):
                continue
            elif head == "assign":
                fail(f"{path} holds an assign statement, which this reader does not follow: {statement.strip()[:80]}")
            else:
                self.instance(statement, directions)

    def declare(self, kind, statement):
        match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        names = [plain(n) for n in match.group(5).split(",") if n.strip()]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits
            else:
                fail(f"inout port {name} in {self.path}")

    def instance(self, statement, directions):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement in {self.path}: {statement.strip()[:80]}")
        master, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if master not in directions:
            fail(f"{master} of {name} has no LEF view")
        pins = {}
        for pin, net in re.findall(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin = plain(pin)
            net = net.strip()
            if net == "":
                continue
            if net.startswith("{"):
                bits = [b for b in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = self.net_name(bit.strip())
                continue
            pins[pin] = self.net_name(net)
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in self.drivers:
                    fail(f"net {net} has two drivers in {self.path}")
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    @staticmethod
    def net_name(text):
        if re.fullmatch(r"1'b[01]", text):
            return "const" + text[-1]
        return plain(text)


# Structural hash of every net, with registers, macros and ports as leaves

class Hasher:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.ports = set(netlist.inputs)

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, out_pin = self.netlist.drivers[top]
            master, pins = self.netlist.cells[name]
            pending = [n for p, n in pins.items() if n != top and p != out_pin and n not in self.memo
                       and self.is_input(master, p)]
            if pending:
                stack.extend(pending)
                continue
            # a buffer passes its input's structure, and size and threshold voltage don't count
            if function(master) == "BUF":
                self.memo[top] = self.memo[pins["A"]]
                stack.pop()
                continue
            parts = [function(master), out_pin]
            for pin in sorted(pins):
                if self.is_input(master, pin):
                    parts.append(f"{pin}={self.memo[pins[pin]]}")
            self.memo[top] = digest("gate", *parts)
            stack.pop()
        return self.memo[net]

    def is_input(self, master, pin):
        return DIRECTIONS[master].get(pin) != "OUTPUT"

    def leaf(self, net):
        if net.startswith("const"):
            return digest("const", net)
        if net in self.ports:
            return digest("port", net)
        if net not in self.netlist.drivers:
            return digest("undriven", net)
        name, pin = self.netlist.drivers[net]
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            return digest("register", name, pin)
        return None

    def register_inputs(self, name):
        master, pins = self.netlist.cells[name]
        return {pin: self.net(net) for pin, net in pins.items() if self.is_input(master, pin)}


# Cell functions from the kit's Liberty

def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_~&|() ]", expression):
        fail(f"Liberty function '{text}' has an operator that the simulator does not take")
    names = sorted(inputs)
    return eval(f"lambda {', '.join(names) if names else ''}: ({expression})"), names


# Bit-parallel simulation with random values on ports, registers and macros

class Simulator:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.order = []
        self.compiled = {}
        seen = set()
        for name, (master, pins) in netlist.cells.items():
            if SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if DIRECTIONS[master][pin] != "OUTPUT":
                    continue
                if master not in functions or pin not in functions[master]:
                    fail(f"{master} has no Liberty function for {pin}")
                key = (master, pin)
                if key not in self.compiled:
                    inputs = [p for p in DIRECTIONS[master] if DIRECTIONS[master][p] != "OUTPUT"]
                    self.compiled[key] = compile_function(functions[master][pin], inputs)
        # evaluation order, each gate after the drivers of its inputs
        for net in list(netlist.drivers):
            self.visit(net, seen)

    def gate_of(self, net):
        if net not in self.netlist.drivers:
            return None
        name, pin = self.netlist.drivers[net]
        master = self.netlist.cells[name][0]
        return None if SEQUENTIAL.match(master) else (name, pin)

    def visit(self, net, seen):
        stack = [(net, False)]
        while stack:
            top, expanded = stack.pop()
            if top in seen:
                continue
            gate = self.gate_of(top)
            if gate is None:
                seen.add(top)
                continue
            name, out_pin = gate
            master, pins = self.netlist.cells[name]
            if expanded:
                seen.add(top)
                self.order.append(top)
                continue
            stack.append((top, True))
            for pin, pin_net in pins.items():
                if DIRECTIONS[master][pin] != "OUTPUT" and pin_net not in seen:
                    stack.append((pin_net, False))

    def run(self, width, chunk):
        mask = (1 << width) - 1
        values = {"const0": 0, "const1": mask}


        def leaf(net):
            if net not in values:
                name = leaf_name(self.netlist, net)
                seed = int.from_bytes(hashlib.sha1(f"{chunk}:{name}".encode()).digest()[:8], "big")
                generator = random.Random(seed)
                bus = re.sub(r"\[\d+\].*$", "", name)
                bias = BIASES[int(hashlib.sha1(f"{chunk}:{bus}".encode()).hexdigest(), 16) % len(BIASES)]
                value = generator.getrandbits(width)
                for _ in range(abs(bias) - 1):
                    if bias > 0:
                        value &= generator.getrandbits(width)
                    else:
                        value |= generator.getrandbits(width)
                values[net] = value
            return values[net]

        for net in self.order:
            name, out_pin = self.netlist.drivers[net]
            master, pins = self.netlist.cells[name]
            function_, names = self.compiled[(master, out_pin)]
            arguments = []
            for pin in names:
                pin_net = pins.get(pin)
                if pin_net is None:
                    fail(f"input {pin} of {name} is unconnected")
                arguments.append(values[pin_net] if pin_net in values else leaf(pin_net))
            values[net] = function_(*arguments) & mask
        return values, leaf


# Each bus gets a bias towards 0 or 1 in each chunk, so that decodes of mostly-zero or mostly-one words are
# reached together with the enables around them: ones in 1 of 2**(n - 1) patterns for n > 0, zeros so for n < 0.
BIASES = (1, 1, 4, -4, 3, -3, 6, -6)


# Miter of the two netlists' register inputs, for the combinational proof

def truth_rows(text, inputs):
    function_, names = compile_function(text, inputs)
    rows = []
    for minterm in range(1 << len(names)):
        bits = [(minterm >> i) & 1 for i in range(len(names))]
        if function_(*bits) & 1:
            rows.append("".join(str(b) for b in bits))
    return names, rows


def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_.:/\[\]$]", "_", text)


def write_miter(path, netlists, functions, outputs):
    # shared inputs are the ports and the outputs of registers and macros, named alike in both netlists
    tables = {}
    inputs = set()
    lines = []
    for tag, netlist in zip(("old", "new"), netlists):
        def name(net, tag=tag, netlist=netlist):
            if net == "const0" or net == "const1":
                return net
            if net in netlist.inputs or net not in netlist.drivers \
                    or SEQUENTIAL.match(netlist.cells[netlist.drivers[net][0]][0]):
                leaf = blif_name(leaf_name(netlist, net))
                inputs.add(leaf)
                return leaf
            return f"{tag}:{blif_name(net)}"
        for cell, (master, pins) in netlist.cells.items():
            if SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if DIRECTIONS[master][pin] != "OUTPUT":
                    continue
                key = (master, pin)
                if key not in tables:
                    tables[key] = truth_rows(functions[master][pin],
                                             [p for p in DIRECTIONS[master] if DIRECTIONS[master][p] != "OUTPUT"])
                names, rows = tables[key]
                lines.append(".names " + " ".join(name(pins[n]) for n in names) + " " + name(net))
                lines.extend(f"{row} 1" if names else "1" for row in rows)
        netlist.blif_name = name
    lines.append(".names const0")
    lines.append(".names const1")
    lines.append("1")
    miter_outputs = []
    for index, (old_net, new_net) in enumerate(outputs):
        old_net = netlists[0].blif_name(old_net)
        new_net = netlists[1].blif_name(new_net)
        output = f"differ_{index}"
        miter_outputs.append(output)
        lines.append(f".names {old_net} {new_net} {output}")
        lines.append("10 1")
        lines.append("01 1")
    with open(path, "w") as blif:
        blif.write(".model miter\n")
        blif.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        blif.write(".outputs " + " ".join(miter_outputs) + "\n")
        blif.write("\n".join(lines) + "\n.end\n")


def prove_miter(blif, work):
    # merge equal nodes of the miter; an output left at constant 0 is proved equal
    swept = work + ".swept.blif"
    script = f"read_blif {blif}; strash; fraig -C 5000; strash; write_blif {swept}"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    with open(work + ".log", "w") as log_file:
        log_file.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(swept):
        fail(f"the miter proof did not run, see {work}.log")
    proved = set()
    with open(swept) as stream:
        text = stream.read().replace("\\\n", " ")
    blocks = re.split(r"\n(?=\.)", text)
    for block in blocks:
        words = block.split()
        if not words or words[0] != ".names":
            continue
        rows = [line.strip() for line in block.splitlines()[1:] if line.strip()]
        header = block.splitlines()[0].split()
        if len(header) == 2 and header[1].startswith("differ_") and not rows:
            proved.add(header[1])
        if len(header) == 2 and header[1].startswith("differ_") and rows == ["0"]:
            proved.add(header[1])
    return proved


def leaf_name(netlist, net):
    if net in netlist.inputs:
        return "port:" + net
    if net in netlist.drivers:
        name, pin = netlist.drivers[net]
        return f"cell:{name}/{pin}"
    return "undriven:" + net


def function(master):
    base = master.split("_")[0]
    return re.sub(r"x(\d+p\d+|p\d+|\d+)f?$", "", base)


def digest(*parts):
    return hashlib.sha1("\x00".join(parts).encode()).hexdigest()


DIRECTIONS = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty, for the cell functions")
    parser.add_argument("--width", type=int, default=1 << 15, help="patterns simulated at once")
    parser.add_argument("--chunks", type=int, default=8)
    parser.add_argument("--rare", type=int, default=1024, help="a net is rare below one pattern in this many")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--scan-twins", required=True, help="plain flop and scan twin pairs, as in the scan settings")
    parser.add_argument("--tcl", required=True, help="edit list for the layout session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS.update(read_lef_directions(args.lef))
    log(f"pin directions of {len(DIRECTIONS)} masters")
    twins = dict(zip(args.scan_twins.split()[0::2], args.scan_twins.split()[1::2]))

    old = Netlist(args.old, DIRECTIONS)
    new = Netlist(args.new, DIRECTIONS)
    layout = Netlist(args.layout, DIRECTIONS)
    for netlist in (old, new, layout):
        log(f"{netlist.path}: {len(netlist.cells)} cells, {len(netlist.inputs)} inputs, {len(netlist.outputs)} outputs")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the patched netlist has other ports, which a layout ECO can't follow")

    old_hash = Hasher(old)
    new_hash = Hasher(new)

    # simulate both netlists from the same random leaves, and keep a digest and a count of ones per net
    functions = read_liberty_functions(args.liberty)
    signatures = []
    for netlist in (old, new):
        simulator = Simulator(netlist, functions)
        digests = collections.defaultdict(hashlib.sha1)
        ones = collections.Counter()
        for chunk in range(args.chunks):
            values, leaf = simulator.run(args.width, chunk)
            for net in list(netlist.drivers) + netlist.inputs + [n for n in netlist.loads if n not in values]:
                value = values[net] if net in values else leaf(net)
                digests[net].update(value.to_bytes(args.width // 8 + 1, "big"))
                ones[net] += value.bit_count()
        signatures.append(({net: d.hexdigest() for net, d in digests.items()}, ones))
        log(f"{netlist.path}: {len(simulator.order)} gate outputs simulated on {args.chunks * args.width} patterns")
    old_signature, old_ones = signatures[0]
    new_signature, new_ones = signatures[1]
    patterns = args.chunks * args.width

    def signature_inputs(netlist, signature, name):
        master, pins = netlist.cells[name]
        return {pin: signature[net] for pin, net in pins.items() if DIRECTIONS[master][pin] != "OUTPUT"}

    # compare registers and output ports by the structure of their inputs
    old_registers = {n for n, (m, _) in old.cells.items() if SEQUENTIAL.match(m)}
    new_registers = {n for n, (m, _) in new.cells.items() if SEQUENTIAL.match(m)}
    removed_registers = sorted(old_registers - new_registers)
    added_registers = sorted(new_registers - old_registers)
    if removed_registers:
        fail(f"the patch removes registers, such as {removed_registers[0]}")
    # registers whose inputs differ in structure, then in simulation
    candidates = []
    simulated = set()
    for name in sorted(old_registers & new_registers):
        if function(old.cells[name][0]) != function(new.cells[name][0]):
            fail(f"register {name} changed its cell from {old.cells[name][0]} to {new.cells[name][0]}")
        old_inputs = old_hash.register_inputs(name)
        new_inputs = new_hash.register_inputs(name)
        old_values = signature_inputs(old, old_signature, name)
        new_values = signature_inputs(new, new_signature, name)
        for pin in sorted(new_inputs):
            if old_inputs.get(pin) != new_inputs[pin]:
                candidates.append((name, pin))
            if old_values.get(pin) != new_values[pin]:
                simulated.add((name, pin))
    log(f"{len(candidates)} register inputs differ in structure, {len(simulated)} in simulation")

    # prove the rest equal on a miter; what is not proved is taken as changed
    miter = os.path.join(os.path.dirname(os.path.abspath(args.tcl)), "registers")
    write_miter(miter + ".blif", (old, new), functions,
                [(old.cells[name][1][pin], new.cells[name][1][pin]) for name, pin in candidates])
    proved = prove_miter(miter + ".blif", miter)
    changed_pins = [c for i, c in enumerate(candidates) if f"differ_{i}" not in proved]
    if not simulated <= set(changed_pins):
        missing = sorted(simulated - set(changed_pins))
        fail(f"the proof calls {missing[0][0]}/{missing[0][1]} equal, but simulation shows a difference")
    log(f"{len(proved)} register inputs proved equal, {len(changed_pins)} changed")
    changed = []
    for name, pin in changed_pins:
        if changed and changed[-1][0] == name:
            changed[-1][1].append(pin)
        else:
            changed.append((name, [pin]))
    for port in new.outputs:
        if old_signature[port] != new_signature[port]:
            fail(f"output {port} changed, and ports are frozen")
    log(f"{len(added_registers)} registers added, {len(changed)} registers with a changed input cone")

    # the released layout's net for a net of the released netlist
    port_buffers = {}
    for port in layout.inputs:
        loads = layout.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = layout.cells[name]
            outputs = [n for p, n in pins.items() if DIRECTIONS[master][p] == "OUTPUT"]
            if re.match(r"^BUF", master) and len(outputs) == 1:
                port_buffers[port] = outputs[0]

    def port_net(port):
        if port in port_buffers:
            return ("net", port_buffers[port])
        return ("port", port)

    unusable = set()
    layout_proved = set()

    def layout_net(old_net):
        if old_net.startswith("const") or old_net in unusable:
            return None
        if old_net in old.inputs:
            return port_net(old_net)
        name, pin = old.drivers[old_net]
        if name in layout.cells and pin in layout.cells[name][1]:
            return ("pin", name, pin)
        inverter = f"{name}_scan_inverter"
        if pin == "Q" and inverter in layout.cells:
            return ("pin", inverter, "Y")
        return None

    # index the released nets by structure, and by simulated value where that is not rare
    # A net that is almost always 0 or 1 can equal another on every pattern and still differ, so it is
    # taken over only by structure.
    old_by_hash = {}
    old_by_signature = {}
    rare = patterns // args.rare
    for net in list(old.drivers) + old.inputs:
        old_by_hash.setdefault(old_hash.net(net), []).append(net)
        if rare <= old_ones[net] <= patterns - rare and layout_net(net) is not None:
            old_by_signature.setdefault(old_signature[net], net)

    def structural_match(net):
        for found in old_by_hash.get(new_hash.net(net), []):
            if layout_net(found) is not None:
                return found
        return None

    # nets of the changed cones that equal a released net in simulation but not in structure, proved on a miter
    cone_nets = set()
    stack = [new.cells[name][1][pin] for name, pins in changed for pin in pins]
    stack += [net for name in added_registers for pin, net in new.cells[name][1].items()
              if DIRECTIONS[new.cells[name][0]][pin] != "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in cone_nets or net in new.inputs or net not in new.drivers:
            continue
        cone_nets.add(net)
        name, _ = new.drivers[net]
        master, pins = new.cells[name]
        if SEQUENTIAL.match(master):
            continue
        stack.extend(n for p, n in pins.items() if DIRECTIONS[master][p] != "OUTPUT")
    pairs = []
    for net in sorted(cone_nets):
        if structural_match(net) is not None:
            continue
        if rare <= new_ones[net] <= patterns - rare and new_signature[net] in old_by_signature:
            pairs.append((old_by_signature[new_signature[net]], net))
    proven = set()
    if pairs:
        miter = os.path.join(os.path.dirname(os.path.abspath(args.tcl)), "nets")
        write_miter(miter + ".blif", (old, new), functions, pairs)
        proved_nets = prove_miter(miter + ".blif", miter)
        proven = {pairs[i][1] for i in range(len(pairs)) if f"differ_{i}" in proved_nets}
    log(f"{len(cone_nets)} nets in the changed cones, {len(pairs)} equal a released net in simulation, "
        f"{len(proven)} of them proved")

    def build_patch(new_cells, new_nets, reused, mapping):
        def map_net(net):
            if net in mapping:
                return mapping[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in mapping:
                    stack.pop()
                    continue
                found = structural_match(top)
                if found is None and top in proven and layout_net(old_by_signature[new_signature[top]]) is not None:
                    found = old_by_signature[new_signature[top]]
                if found is not None:
                    target = layout_net(found)
                    if target is not None:
                        mapping[top] = target
                        reused[top] = (found, target)
                        stack.pop()
                        continue
                if top.startswith("const"):
                    fail(f"constant {top} needed by the patch has no tie cell in the released layout")
                if top in new.inputs:
                    mapping[top] = port_net(top)
                    stack.pop()
                    continue
                if top not in new.drivers:
                    fail(f"net {top} of the patched netlist has no driver")
                name, out_pin = new.drivers[top]
                master, pins = new.cells[name]
                if SEQUENTIAL.match(master) and name not in added_registers:
                    fail(f"register output {name}/{out_pin} has no net in the released layout")
                if SEQUENTIAL.match(master):
                    net_name = f"{args.prefix}net_{len(new_nets)}"
                    new_nets[top] = net_name
                    mapping[top] = ("new", net_name)
                    stack.pop()
                    continue
                pending = [n for p, n in pins.items() if DIRECTIONS[master][p] != "OUTPUT" and n not in mapping]
                if pending:
                    stack.extend(pending)
                    continue
                cell_name = f"{args.prefix}{name}"
                if cell_name not in new_cells:
                    new_cells[cell_name] = (master, {}, name)
                for pin, pin_net in pins.items():
                    if DIRECTIONS[master][pin] == "OUTPUT":
                        if pin_net not in new_nets:
                            new_nets[pin_net] = f"{args.prefix}net_{len(new_nets)}"
                        new_cells[cell_name][1][pin] = ("new", new_nets[pin_net])
                    else:
                        new_cells[cell_name][1][pin] = mapping[pin_net]
                mapping[top] = ("new", new_nets[top])
                stack.pop()
            return mapping[net]

        reconnect = []
        for name, pins in changed:
            for pin in pins:
                reconnect.append((name, pin, map_net(new.cells[name][1][pin])))

        flops = []
        for name in added_registers:
            master, pins = new.cells[name]
            parts = master.split("_")
            if parts[0] not in twins:
                fail(f"new register {name} is a {master}, which has no scan twin")
            twin = "_".join([twins[parts[0]]] + parts[1:])
            connections = {}
            for pin, net in pins.items():
                if pin == "CLK":
                    continue
                if DIRECTIONS[master][pin] == "OUTPUT":
                    if net not in new_nets:
                        new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
                    connections[pin] = ("new", new_nets[net])
                else:
                    connections[pin] = map_net(net)
            # the flops of the released layout on the same clock and edge
            clock_key = new_hash.net(pins["CLK"])
            group = sorted(n for n in old_registers if function(old.cells[n][0]) == function(master)
                           and "CLK" in old.cells[n][1] and old_hash.net(old.cells[n][1]["CLK"]) == clock_key
                           and n in layout.cells)
            if not group:
                fail(f"no released flop shares the clock of {name}")
            flops.append((name, twin, connections, group))
        return reconnect, flops

    # copy what has no equal in the released netlist, from the changed inputs back
    # A released net is taken over only where its layout net is proved equal to it, because repair may have
    # rewired a gate that kept its name, and such references are proved on a miter of the two netlists.
    for attempt in range(1, 7):
        new_cells = {}
        new_nets = {}
        reused = {}
        mapping = {}
        reconnect, flops = build_patch(new_cells, new_nets, reused, mapping)
        references = {}
        for new_net, (found, target) in reused.items():
            if target[0] == "pin":
                references[found] = layout.cells[target[1]][1][target[2]]
            elif target[0] == "net":
                references[found] = target[1]
        pending = [(old_net, layout_net_name) for old_net, layout_net_name in sorted(references.items())
                   if old_net not in layout_proved]
        if pending:
            miter = os.path.join(os.path.dirname(os.path.abspath(args.tcl)), f"layout_{attempt}")
            write_miter(miter + ".blif", (old, layout), functions, pending)
            proved_pairs = prove_miter(miter + ".blif", miter)
            for index, (old_net, _) in enumerate(pending):
                if f"differ_{index}" in proved_pairs:
                    layout_proved.add(old_net)
                else:
                    unusable.add(old_net)
        failed = [old_net for old_net, _ in pending if old_net in unusable]
        log(f"round {attempt}: {len(references)} released nets taken over, {len(pending) - len(failed)} newly proved "
            f"equal in the layout, {len(failed)} not")
        if not failed:
            break
    else:
        fail("the released nets that the patch takes over could not all be proved in six rounds")
    reused = {new_net: target for new_net, (found, target) in reused.items()}

    # sweep what only the replaced cones read
    replaced = {(name, pin) for name, pin, _ in reconnect}
    live_loads = {}
    for net, loads in layout.loads.items():
        live_loads[net] = [load for load in loads if load not in replaced]
    referenced = [t for _, (_, pins, _) in new_cells.items() for t in pins.values()]
    referenced += [t for _, _, t in reconnect]
    referenced += [t for _, _, connections, _ in flops for t in connections.values()]
    for target in referenced:
        if target[0] == "pin":
            net = layout.cells[target[1]][1][target[2]]
            live_loads.setdefault(net, []).append(("eco", "reference"))
        elif target[0] in ("net", "port"):
            live_loads.setdefault(target[1], []).append(("eco", "reference"))
    dead = {}
    changed_nets = {layout.cells[name][1][pin] for name, pin in replaced}
    queue = list(changed_nets)
    while queue:
        net = queue.pop()
        if net in layout.outputs or live_loads.get(net) or net not in layout.drivers:
            continue
        name, _ = layout.drivers[net]
        master, pins = layout.cells[name]
        if name in dead or SEQUENTIAL.match(master):
            continue
        outputs = [n for p, n in pins.items() if DIRECTIONS[master][p] == "OUTPUT"]
        if any(live_loads.get(n) or n in layout.outputs for n in outputs):
            continue
        reason = sorted({r for n in outputs for r in cone_owner(n, changed_nets, layout, dead, replaced)})
        dead[name] = (master, reason)
        for pin, pin_net in pins.items():
            if DIRECTIONS[master][pin] != "OUTPUT":
                live_loads[pin_net] = [load for load in live_loads.get(pin_net, []) if load[0] != name]
                queue.append(pin_net)

    # edit list for the layout session
    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by eco/cone_patch.py from the released and patched netlists\n")
        tcl.write(f"set eco_new_nets {{{' '.join(brace(n) for n in sorted(set(new_nets.values())))}}}\n")
        tcl.write("set eco_new_cells {\n")
        for cell, (master, pins, source) in sorted(new_cells.items()):
            tcl.write(f"  {{{brace(cell)} {master} {{{tcl_pins(pins)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_new_flops {\n")
        for name, twin, connections, group in flops:
            tcl.write(f"  {{{brace(name)} {twin} {{{tcl_pins(connections)}}} {{{' '.join(brace(g) for g in group)}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_reconnect {\n")
        for name, pin, target in reconnect:
            tcl.write(f"  {{{brace(name)} {pin} {tcl_ref(target)}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_removed {\n")
        for name in sorted(dead):
            tcl.write(f"  {brace(name)}\n")
        tcl.write("}\n")

    # report
    with open(args.report, "w") as report:
        report.write("# generated by eco/cone_patch.py\n")
        report.write(f"registers added {len(added_registers)}\n")
        for name, twin, _, group in flops:
            report.write(f"  add register {name} {twin} (clock shared with {len(group)} released flops)\n")
        report.write(f"registers with a changed cone {len(changed)}\n")
        for name, pins in changed:
            report.write(f"  change {name} {' '.join(pins)}\n")
        report.write(f"cells copied from the patched netlist {len(new_cells)}\n")
        for cell, (master, _, source) in sorted(new_cells.items()):
            report.write(f"  add {cell} {master} (patched netlist {source})\n")
        report.write(f"nets of the patched netlist found in the released layout {len(reused)}\n")
        report.write(f"cells removed {len(dead)}\n")
        for name, (master, reason) in sorted(dead.items()):
            report.write(f"  remove {name} {master}: read only by the replaced cone of {', '.join(reason)}\n")
    log(f"{len(new_cells)} cells copied, {len(reused)} nets reused, {len(dead)} cells swept, "
        f"{len(flops)} flops added, {len(reconnect)} register pins reconnected")
    log(f"wrote {args.tcl} and {args.report}")


def cone_owner(net, changed_nets, layout, dead, replaced):
    owners = set()
    for load_name, load_pin in layout.loads.get(net, []):
        if (load_name, load_pin) in replaced:
            owners.add(f"{load_name}/{load_pin}")
        elif load_name in dead:
            owners.update(dead[load_name][1])
    return owners


def brace(text):
    return "{" + text + "}"


def tcl_ref(target):
    return "{" + " ".join(brace(part) for part in target) + "}"


def tcl_pins(pins):
    return " ".join(f"{pin} {tcl_ref(target)}" for pin, target in sorted(pins.items()))


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
