#!/usr/bin/env python3
# Metal-only patch in spare cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_patch  # noqa: E402

# spare cell types that a patch may use, and the group's own cells that it never takes
SPARE_TYPES = ("SDFHx1", "NAND2x1", "NOR2x1", "INVx1", "AOI22x1", "OAI22x1", "XOR2x1", "XNOR2x1", "AND2x2",
               "OR2x2", "BUFx2", "HB2xp67", "TIEHIx1", "DLLx1")


def log(line):
    print(f"spare_patch: {line}", flush=True)


def fail(line):
    print(f"spare_patch: FAIL, {line}", flush=True)
    sys.exit(1)


def read_recipe(path):
    flops, gates, rewires = [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "flop":
                name, register, groups = words[1:4]
                pins = dict(w.split("=", 1) for w in words[4:])
                budget = pins.pop("budget", None)
                if sorted(pins) != ["CLK", "D", "QN", "SE", "SI"] or budget is None:
                    fail(f"{path}:{number}: a flop needs D, QN, CLK, SE, SI and the base register of its budget")
                flops.append({"name": name, "register": register, "groups": groups.split(","), "budget": budget,
                              "type": "SDFHx1", "pins": pins, "out": pins["QN"], "line": number})
            elif kind == "gate":
                out, cell, groups = words[1:4]
                pins = dict(w.split("=", 1) for w in words[4:])
                gates.append({"name": out, "type": cell, "groups": groups.split(","), "pins": pins, "out": out,
                              "line": number})
            elif kind == "rewire":
                target, net = words[1:3]
                cell, pin = target.rsplit("/", 1)
                rewires.append({"cell": cell, "pin": pin, "net": net, "line": number})
            else:
                fail(f"{path}:{number}: unknown line '{kind}'")
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    return flops, gates, rewires


def read_spares(path):
    groups, cells, ties = {}, {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group":
            groups[words[1]] = (float(words[3]), float(words[4]))
        elif words[0] == "tie":
            ties[words[1]] = words[2]
        elif words[0] == "cell":
            cells[words[1]] = {"group": words[2], "master": words[3], "x": float(words[4]), "y": float(words[5])}
        else:
            fail(f"{path}: unparsed line '{line.strip()}'")
    return groups, cells, ties


def read_places(path):
    places = {}
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def write_chains(path_in, path_out, flops, outputs, base, assigned, spares):
    header, chains, tail = [], [], []
    for line in open(path_in):
        words = line.split()
        if words and words[0] == "chain":
            chains.append([line.rstrip("\n"), []])
        elif words and words[0] in ("flop", "lockup") and chains:
            chains[-1][1].append(words)
        elif chains:
            tail.append(line.rstrip("\n"))
        else:
            header.append(line.rstrip("\n"))
    used = {assigned[flop["name"]] for flop in flops}
    pending = list(flops)
    while pending:
        placed = False
        for flop in list(pending):
            source = flop["pins"]["SI"]
            if source in outputs:
                after = assigned[outputs[source]["name"]]
            elif source in base.drivers:
                after = base.drivers[source][0]
            else:
                fail(f"scan input {source} of {flop['name']} has no driver")
            for chain in chains:
                names = [element[-1] for element in chain[1]]
                if after in names:
                    position = names.index(after)
                    previous = chain[1][position]
                    spare = assigned[flop["name"]]
                    chain[1].insert(position + 1, ["flop", "0", previous[2], previous[3], spares[spare]["master"],
                                                   spare])
                    pending.remove(flop)
                    placed = True
                    break
        if not placed:
            fail(f"no chain holds the scan source of {pending[0]['name']}")
    with open(path_out, "w") as stream:
        stream.write("\n".join(header) + "\n")
        for line, elements in chains:
            words = line.split()
            words[words.index("flops") + 1] = str(sum(1 for e in elements if e[0] == "flop"))
            stream.write(" ".join(words) + "\n")
            position = 0
            for element in elements:
                if element[0] == "flop":
                    element[1] = str(position)
                    position += 1
                stream.write(" ".join(element) + "\n")
        for line in tail:
            words = line.split()
            if words and words[0] == "spare" and words[-1] in used:
                continue
            stream.write(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base layout")
    parser.add_argument("--spares", required=True, help="spare list of the base")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's nets")
    parser.add_argument("--map", required=True, help="map of used spares, written")
    parser.add_argument("--tcl", required=True, help="edit list for the layout session, written")
    parser.add_argument("--nets", required=True, help="nets that the patch edits, written")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cones", required=True, help="changed registers of the miter, from eco/cone_patch.py")
    parser.add_argument("--chains-in", required=True, help="scan chains of the base")
    parser.add_argument("--chains-out", required=True, help="scan chains with the used spare flops, written")
    parser.add_argument("--endpoints", required=True, help="changed endpoints and their base references, written")
    args = parser.parse_args()

    cone_patch.DIRECTIONS.update(cone_patch.read_lef_directions(args.lef))
    flops, gates, rewires = read_recipe(args.recipe)
    cells = flops + gates
    log(f"{args.recipe}: {len(flops)} flops, {len(gates)} gates, {len(rewires)} rewired pins")
    base = cone_patch.Netlist(args.netlist, cone_patch.DIRECTIONS)
    synth = cone_patch.Netlist(args.synth, cone_patch.DIRECTIONS)
    groups, spares, ties = read_spares(args.spares)
    places = read_places(args.def_file)
    log(f"base: {len(base.cells)} cells, {len(spares)} spares in {len(groups)} groups, {len(places)} places")

    # check the recipe against the base and the patched netlist
    outputs = {}
    for cell in cells:
        if cell["type"] not in SPARE_TYPES:
            fail(f"line {cell['line']}: {cell['type']} is no spare cell type")
        if cell["out"] in outputs or cell["out"] in base.drivers or cell["out"] in base.inputs:
            fail(f"line {cell['line']}: net {cell['out']} already has a driver")
        outputs[cell["out"]] = cell
        for group in cell["groups"]:
            if group not in groups:
                fail(f"line {cell['line']}: no spare group {group}")
    for flop in flops:
        if flop["register"] not in synth.cells:
            fail(f"line {flop['line']}: the patched netlist has no register {flop['register']}")
        if flop["register"] in base.cells:
            fail(f"line {flop['line']}: register {flop['register']} is in the base already")
    tapped = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin == "QN" or net in outputs:
                continue
            if net not in base.drivers and net not in base.inputs:
                fail(f"line {cell['line']}: {net} is neither a patch net nor a driven net of the base")
            tapped.setdefault(net, []).append(f"{cell['name']}/{pin}")
    for rewire in rewires:
        if rewire["cell"] not in base.cells or rewire["pin"] not in base.cells[rewire["cell"]][1]:
            fail(f"line {rewire['line']}: the base has no pin {rewire['cell']}/{rewire['pin']}")
        if rewire["net"] not in outputs:
            fail(f"line {rewire['line']}: {rewire['net']} is not a net of the patch")
    loaded = {net for cell in cells for pin, net in cell["pins"].items() if pin != "QN"} | \
        {r["net"] for r in rewires}
    for net in outputs:
        if net not in loaded:
            fail(f"net {net} of the patch drives nothing")

    # The miter names the registers whose input cones changed. The recipe must implement exactly those: a spare
    # flop for each added register and a rewired input pin for each changed one.
    added, changed = set(), set()
    for line in open(args.cones):
        words = line.split()
        if len(words) >= 3 and words[0] == "add" and words[1] == "register":
            added.add(words[2])
        elif len(words) >= 3 and words[0] == "change":
            changed.add(f"{words[1]}/{words[2]}")
    if not added and not changed:
        fail(f"{args.cones} names no changed register")
    implemented = {flop["register"] for flop in flops}
    rewired = {f"{r['cell']}/{r['pin']}" for r in rewires if r["cell"] in synth.cells and
               cone_patch.SEQUENTIAL.match(synth.cells[r["cell"]][0]) and r["pin"] == "D"}
    if implemented != added:
        fail(f"the miter adds {sorted(added)}, the recipe's flops implement {sorted(implemented)}")
    if rewired != changed:
        fail(f"the miter changes {sorted(changed)}, the recipe rewires {sorted(rewired)}")
    log(f"miter: {len(added)} registers added and {len(changed)} register inputs changed, as the recipe has them")

    # anchor each cell at the base pins it reads or drives
    def base_place(cell_name):
        if cell_name not in places:
            fail(f"{cell_name} has no place in {args.def_file}")
        return places[cell_name]

    anchors = {cell["name"]: [] for cell in cells}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net in base.drivers:
                anchors[cell["name"]].append(base_place(base.drivers[net][0]))
    for rewire in rewires:
        anchors[outputs[rewire["net"]]["name"]].append(base_place(rewire["cell"]))
    neighbours = {cell["name"]: [] for cell in cells}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if net in outputs and pin != "QN" and outputs[net] is not cell:
                neighbours[cell["name"]].append(outputs[net]["name"])
                neighbours[outputs[net]["name"]].append(cell["name"])

    # assign each cell to the nearest free spare of its type in its groups, then refine with the patch's own wires
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def candidates(cell):
        return [name for name, spare in spares.items()
                if spare["group"] in cell["groups"] and spare["master"].split("_ASAP7")[0] == cell["type"]]

    def total_length(state):
        length = 0.0
        for cell in cells:
            here = (spares[state[cell["name"]]]["x"], spares[state[cell["name"]]]["y"])
            length += sum(distance(here, p) for p in anchors[cell["name"]])
            length += sum(distance(here, (spares[state[n]]["x"], spares[state[n]]["y"])) for n in neighbours[cell["name"]])
        return length

    # Two cells of one type can swap places from round to round, so the rounds stop on a state seen before and
    # keep the shortest one.
    assigned = {}
    seen = {}
    for round_number in range(12):
        taken = set()
        for cell in cells:
            points = list(anchors[cell["name"]])
            points += [(spares[assigned[n]]["x"], spares[assigned[n]]["y"]) for n in neighbours[cell["name"]]
                       if n in assigned]
            if not points:
                points = [groups[g] for g in cell["groups"]]
            free = [name for name in candidates(cell) if name not in taken]
            if not free:
                fail(f"line {cell['line']}: no free {cell['type']} left in {','.join(cell['groups'])}")
            best = min(free, key=lambda n: (sum(distance((spares[n]["x"], spares[n]["y"]), p) for p in points), n))
            assigned[cell["name"]] = best
            taken.add(best)
        state = tuple(sorted(assigned.items()))
        length = total_length(assigned)
        log(f"assignment round {round_number + 1}: {length:.1f} um of patch wire")
        if state in seen:
            break
        seen[state] = length
    assigned = dict(min(seen, key=lambda state: (seen[state], state)))
    log(f"assignment kept: {seen[tuple(sorted(assigned.items()))]:.1f} um")

    def net_name(net):
        return args.prefix + net if net in outputs else net

    # map of used spares
    with open(args.map, "w") as stream:
        stream.write("# used spare, group, cell, patch cell, kind (register or gate), register of the patched netlist or "
                     "output net\n")
        stream.write(f"# written by eco/spare_patch.py from {os.path.basename(args.recipe)}\n")
        for cell in cells:
            spare = assigned[cell["name"]]
            role = cell.get("register", net_name(cell["out"]))
            kind = "register" if "register" in cell else "gate"
            stream.write(f"{spare} {spares[spare]['group']} {spares[spare]['master']} {cell['name']} {kind} {role}\n")

    # edit list for the layout session
    def tcl(text):
        return "{" + text + "}"

    lines = ["# Patch edits, written by eco/spare_patch.py", "set block [ord::get_db_block]", "",
             "proc patch_net {name} {",
             "  set net [[ord::get_db_block] findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    set net [odb::dbNet_create [ord::get_db_block] $name]",
             "  }",
             "  return $net", "}", "",
             "proc patch_pin {inst_name pin net_name} {",
             "  set inst [[ord::get_db_block] findInst $inst_name]",
             "  if {$inst eq \"NULL\"} {",
             "    set inst [[ord::get_db_block] findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $inst_name]]",
             "  }",
             "  if {$inst eq \"NULL\"} {",
             "    error \"spare_patch: FAIL, no instance $inst_name\"",
             "  }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} {",
             "    error \"spare_patch: FAIL, no pin $inst_name/$pin\"",
             "  }",
             "  set old [$iterm getNet]",
             "  if {$old ne \"NULL\"} {",
             "    set held [$old isDoNotTouch]",
             "    $old setDoNotTouch 0",
             "    $iterm disconnect",
             "    $old setDoNotTouch $held",
             "  }",
             "  set net [patch_net $net_name]",
             "  set held [$net isDoNotTouch]",
             "  $net setDoNotTouch 0",
             "  $iterm connect $net",
             "  $net setDoNotTouch $held", "}", ""]
    for cell in cells:
        spare = assigned[cell["name"]]
        lines.append(f"# {cell['name']}")
        lines.append(f"[$block findInst {tcl(spare)}] setDoNotTouch 0")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"patch_pin {tcl(spare)} {pin} {tcl(net_name(net))}")
        if "register" not in cell:
            outputs_of = [p for p, d in cone_patch.DIRECTIONS[spares[spare]["master"]].items() if d == "OUTPUT"]
            if len(outputs_of) != 1:
                fail(f"{spares[spare]['master']} has {len(outputs_of)} outputs")
            lines.append(f"patch_pin {tcl(spare)} {outputs_of[0]} {tcl(net_name(cell['out']))}")
    for rewire in rewires:
        lines.append(f"patch_pin {tcl(rewire['cell'])} {rewire['pin']} {tcl(net_name(rewire['net']))}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # nets that the patch edits
    edited = {}
    for net, pins in tapped.items():
        edited[net] = "tapped"
    for rewire in rewires:
        edited.setdefault(base.cells[rewire["cell"]][1][rewire["pin"]], "loses a rewired pin")
    for group in sorted({spares[s]["group"] for s in assigned.values()}):
        edited[ties[group]] = "tie net of a used group"
    for net in outputs:
        edited[args.prefix + net] = "new"
    with open(args.nets, "w") as stream:
        for net, reason in sorted(edited.items()):
            stream.write(f"{net} {reason}\n")

    # changed endpoints, each with the base pin whose slack gives its budget
    with open(args.endpoints, "w") as stream:
        stream.write("# endpoint, base pin of its budget, kind; written by eco/spare_patch.py\n")
        for flop in flops:
            if flop["budget"] not in base.cells:
                fail(f"line {flop['line']}: budget register {flop['budget']} is not in the base")
            stream.write(f"{assigned[flop['name']]}/D {flop['budget']}/D added\n")
            stream.write(f"{assigned[flop['name']]}/SI - scan\n")
        for rewire in rewires:
            kind = "scan" if rewire["pin"] == "SI" else "changed"
            stream.write(f"{rewire['cell']}/{rewire['pin']} {rewire['cell']}/{rewire['pin']} {kind}\n")

    # scan chains: each used spare flop follows the flop that drives its scan input
    write_chains(args.chains_in, args.chains_out, flops, outputs, base, assigned, spares)

    # report
    with open(args.report, "w") as stream:
        stream.write("# generated by eco/spare_patch.py\n")
        stream.write(f"used spares {len(cells)} ({len(flops)} flops, {len(gates)} gates) in "
                     f"{len({spares[s]['group'] for s in assigned.values()})} groups\n")
        stream.write("  spare                 group  cell      patch cell           wire to anchors um\n")
        total = 0.0
        for cell in cells:
            spare = assigned[cell["name"]]
            here = (spares[spare]["x"], spares[spare]["y"])
            points = anchors[cell["name"]] + [(spares[assigned[n]]["x"], spares[assigned[n]]["y"])
                                              for n in neighbours[cell["name"]]]
            length = sum(distance(here, p) for p in points)
            total += length
            stream.write(f"  {spare:<21} {spares[spare]['group']:<6} {cell['type']:<9} {cell['name']:<20} "
                         f"{length:8.1f}\n")
        stream.write(f"  Manhattan length of the patch's connections, each counted from both ends: {total:.1f} um\n")
        stream.write(f"tapped base nets {len(tapped)}\n")
        for net, pins in sorted(tapped.items()):
            stream.write(f"  {net} +{len(pins)} pins: {' '.join(pins)}\n")
        stream.write(f"rewired base pins {len(rewires)}\n")
        for rewire in rewires:
            old = base.cells[rewire['cell']][1][rewire['pin']]
            stream.write(f"  {rewire['cell']}/{rewire['pin']}: {old} -> {net_name(rewire['net'])}\n")
        counts = {}
        for reason in edited.values():
            counts[reason] = counts.get(reason, 0) + 1
        stream.write(f"nets edited {len(edited)}: " + ", ".join(f"{n} {r}" for r, n in sorted(counts.items())) + "\n")
    log(f"{len(cells)} spares used in {len({spares[s]['group'] for s in assigned.values()})} groups, "
        f"{len(tapped)} base nets tapped, {len(edited)} nets edited")
    log(f"wrote {args.map}, {args.tcl}, {args.nets} and {args.report}")


if __name__ == "__main__":
    main()
