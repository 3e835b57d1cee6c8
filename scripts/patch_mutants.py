#!/usr/bin/env python3
# Mutants on the lines of an RTL patch

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

LOGIC_OPERATORS = ("&&", "||", "&", "|", "^")
COMPARISON_INVERSE = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
PRECEDENCE = {"||": 1, "&&": 2, "|": 3, "^": 4, "&": 5, "==": 6, "!=": 6, "<": 7, "<=": 7, ">": 7, ">=": 7,
              "<<": 8, ">>": 8, "+": 9, "-": 9, "*": 10}
UNARY_OPERATORS = ("~", "!", "&", "|", "^", "-")
TOKEN = re.compile(r"\s*(?:(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(?P<name>[A-Za-z_][\w$]*)"
                   r"|(?P<operator>&&|\|\||==|!=|<=|>=|<<|>>|[~!&|^<>+\-*(){}\[\]:,]))")
STATEMENT = re.compile(r"^(?P<indent>\s*)(?:assign\s+|(?P<label>\w+)\s*:\s*)?(?P<target>\w+)\s*"
                       r"(?P<assign><=|=)\s*(?P<rhs>.*?)\s*;\s*$")
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:localparam\s+)?logic\s*"
                         r"(?P<ranges>(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)*)(?P<name>\w+)")
RESET_BRANCH = re.compile(r"^(?:end\s+else\s+)?if\s*\(\s*!\s*\w*rst\w*\s*\)")
INSTANCE = re.compile(r"^\s*(?P<module>\w+)\s+(?:#\s*\(.*\)\s*)?(?P<instance>\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(?P<port>\w+)\s*\((?P<expression>.*)\)\s*,?\s*$")
PORT = re.compile(r"\b(?P<direction>input|output|inout)\b[^;,)]*?(?P<name>\w+)\s*(?=[,)]|$)")
KINDS = ("operand stuck at 0", "operand stuck at 1", "operand inverted", "comparison inverted",
         "next state inverted", "reset inverted", "reset removed", "bit swapped", "connection stuck at 0",
         "connection stuck at 1", "connection inverted")
STATUSES_PASSING = ("caught", "equivalent")

print_lock = threading.Lock()


def log(line):
    with print_lock:
        print(f"patch_mutants: {line}", flush=True)


def fail(line):
    log(f"FAIL, {line}")
    sys.exit(1)


# Expression trees of one statement

@dataclass
class Node:
    kind: str
    start: int
    end: int
    operator: str = ""
    children: list = field(default_factory=list)
    name: str = ""
    select: tuple = None


class Parser:
    def __init__(self, text, start, end):
        self.text = text
        self.tokens = []
        position = start
        while text[position:end].strip():
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read '{text[position:].strip()}'")
            kind = match.lastgroup
            self.tokens.append((kind, match.group(kind), match.start(kind), match.end(kind)))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, len(self.text),
                                                                                len(self.text))

    def take(self, value):
        token = self.peek()
        if token[1] != value:
            raise ValueError(f"expected '{value}' at '{self.text[token[2]:].strip()}'")
        self.index += 1
        return token

    def whole(self):
        node = self.expression()
        if self.index != len(self.tokens):
            raise ValueError(f"unparsed '{self.text[self.peek()[2]:].strip()}'")
        return node

    def expression(self, minimum=1):
        left = self.unary()
        while True:
            token = self.peek()
            if token[0] != "operator" or token[1] not in PRECEDENCE or PRECEDENCE[token[1]] < minimum:
                return left
            self.index += 1
            right = self.expression(PRECEDENCE[token[1]] + 1)
            left = Node("binary", left.start, right.end, token[1], [left, right])

    def unary(self):
        token = self.peek()
        if token[0] == "operator" and token[1] in UNARY_OPERATORS:
            self.index += 1
            operand = self.unary()
            return Node("unary", token[2], operand.end, token[1], [operand])
        if token[1] == "(":
            self.index += 1
            inner = self.expression()
            close = self.take(")")
            return Node("paren", token[2], close[3], children=[inner])
        if token[1] == "{":
            self.index += 1
            items = [self.expression()]
            while self.peek()[1] == ",":
                self.index += 1
                items.append(self.expression())
            close = self.take("}")
            return Node("concat", token[2], close[3], children=items)
        if token[0] in ("name", "number"):
            self.index += 1
            node = Node("primary", token[2], token[3], name=token[1])
            while self.peek()[1] == "[":
                self.index += 1
                high = self.expression()
                low = None
                if self.peek()[1] == ":":
                    self.index += 1
                    low = self.expression()
                node.end = self.take("]")[3]
                node.select = (high, low)
            return node
        raise ValueError(f"cannot parse '{self.text[token[2]:].strip()}'")


