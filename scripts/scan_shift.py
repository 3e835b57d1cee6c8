#!/usr/bin/env python3
# Scan shift simulation of the stitched netlist

import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 8
WALK_BITS = 600
RANDOM_BITS = 1200
SEED = 7


def say(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    excluded = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 8 and fields[4] == "flops" and fields[6] == "lockups":
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "flops": int(fields[5]), "lockups": int(fields[7]), "elements": []})
        elif fields[0] in ("flop", "lockup") and len(fields) == 6 and chains:
            chains[-1]["elements"].append({"kind": fields[0], "clock": fields[2], "edge": fields[3],
                                           "master": fields[4], "instance": fields[5]})
        elif fields[0] == "excluded" and len(fields) == 3:
            excluded.append({"master": fields[1], "instance": fields[2]})
        elif fields[0] == "spare" and len(fields) == 3 and fields[2].startswith("spare_"):
            excluded.append({"master": fields[1], "instance": fields[2]})
        else:
            fail(f"{path}:{number} is not a chain, flop, lockup, excluded or spare line: {line.strip()}")
    return chains, excluded


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(path.read_text()):
        if match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances


def read_outputs(models):
    outputs = {"fakeregfile_128x64": {"rdata_out"}}
    module = None
    for line in models.open():
        match = re.match(r"^module (\S+?)\s*\(", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
        match = re.match(r"^\s*output\s+(?:reg\s+)?(\w+)", line)
        if match and module:
            outputs[module].add(match.group(1))
    return outputs


def trace_back(net, drivers, instances):
    # Step back through the buffers and inverters that repair and hold fixing put on a scan path
    inverters = 0
    for _ in range(64):
        driver = drivers.get(net)
        if not driver:
            return net, inverters
        master, pins = instances[driver[0]]
        if re.match(r"(BUF|HB|INV|CKINV)", master) and "A" in pins:
            inverters += master.startswith(("INV", "CKINV"))
            net = pins["A"]
            continue
        return driver[0], inverters
    return net, inverters


def check_order(chain, instances, drivers):
    # Compare the source of each scan input with the element before it in the list
    expected = chain["scan_in"]
    inverters = 0
    for position, element in enumerate(chain["elements"] + [None]):
        if element is None:
            name = chain["scan_out"]
            net = name
        else:
            name = element["instance"]
            net = instances[name][1].get("SI" if element["kind"] == "flop" else "D", "")
        found, added = trace_back(net, drivers, instances)
        if found != expected:
            return f"position {position} ({name}) is fed by {found}, not by {expected}"
        inverters += added
        expected = name
    if inverters % 2:
        return f"the scan path holds {inverters} inverters besides the flops"
    return None


def rename_clashes(source, target):
    declared = set()
    for line in source.open():
        match = re.match(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", line)
        if match:
            declared.add(match.group(1))
    renamed = 0
    pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()")
    with source.open() as reader, target.open("w") as writer:
        for line in reader:
            match = pattern.match(line)
            if match and match.group(2) in declared and not line.lstrip().startswith("module"):
                line = f"{match.group(1)}{match.group(2)}_instance{match.group(3)}{line[match.end():]}"
                renamed += 1
            writer.write(line)
    return renamed


def bit_port(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def inverting_masters(models):
    inverting = set()
    module = None
    for line in models.open():
        match = re.match(r"^module (\S+?)\(", line)
        if match:
            module = match.group(1)
        elif module and re.match(r"^\s*output QN;", line):
            inverting.add(module)
    return inverting


def chain_pattern(index, rng):
    # Walk a one, then a zero, with growing gaps so that no shift of the stream matches itself
    walk = []
    gap = 1 + index
    while len(walk) < WALK_BITS:
        walk += [1] + [0] * gap
        gap += 1
    walk = walk[:WALK_BITS // 2]
    walk += [1 - bit for bit in walk]
    return walk + [rng.randint(0, 1) for _ in range(RANDOM_BITS)]


def find_delay(sent, received, limit):
    for delay in range(limit):
        for invert in (0, 1):
            window = range(delay, len(received))
            if all(received[cycle] == sent[cycle - delay] ^ invert for cycle in window):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sram-model", default=str(ROOT / "sim" / "fakeregfile_128x64.sv"))
    parser.add_argument("--bench", default=str(ROOT / "tests" / "scan" / "scan_shift_tb.sv"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compiler", default="verilator", help="command that builds the netlist with Verilator's options")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    chain_file = Path(arguments.chains)
    work = Path(arguments.work)
    for path in (netlist, chain_file, Path(arguments.sram_model), Path(arguments.bench)):
        if not path.is_file():
            fail(f"{path} is missing")
    compiler = arguments.compiler.split()
    if not shutil.which(compiler[0]) or not shutil.which("yosys"):
        fail(f"{compiler[0]} or yosys is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    say(f"netlist {netlist} ({time.ctime(netlist.stat().st_mtime)})")
    say(f"chains {chain_file} ({time.ctime(chain_file.stat().st_mtime)})")

    # Read the chain list
    chains, excluded = read_chains(chain_file)
    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} chains in {chain_file}, expected {CHAIN_COUNT}")
    for chain in chains:
        flops = sum(element["kind"] == "flop" for element in chain["elements"])
        lockups = len(chain["elements"]) - flops
        if (flops, lockups) != (chain["flops"], chain["lockups"]):
            fail(f"chain {chain['index']} lists {flops} flops and {lockups} lockups against its header")
        if bit_port(chain["scan_in"])[0] != "scan_in" or bit_port(chain["scan_out"])[0] != "scan_out":
            fail(f"chain {chain['index']} has ports {chain['scan_in']} and {chain['scan_out']}")
    ports = sorted(bit_port(chain["scan_in"])[1] for chain in chains)
    if ports != list(range(CHAIN_COUNT)) or sorted(bit_port(c["scan_out"])[1] for c in chains) != ports:
        fail("the chains do not use scan_in[7:0] and scan_out[7:0] once each")

    # Match the chain elements with the netlist
    say("reading the netlist instances")
    instances = read_instances(netlist)
    for chain in chains:
        for element in chain["elements"]:
            master = instances.get(element["instance"], (None,))[0]
            if master != element["master"]:
                fail(f"chain {chain['index']} element {element['instance']} is {master or 'absent'} in the netlist, "
                     f"not {element['master']}")
    for element in excluded:
        if instances.get(element["instance"], (None,))[0] != element["master"]:
            fail(f"excluded flop {element['instance']} is not a {element['master']} in the netlist")
    say(f"{sum(len(c['elements']) for c in chains)} chain elements and {len(excluded)} excluded flops found "
        f"among {len(instances)} instances")

    # Build the cell models
    models = work / "cells.v"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_models.py"), "--out", str(models)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr[-2000:])
        fail("the cell models could not be built")
    inverting = inverting_masters(models)
    modelled = set(re.findall(r"^module (\S+?)\s*\(", models.read_text(), re.M)) | {"fakeregfile_128x64"}
    missing = sorted({master for master, _ in instances.values()} - modelled)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")

    # Follow each chain through the netlist
    outputs = read_outputs(models)
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin in outputs.get(master, ()):
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (instance, pin)
    broken = 0
    for chain in chains:
        fault = check_order(chain, instances, drivers)
        if fault:
            broken += 1
            say(f"chain {chain['index']}: the netlist differs from the list at {fault}")
    if broken:
        say(f"{broken} chains differ from the list, shifting all the same")
    else:
        say("every chain is connected in the order of the list")

    # Work out each chain's length and polarity
    for chain in chains:
        chain["length"] = chain["flops"]
        chain["invert"] = sum(element["master"] in inverting for element in chain["elements"]) % 2
        say(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, {chain['flops']} flops, "
            f"{chain['lockups']} lockups, {'inverted' if chain['invert'] else 'true'}")
    longest = max(chain["length"] for chain in chains)

    # Write the stimulus
    rng = random.Random(SEED)
    streams = {}
    for chain in chains:
        streams[bit_port(chain["scan_in"])[1]] = chain_pattern(chain["index"], rng)
    cycles = len(streams[0]) + longest + 16
    for stream in streams.values():
        stream += [rng.randint(0, 1) for _ in range(cycles - len(stream))]
    pattern_file = work / "pattern.hex"
    response_file = work / "response.hex"
    with pattern_file.open("w") as writer:
        for cycle in range(cycles):
            writer.write(f"{sum(streams[bit][cycle] << bit for bit in range(CHAIN_COUNT)):02x}\n")
    say(f"{cycles} shift cycles of walking and random data")

    # Rename instances that share a net's name
    # The stitched netlist gives scan buffers and lockups the name of the net they drive, which
    # Verilog forbids and the simulator's compiler refuses, so the simulated copy renames them.
    simulated = work / "netlist.v"
    renamed = rename_clashes(netlist, simulated)
    say(f"{renamed} instances renamed in {simulated}, because they share a net's name")

    # Compile the netlist
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = compiler + ["--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "--Mdir", str(objects), "-o", "scan_shift_tb", "-CFLAGS", "-O1", "--output-split", "20000",
               arguments.bench, arguments.sram_model, str(models), str(simulated)]
    say(f"compiling, log in {work / 'compile.log'}")
    start = time.time()
    with open(work / "compile.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (objects / "scan_shift_tb").exists():
        fail(f"the simulator build failed, see {work / 'compile.log'}")
    say(f"compiled in {time.time() - start:.0f} s")

    # Shift
    response_file.unlink(missing_ok=True)
    say(f"shifting, log in {work / 'run.log'}")
    start = time.time()
    with open(work / "run.log", "w") as log:
        status = subprocess.run([str(objects / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+11",
                                 f"+pattern={pattern_file}", f"+response={response_file}", f"+cycles={cycles}"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not response_file.exists():
        fail(f"the simulation stopped with status {status}, see {work / 'run.log'}")
    words = response_file.read_text().split()
    if len(words) != cycles:
        fail(f"{len(words)} responses for {cycles} shift cycles")
    say(f"shifted in {time.time() - start:.0f} s")

    # Compare each chain's output with its input
    # A word applied before clock pulse k has passed a chain of L flops after pulse k + L - 1.
    received_words = [int(word, 16) for word in words]
    failures = 0
    for chain in chains:
        sent = streams[bit_port(chain["scan_in"])[1]]
        received = [(word >> bit_port(chain["scan_out"])[1]) & 1 for word in received_words]
        delay = chain["length"] - 1
        errors = [cycle for cycle in range(delay, cycles) if received[cycle] != sent[cycle - delay] ^ chain["invert"]]
        if not errors:
            say(f"chain {chain['index']}: {cycles - delay} bits returned after {chain['length']} clocks")
            continue
        failures += 1
        found = find_delay(sent, received, longest + 16)
        if found:
            seen = f"the data returns after {found[0] + 1} clocks, {'inverted' if found[1] else 'true'}"
        else:
            seen = "the data never returns whole"
        say(f"chain {chain['index']}: {len(errors)} of {cycles - delay} bits wrong, first at cycle {errors[0]}, "
            f"{seen}, expected {chain['length']} clocks, {'inverted' if chain['invert'] else 'true'}")

    if failures or broken:
        fail(f"{failures} of {len(chains)} chains do not shift and {broken} differ from the list")
    say(f"PASS, {len(chains)} chains of {min(c['length'] for c in chains)} to {longest} flops shift {netlist.name}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check stopped on {type(error).__name__}: {error}")