def walk(node):
    yield node
    for child in node.children:
        yield from walk(child)


def width(node, text, widths):
    if node.kind == "primary":
        if node.select:
            high, low = node.select
            if low is None:
                return 1
            return abs(int(text[high.start:high.end]) - int(text[low.start:low.end])) + 1
        if "'" in node.name:
            return int(node.name.split("'")[0])
        if node.name.isdigit():
            return 32
        if node.name not in widths:
            raise ValueError(f"no declaration of {node.name}")
        return widths[node.name]
    if node.kind == "concat":
        return sum(width(item, text, widths) for item in node.children)
    if node.kind == "paren":
        return width(node.children[0], text, widths)
    if node.kind == "unary":
        return width(node.children[0], text, widths) if node.operator in ("~", "-") else 1
    if node.operator in ("&&", "||") or node.operator in COMPARISON_INVERSE:
        return 1
    return max(width(child, text, widths) for child in node.children)


# Source lines and the lines that a patch adds

def strip_comment(line):
    return line.split("//", 1)[0].rstrip()


def declared_widths(lines):
    widths = {}
    for line in lines:
        match = DECLARATION.match(strip_comment(line))
        if match:
            size = 1
            for high, low in re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", match.group("ranges")):
                size *= abs(int(high) - int(low)) + 1
            widths[match.group("name")] = size
    return widths


def added_lines(patch_path):
    added = {}
    removed = {}
    current = None
    new_line = 0
    for line in Path(patch_path).read_text().splitlines():
        if line.startswith("+++ "):
            current = line[4:].split("\t")[0].split("/", 1)[1]
            added.setdefault(current, {})
            removed.setdefault(current, [])
        elif line.startswith("@@"):
            new_line = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", line).group(1))
        elif current is None or line.startswith("--- ") or line.startswith("diff "):
            continue
        elif line.startswith("+"):
            added[current][new_line] = line[1:]
            new_line += 1
        elif line.startswith("-"):
            removed[current].append(line[1:])
        elif line.startswith(" ") or line == "":
            new_line += 1
    return added, removed


def new_bits(added, removed):
    # Take the new bits from the declarations that the patch widens
    bits = set()
    for path, lines in added.items():
        old = declared_widths(removed[path])
        for name, size in declared_widths(lines.values()).items():
            if name in old and size > old[name]:
                bits.update(range(old[name], size))
    return sorted(bits)


@dataclass
class Statement:
    path: str
    number: int
    origin: str
    indent: str
    target: str
    assign: str
    rhs_start: int
    tree: Node
    reset: bool
    register: bool
    block: int


def line_contexts(lines):
    # Track begin and end to find the reset branch and the always block of each line
    stack = []
    block = -1
    previous = ""
    contexts = []
    for line in lines:
        code = strip_comment(line).strip()
        innermost = stack[-1] if stack else ""
        reset = bool(RESET_BRANCH.match(innermost)) or (bool(RESET_BRANCH.match(previous))
                                                         and not previous.endswith("begin"))
        kind = stack[0].split()[0] if stack else ""
        contexts.append((reset, kind, block))
        if code.startswith("always"):
            block += 1
        for word in re.findall(r"\b(begin|end)\b", code):
            if word == "begin":
                stack.append(code)
            elif stack:
                stack.pop()
        if code:
            previous = code
    return contexts


def read_statement(path, number, line, context, origin):
    code = strip_comment(line)
    match = STATEMENT.match(code)
    if not match:
        return None
    reset, kind, block = context
    try:
        tree = Parser(code, match.start("rhs"), match.end("rhs")).whole()
    except ValueError as error:
        fail(f"{path}:{number}: {error}")
    register = match.group("assign") == "<=" and kind == "always_ff"
    return Statement(path, number, origin, match.group("indent"), match.group("target"), match.group("assign"),
                     match.start("rhs"), tree, reset, register, block)


def statements_in_scope(source, added):
    statements = []
    for path, lines_added in added.items():
        lines = (source / path).read_text().splitlines()
        contexts = line_contexts(lines)
        for number, text in lines_added.items():
            if number > len(lines) or lines[number - 1].rstrip() != text.rstrip():
                fail(f"{source / path}:{number} does not hold the patch's line '{text.strip()}', "
                     "so the copy is not the patched one")
        new_signals = {match.group("name") for text in lines_added.values()
                       for match in [DECLARATION.match(strip_comment(text))] if match}

        # Take every statement on an added line
        for number in sorted(lines_added):
            statement = read_statement(path, number, lines[number - 1], contexts[number - 1], "added")
            if statement:
                statements.append(statement)

        # Take the registers that load from a signal declared on an added line, with their resets
        loads = []
        for index, line in enumerate(lines):
            match = STATEMENT.match(strip_comment(line))
            reset, kind, block = contexts[index]
            if index + 1 in lines_added or not match or reset or kind != "always_ff" or match.group("assign") != "<=":
                continue
            if set(re.findall(r"[A-Za-z_]\w*", match.group("rhs"))) & new_signals:
                loads.append(read_statement(path, index + 1, line, contexts[index], "fan-out"))
        for load in loads:
            for index, line in enumerate(lines):
                match = STATEMENT.match(strip_comment(line))
                reset, kind, block = contexts[index]
                if index + 1 in lines_added or not match or not reset or block != load.block:
                    continue
                if match.group("target") == load.target:
                    statements.append(read_statement(path, index + 1, line, contexts[index], "fan-out"))
            statements.append(load)
    return statements


# Faults of one statement

@dataclass
class Mutant:
    number: int
    path: str
    line: int
    origin: str
    kind: str
    fault: str
    text: str
    status: str = ""
    caught_by: list = field(default_factory=list)
    message: str = ""
    seconds: float = 0.0
    bench: list = None
    checks: str = None
    extra: bool = True

    @property
    def key(self):
        return f"{Path(self.path).name}:{self.line} {self.fault}"


def hex_literal(size, value):
    return f"{size}'h{value:X}"


def bit_faults(text, size, bit):
    if size == 1:
        return [("operand stuck at 0", "stuck at 0", "1'b0"), ("operand stuck at 1", "stuck at 1", "1'b1"),
                ("operand inverted", "inverted", f"~{text}")]
    mask = 1 << bit
    everything = (1 << size) - 1
    return [("operand stuck at 0", f"bit {bit} stuck at 0", f"({text} & {hex_literal(size, everything & ~mask)})"),
            ("operand stuck at 1", f"bit {bit} stuck at 1", f"({text} | {hex_literal(size, mask)})"),
            ("operand inverted", f"bit {bit} inverted", f"({text} ^ {hex_literal(size, mask)})")]


def inverted(text, size, bit):
    if size == 1:
        return "inverted", f"~{text}"
    return f"bit {bit} inverted", f"({text} ^ {hex_literal(size, 1 << bit)})"


def swapped(text, size, bit, neighbour):
    high = 1 << max(bit, neighbour)
    low = 1 << min(bit, neighbour)
    keep = ((1 << size) - 1) & ~(high | low)
    return (f"(({text} & {hex_literal(size, keep)}) | (({text} >> 1) & {hex_literal(size, low)}) "
            f"| (({text} << 1) & {hex_literal(size, high)}))")


def statement_faults(statement, line, widths, bit):
    def splice(node, replacement):
        return line[:node.start] + replacement + line[node.end:]

    def source(node):
        text = line[node.start:node.end]
        return f"({text})" if node.kind in ("binary", "unary") else text

    tree = statement.tree
    size = width(tree, line, widths)
    target = statement.target
    faults = []
    if bit is None and any(width(node, line, widths) > 1 for node in walk(tree) if node.kind != "paren"):
        raise ValueError("a vector on a line of a patch that widens no declaration, so no bit to fault")

    # Reset value
    if statement.reset:
        what, text = inverted(source(tree), size, bit)
        faults.append(("reset inverted", f"{target} reset {what}", splice(tree, text)))
        faults.append(("reset removed", f"{target} reset removed", statement.indent + ";"))
        return faults

    # Operands of logic operators and comparisons
    for node in walk(tree):
        if node.kind != "binary":
            continue
        if node.operator in LOGIC_OPERATORS:
            for operand in node.children:
                bare = " ".join(line[operand.start:operand.end].split())
                for kind, what, text in bit_faults(source(operand), width(operand, line, widths), bit):
                    faults.append((kind, f"{bare} of {node.operator} {what}",
                                   splice(operand, text)))
        elif node.operator in COMPARISON_INVERSE:
            left, right = node.children
            inverse = COMPARISON_INVERSE[node.operator]
            faults.append(("comparison inverted", f"{node.operator} inverted to {inverse}",
                           line[:left.end] + line[left.end:right.start].replace(node.operator, inverse, 1)
                           + line[right.start:]))

    # Next state of a register
    if statement.register or (statement.assign == "=" and target.endswith("_next")):
        what, text = inverted(source(tree), size, bit)
        faults.append(("next state inverted", f"{target} next state {what}", splice(tree, text)))

    # Bit of a read or enable select
    if bit is not None and (target.endswith("read_value") or "enable" in target):
        label = f"read {statement_label(line)}" if target.endswith("read_value") else f"{target} load"
        for neighbour in (bit - 1, bit + 1):
            if 0 <= neighbour < size and size > bit:
                faults.append(("bit swapped", f"{label} bit {bit} swapped with bit {neighbour}",
                               splice(tree, swapped(source(tree), size, bit, neighbour))))
    return faults


def statement_label(line):
    match = STATEMENT.match(strip_comment(line))
    return match.group("label") or match.group("target")


def port_directions(module, paths):
    # Read the port list of a module from the first file that declares it
    for path in paths:
        text = "\n".join(strip_comment(line) for line in Path(path).read_text().splitlines())
        match = re.search(rf"\bmodule\s+{module}\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((?P<ports>.*?)\);",
                          text, re.S)
        if match:
            return {port.group("name"): port.group("direction") for port in PORT.finditer(match.group("ports"))}
    return None


def connection_faults(source, added, module_files):
    # Fault each input connection on an added line as a whole: stuck at 0, stuck at 1 and inverted
    faults = []
    for path, lines_added in added.items():
        lines = (source / path).read_text().splitlines()
        widths = declared_widths(lines)
        instance = None
        for number, line in enumerate(lines, start=1):
            code = strip_comment(line)
            header = INSTANCE.match(code)
            if header and header.group("module") not in ("module", "if", "for", "case"):
                instance = header
            elif code.strip().startswith(");"):
                instance = None
            connection = CONNECTION.match(code)
            if not connection or instance is None or number not in lines_added:
                continue
            directions = port_directions(instance.group("module"), module_files)
            if directions is None:
                fail(f"{path}:{number}: no file declares module {instance.group('module')}")
            port = connection.group("port")
            if port not in directions:
                fail(f"{path}:{number}: module {instance.group('module')} has no port {port}")
            if directions[port] != "input":
                continue
            start, end = connection.start("expression"), connection.end("expression")
            try:
                tree = Parser(code, start, end).whole()
                size = width(tree, code, widths)
            except ValueError as error:
                fail(f"{path}:{number}: {error}")
            if size != 1:
                fail(f"{path}:{number}: the connection of {port} is {size} bits wide, and only single bits "
                     "are faulted")
            text = code[start:end]
            operand = f"({text})" if tree.kind in ("binary", "unary") else text
            name = f"{instance.group('instance')}.{port}"
            for kind, what, replacement in (("connection stuck at 0", "stuck at 0", "1'b0"),
                                            ("connection stuck at 1", "stuck at 1", "1'b1"),
                                            ("connection inverted", "inverted", f"~{operand}")):
                faults.append((path, number, kind, f"{name} {what}", line[:start] + replacement + line[end:]))
    return faults


def draw(source, patch, connections=False, module_files=()):
    added, removed = added_lines(patch)
    if not any(added.values()):
        fail(f"{patch} adds no line")
    bits = new_bits(added, removed)
    if len(bits) == 1:
        bit = bits[0]
    elif not bits and connections:
        bit = None
    else:
        fail(f"{patch} widens no declaration by exactly one bit (new bits {bits})")
    statements = statements_in_scope(source, added)
    mutants = []
    for statement in statements:
        lines = (source / statement.path).read_text().splitlines()
        widths = declared_widths(lines)
        line = lines[statement.number - 1]
        try:
            faults = statement_faults(statement, line, widths, bit)
        except ValueError as error:
            fail(f"{statement.path}:{statement.number}: {error}")
        for kind, fault, text in faults:
            mutants.append(Mutant(len(mutants) + 1, statement.path, statement.number, statement.origin, kind, fault,
                                  text))
    if connections:
        for path, number, kind, fault, text in connection_faults(source, added, module_files):
            mutants.append(Mutant(len(mutants) + 1, path, number, "added", kind, fault, text))
    if not mutants:
        fail(f"{patch} gives no mutant")
    return mutants, bit, sum(len(lines) for lines in added.values())


# Copies, runs and verdicts

def selected_runs(design, pattern):
    runs = design["bench"]["plusargs"]
    chosen = [run for run in runs if re.search(pattern, re.search(r"\+test=(\S+)", run).group(1))]
    if not chosen:
        fail(f"no run of the design file names a test that matches '{pattern}'")
    return runs, chosen


def run_name(plusargs):
    # the log name that tb/bench.mk gives a run
    return re.sub(r" \+", ",", plusargs[1:] if plusargs.startswith("+") else plusargs)


def make_copy(mutant, source, source_files, out, design, runs, root):
    folder = out / f"{mutant.number:03d}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    prefix = str(source) + "/"
    copied = []
    for path in source_files:
        relative = path[len(prefix):] if path.startswith(prefix) else None
        if relative is None:
            fail(f"{path} of the files list is not under {source}")
        target = folder / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        text = (root / path).read_text()
        if mutant.text is not None and relative == mutant.path:
            lines = text.split("\n")
            lines[mutant.line - 1] = mutant.text
            text = "\n".join(lines)
        target.write_text(text)
        copied.append(str(target))
    (folder / "files.f").write_text("\n".join(copied) + "\n")
    mutated = json.loads(json.dumps(design))
    mutated["files"] = [str(folder / path[len(prefix):]) if path.startswith(prefix) else path
                        for path in design["files"]]
    mutated["bench"]["plusargs"] = runs
    if mutant.bench:
        mutated["bench"]["files"] = mutant.bench
    (folder / "design.json").write_text(json.dumps(mutated, indent=2) + "\n")
    original = (root / source / mutant.path).read_text()
    changed = (folder / mutant.path).read_text() != original
    return folder, changed


def judge_run(log_path):
    if not log_path.exists():
        return "not run", "no log"
    text = log_path.read_text(errors="replace")
    failures = [line for line in text.splitlines()
                if line.startswith("BENCH FAIL") or "Assertion failed" in line]
    if failures:
        if "watchdog:" in failures[0]:
            return "timed out", failures[0]
        return "caught", failures[0]
    if any(line.startswith("BENCH PASS") for line in text.splitlines()) and "%Error" not in text:
        return "passed", ""
    lines = [line for line in text.splitlines() if line.strip()]
    return "crashed", lines[-1] if lines else "empty log"


def bench_command(make, design, files, bench, checks, top=None):
    command = [make, "--no-print-directory", f"BENCH_DESIGN={design}", f"BENCH_RTL_LIST={files}",
               f"BENCH_DIR={bench}"]
    if checks:
        command.append(f"BENCH_CHECKS={checks}")
    if top:
        command.append(f"BENCH_TOP={top}")
    return command + ["bench-checks"]


def run_mutant(mutant, folder, changed, runs, make, timeout, checks=None, extra=None):
    # The design's bench, then the extra bench where one is given, each in a make of its own
    benches = [(folder / "bench", runs, bench_command(make, folder / "design.json", folder / "files.f",
                                                      folder / "bench", checks), "")]
    if extra and mutant.extra:
        extra_path, extra_design = extra
        top = extra_design["bench"]["top"]
        benches.append((folder / "bench_extra", extra_design["bench"]["plusargs"],
                        bench_command(make, extra_path, folder / "files.f", folder / "bench_extra", checks, top),
                        extra_label(top)))
    started = time.monotonic()
    output = ""
    for _, _, command, _ in benches:
        remaining = timeout - (time.monotonic() - started)
        if remaining <= 0:
            remaining = 1
        part, status = run_make(command, remaining)
        output += part
        if status == "timed out":
            (folder / "make.log").write_text(output)
            mutant.seconds = time.monotonic() - started
            mutant.status = "timed out"
            mutant.message = f"no verdict within {timeout} s"
            return
    mutant.seconds = time.monotonic() - started
    (folder / "make.log").write_text(output)
    judge_mutant(mutant, output, benches, changed)


def extra_label(top):
    return f"+bench={top} "


def run_make(command, timeout):
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS")}
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               env=environment, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # Stop make and the simulator through their own group, since killing make alone leaves the simulator
        os.killpg(process.pid, signal.SIGTERM)
        try:
            output, _ = process.communicate(timeout=10)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
        output += f"\npatch_mutants: stopped after {timeout} s\n"
        return output, "timed out"
    return output, "ended"


def judge_mutant(mutant, output, benches, changed):
    for bench, _, _, _ in benches:
        if re.search(r"^bench: FAIL", output, re.M) or not (bench / "obj" / "bench").exists():
            build_log = bench / "build.log"
            errors = [line for line in build_log.read_text(errors="replace").splitlines()
                      if line.startswith("%Error")] if build_log.exists() else []
            mutant.status = "not built"
            last = output.strip().splitlines()[-1] if output.strip() else "no output"
            mutant.message = errors[0] if errors else last
            return

    # Judge every run by its log, and require make's verdict on each
    outcomes = []
    for bench, runs, _, label in benches:
        for plusargs in runs:
            name = run_name(plusargs)
            outcome, message = judge_run(bench / f"bench_checks.{name}.log")
            if not re.search(rf"^bench_checks: (PASS|FAIL), {re.escape(name)}\b", output, re.M):
                outcome, message = "not run", "make gave no verdict"
            outcomes.append((label + plusargs, outcome, message))
    broken = [item for item in outcomes if item[1] not in ("caught", "passed")]
    caught = [item for item in outcomes if item[1] == "caught"]
    mutant.caught_by = [plusargs for plusargs, _, _ in caught]
    if broken:
        mutant.status = broken[0][1]
        mutant.message = f"{broken[0][0]}: {broken[0][2]}"
    elif caught:
        mutant.status = "caught"
        mutant.message = caught[0][2]
    else:
        mutant.status = "survived"
    if not changed:
        mutant.status = "not a mutant"
        mutant.message = "the copy equals the patched RTL"


def read_equivalents(path):
    # Rows of the list-table under the heading Equivalent mutants: the mutant, then the reason
    if not path.exists():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "Equivalent mutants")
    except StopIteration:
        fail(f"{path} has no section 'Equivalent mutants'")
    equivalents = {}
    key = None
    cells = []
    section = lines[start + 2:]
    for index, line in enumerate(section):
        if index + 1 < len(section) and re.fullmatch(r"([-=~^])\1{2,}", section[index + 1]) and line.strip():
            break
        row = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if row:
            if key is not None:
                equivalents[key] = " ".join(cells)
            key = row.group(1).strip().strip("`")
            cells = []
        elif cell and key is not None:
            cells.append(cell.group(1).strip())
        elif line.strip() and key is not None and cells:
            cells.append(line.strip())
    if key is not None:
        equivalents[key] = " ".join(cells)
    equivalents.pop("Mutant", None)
    for key, reason in equivalents.items():
        if len(reason.split()) < 5:
            fail(f"{path}: equivalent mutant '{key}' has no written reason")
    return equivalents


def blind_bench(design, out):
    # Copy the bench with its failure macro emptied, so that no check can fail
    files = []
    for path in design["bench"]["files"]:
        text = Path(path).read_text()
        match = re.search(r"^`define FAIL\(message\) \\\n(?:.*\\\n)*.*\n", text, re.M)
        if match:
            text = text[:match.start()] + "`define FAIL(message) \\\n  do begin \\\n  end while (1'b0)\n" + \
                text[match.end():]
            path = str(out / "blind" / Path(path).name)
            Path(path).parent.mkdir(parents=True, exist_ok=True)
            Path(path).write_text(text)
            log(f"bench copy with its failure macro emptied: {path}")
        files.append(path)
    if files == design["bench"]["files"]:
        fail("no bench file defines the failure macro, so the blind bench was not made")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="patched copy, with its files.f")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--design", required=True, help="design file whose bench and runs are used")
    parser.add_argument("--runs", required=True, help="pattern on the test names of the runs to use")
    parser.add_argument("--known", required=True, help="document with the table of equivalent mutants")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one mutant's build and runs")
    parser.add_argument("--make", default="make")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    parser.add_argument("--fault", action="store_true",
                        help="run the bad inputs instead: the unmutated copy, and a swap against a blind bench")
    parser.add_argument("--connections", action="store_true",
                        help="also fault the input connections on the added lines, and allow a patch that widens "
                             "no declaration")
    parser.add_argument("--models", help="files list of the simulation models, for the ports of their modules")
    parser.add_argument("--checks", help="bench files for BENCH_CHECKS, in place of the bench build's own")
    parser.add_argument("--extra-bench", help="design file of a second bench, built on each copy and run as well")
    parser.add_argument("--blind-fault", help="mutant to run against the blind bench, in place of the first bit swap")
    options = parser.parse_args()
    started = time.monotonic()
    root = Path.cwd()

    source = Path(options.source)
    files_list = source / "files.f"
    if not files_list.exists():
        fail(f"{files_list} is missing, make the patched copy first")
    source_files = [line.split("//")[0].strip() for line in files_list.read_text().splitlines()]
    source_files = [path for path in source_files if path]
    design = json.loads(Path(options.design).read_text())
    all_runs, runs = selected_runs(design, options.runs)
    equivalents = {} if options.fault else read_equivalents(Path(options.known))

    # Draw the faults
    module_files = [str(path) for path in source_files]
    if options.models:
        module_files += [line.split("//")[0].strip() for line in Path(options.models).read_text().splitlines()
                         if line.split("//")[0].strip()]
    mutants, bit, added_count = draw(source, options.patch, options.connections, module_files)
    bit_text = "no new bit" if bit is None else f"new bit {bit}"
    log(f"{options.patch} adds {added_count} lines, {bit_text}; {len(mutants)} mutants on "
        f"{len({(m.path, m.line) for m in mutants})} lines")
    log(f"runs ({len(runs)} of {len(all_runs)}): {'; '.join(runs)}")
    extra = None
    if options.extra_bench:
        extra_design = json.loads(Path(options.extra_bench).read_text())
        extra = (options.extra_bench, extra_design)
        runs_extra = [extra_label(extra_design["bench"]["top"]) + run for run in extra_design["bench"]["plusargs"]]
        log(f"extra bench {extra_design['bench']['top']}: {'; '.join(extra_design['bench']['plusargs'])}")
    else:
        runs_extra = []
    if options.list:
        for mutant in mutants:
            print(f"{mutant.number:03d} {mutant.origin:<8} {mutant.kind:<20} {mutant.key}\n    {mutant.text.strip()}")
        return
    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # The bad inputs replace the draw when the check itself is tested
    if options.fault:
        if options.blind_fault:
            swaps = [mutant for mutant in mutants if mutant.key == options.blind_fault]
            if not swaps:
                fail(f"the draw holds no mutant '{options.blind_fault}' to run against the blind bench")
        else:
            swaps = [mutant for mutant in mutants if mutant.kind == "bit swapped"]
            if not swaps:
                fail("the draw holds no bit swap to run against the blind bench")
        lines = (source / mutants[0].path).read_text().splitlines()
        unmutated = Mutant(1, mutants[0].path, mutants[0].line, "planted", "unmutated copy",
                           "unmutated copy of the patched RTL", lines[mutants[0].line - 1])
        blind = swaps[0]
        # The blind bench also goes without the extra checks and the extra bench, which would catch it otherwise
        blind = Mutant(2, blind.path, blind.line, "planted", "blind bench", f"{blind.fault}, bench checks emptied",
                       blind.text, bench=blind_bench(design, out), checks="", extra=False)
        mutants = [unmutated, blind]

    control = Mutant(0, mutants[0].path, mutants[0].line, "control", "control", "patched RTL unchanged", None)
    work = [control] + mutants
    log(f"running {len(work)} copies, {options.jobs} side by side, in {out}")

    def job(mutant):
        folder, changed = make_copy(mutant, source, source_files, out, design, runs, root)
        if mutant is not control and mutant.text is not None:
            (folder / "fault.txt").write_text(f"{mutant.key}\n{mutant.kind}\n{mutant.text.strip()}\n")
        checks = options.checks if mutant.checks is None else mutant.checks
        run_mutant(mutant, folder, changed or mutant is control, runs, options.make, options.timeout, checks, extra)
        if mutant is control:
            mutant.status = "passed" if mutant.status == "survived" else mutant.status
        if mutant.status == "survived" and mutant.key in equivalents:
            mutant.status = "equivalent"
            mutant.message = equivalents[mutant.key]
        (folder / "status").write_text(mutant.status + "\n")
        caught = f" by {len(mutant.caught_by)} runs, first {run_name(mutant.caught_by[0])}" if mutant.caught_by else ""
        log(f"{mutant.number:03d} {mutant.status}{caught} ({mutant.key if mutant is not control else 'control'}, "
            f"{mutant.seconds:.0f} s)")
        return mutant

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        list(pool.map(job, work))

    # Table and report
    with open(out / "mutants.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mutant", "origin", "file", "line", "kind", "fault", "status", "caught_by", "message",
                         "seconds"])
        for mutant in work:
            writer.writerow([f"{mutant.number:03d}", mutant.origin, mutant.path, mutant.line, mutant.kind,
                             mutant.fault, mutant.status, " ".join(run_name(run) for run in mutant.caught_by),
                             mutant.message, f"{mutant.seconds:.1f}"])

    uncaught = [mutant for mutant in mutants if mutant.status not in STATUSES_PASSING]
    errors = []
    if control.status != "passed":
        errors.append(f"the unmutated copy does not pass the runs ({control.status}: {control.message})")
    drawn = {mutant.key: mutant for mutant in mutants}
    for key in equivalents:
        if key not in drawn:
            errors.append(f"listed as equivalent but not drawn: {key}")
        elif drawn[key].status == "caught":
            errors.append(f"listed as equivalent but caught: {key}")

    kinds = sorted({mutant.kind for mutant in mutants}, key=lambda kind: KINDS.index(kind) if kind in KINDS else 99)
    report = [f"Mutants of {options.patch} on {source}, {bit_text}",
              f"runs ({len(runs)} of {len(all_runs)} in {options.design}):"]
    report += [f"  {run}" for run in runs]
    if runs_extra:
        report.append(f"runs of the extra bench in {options.extra_bench}:")
        report += [f"  {run}" for run in runs_extra]
    report.append("")
    report.append(f"{'kind':<22}{'mutants':>8}{'caught':>8}{'equivalent':>12}{'survived':>10}{'other':>9}")
    for kind in kinds + ["all"]:
        group = [mutant for mutant in mutants if kind in ("all", mutant.kind)]
        counts = [sum(mutant.status == status for mutant in group) for status in ("caught", "equivalent", "survived")]
        others = len(group) - sum(counts)
        report.append(f"{kind:<22}{len(group):>8}{counts[0]:>8}{counts[1]:>12}{counts[2]:>10}{others:>9}")
    report.append("")
    report.append("catches  run")
    for run in runs + runs_extra:
        report.append(f"{sum(run in mutant.caught_by for mutant in mutants):>7}  {run}")
    report.append("")
    for mutant in mutants:
        if mutant.status != "caught":
            report.append(f"{mutant.number:03d} {mutant.status}: {mutant.key}")
            if mutant.message:
                report.append(f"    {mutant.message}")
    caught = sum(mutant.status == "caught" for mutant in mutants)
    equivalent = sum(mutant.status == "equivalent" for mutant in mutants)
    report.append(f"control: {control.status}, {control.seconds:.0f} s")
    report.append(f"wall time {time.monotonic() - started:.0f} s with {options.jobs} side by side")
    report += errors
    if uncaught or errors:
        verdict = f"patch_mutants: FAIL, {caught} of {len(mutants)} caught, {equivalent} equivalent, " \
            f"{len(uncaught)} neither caught nor equivalent"
        if errors:
            verdict += f", {len(errors)} errors of the check"
    else:
        verdict = f"patch_mutants: PASS, {caught} of {len(mutants)} caught, {equivalent} equivalent"
    report.append(verdict)
    (out / "mutants.rpt").write_text("\n".join(report) + "\n")
    with print_lock:
        print("\n".join(report[:-1]), flush=True)
        print(verdict, flush=True)
    sys.exit(1 if uncaught or errors else 0)


if __name__ == "__main__":
    main()
