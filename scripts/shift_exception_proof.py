#!/usr/bin/env python3
"""Proof of the shift-only hold exception on a final gate-level netlist.

Shift mode cuts the hold check at the D pins of the FIFO pointer
synchronizers' first-stage flops. The cut is sound only if scan enable makes
those flops ignore D. On the netlist this script proves that:
  1. the instance pattern matches at least one instance, and each is an ASAP7
     scan flop (SDFH or SDFL: pins D, SI, SE, CLK, QN);
  2. each flop's SE pin is driven from the scan enable port through
     non-inverting buffers, or an even number of inverters, and nothing else,
     so scan_en = 1 gives SE = 1;
  3. the next-state function of each flop master's Liberty ff group does not
     depend on D when SE = 1, checked over every assignment of its inputs.
Anything that cannot be read or decided is a failure.
"""
import argparse
import bisect
import gzip
import itertools
import os
import re
import sys
import traceback
from pathlib import Path

from netlist_reader import NetlistError, check_statements, parse_netlist

DEFAULT_PATTERN = r"^u_receive_fifo[./]u_(read|write)_pointer_sync[./]stage_first"
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP_PINS = {"D": "input", "SI": "input", "SE": "input", "CLK": "input", "QN": "output"}
# The master's threshold-voltage suffix selects the library files.
THRESHOLD_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Cell functions are the same at every corner; the slow corner's files are read.
CORNER = "SS"
# More free inputs than this leaves the exhaustive proof undecided.
MAX_FREE_INPUTS = 16


class ProofError(Exception):
    pass


# STRUCTURAL VERILOG
# The netlist is read by scripts/netlist_reader.py, as for the scan shift
# simulation. Its statement check runs first, so a construct the reader could
# misread (instance parameters, positional connections, behavioural code) is a
# failure with the file and line, not a wrong netlist.
def read_netlist(path):
    """The netlist's modules; each instance gets its file and line for messages."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ProofError(f"netlist {path} cannot be read: {error.strerror}")
    except UnicodeDecodeError as error:
        raise ProofError(f"netlist {path} is not text: {error}")
    try:
        check_statements(path, text)
        modules, _ = parse_netlist(path)
    except NetlistError as error:
        raise ProofError(str(error))
    line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
    for module in modules.values():
        # The reader does not compare the widths of an assign's sides, and
        # Connectivity joins their bits in order, so they must be equal.
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ProofError(f"{path}: an assign in {module.name} joins {plural(len(left), 'bit')} to "
                                 f"{plural(len(right), 'bit')} ({bit_name(left[0])} = {bit_name(right[0])})")
        for cell in module.instances:
            cell.line = f"{path}:{bisect.bisect_right(line_starts, cell.master_span[0])}"
    return modules


def top_module(modules, path):
    """The one module no other module instantiates; the netlist must be flat."""
    if not modules:
        raise ProofError(f"{path}: no module is defined")
    instantiated = {cell.master for module in modules.values() for cell in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ProofError(f"{path}: expected one top module, found {len(tops)} ({', '.join(tops)})")
    top = modules[tops[0]]
    for cell in top.instances:
        if cell.master in modules:
            raise ProofError(f"{cell.line}: instance {cell.name} of module {cell.master}, which the file "
                             "defines; the netlist is not flat")
    return top


class Connectivity:
    """Nets of the flat top module, with assign statements joined as wires."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        for cell in module.instances:
            for pin, bits in cell.connections.items():
                for bit in bits:
                    self.loads.setdefault(self.find(bit), []).append((cell, pin))
        self.ports = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise ProofError(f"port {port} of {module.name} has no direction declared")
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append((port, bit[1], direction))
        self.constants = {}
        for left, right in module.assigns:
            for bit in left + right:
                if bit[0] is None:
                    self.constants[self.find(bit)] = bit[1]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def bit_name(bit):
    name, index = bit
    if name is None:
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r"(?P<skip>\s+|\\[ \t]*\r?\n|/\*.*?\*/)"
    r"|\"(?P<string>(?:[^\"\\]|\\.)*)\""
    r"|(?P<symbol>[(){};:,])"
    r"|(?P<word>[^\s(){};:,\"\\]+)"
    r"|(?P<other>.)", re.S)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


class Cell:
    def __init__(self, name, source, group):
        self.name = name
        self.source = source
        self.group = group
        self.pins = {}
        for pin in group.groups:
            if pin.kind != "pin":
                continue
            for name in pin.arguments:
                self.pins[name] = pin
        self.flops = [g for g in group.groups if g.kind == "ff"]
        self.sequential = [g for g in group.groups if g.kind in ("ff", "latch", "statetable", "ff_bank")]

    def direction(self, pin):
        group = self.pins.get(pin)
        return None if group is None else group.attributes.get("direction")

    def summary(self):
        """What the proof reads from a cell, to compare definitions in two files."""
        pins = {name: (g.attributes.get("direction"), g.attributes.get("function"),
                       g.attributes.get("three_state")) for name, g in self.pins.items()}
        flops = [(tuple(g.arguments), sorted(g.attributes.items())) for g in self.flops]
        return pins, flops


def parse_liberty_group(text, offset, source):
    """The group that starts at offset, read up to its closing brace."""
    tokens = LIBERTY_TOKEN.finditer(text, offset)
    pushed = []

    def take(with_line=False):
        """The next token; with_line also says whether it starts a new line."""
        if pushed:
            token = pushed.pop()
            return token if with_line else token[:2]
        new_line = False
        for match in tokens:
            kind = match.lastgroup
            if kind == "skip":
                new_line |= match.group().startswith((" ", "\t", "\r", "\n")) and "\n" in match.group()
                continue
            if kind == "other":
                raise ProofError(f"{source}: unexpected character {match.group()!r} at offset {match.start()}")
            token = (kind, match.group(kind), new_line)
            return token if with_line else token[:2]
        raise ProofError(f"{source}: unexpected end of file in the group at offset {offset}")

    def arguments():
        values = []
        while True:
            kind, value = take()
            if kind == "symbol" and value == ")":
                return values
            if kind == "symbol" and value != ",":
                raise ProofError(f"{source}: '{value}' in a group's arguments at offset {offset}")
            if kind != "symbol":
                values.append(value)

    def body(group):
        while True:
            kind, name = take()
            if kind == "symbol" and name == "}":
                return group
            if kind == "symbol" and name == ";":
                continue
            if kind == "symbol":
                raise ProofError(f"{source}: '{name}' where a statement starts, in {group.kind} "
                                 f"{','.join(group.arguments)}")
            kind, value = take()
            if kind == "symbol" and value == ":":
                # A simple attribute ends at ';' or, where the ';' is left
                # out, at the end of its line.
                words = [take()[1]]
                while True:
                    kind, value, new_line = take(with_line=True)
                    if kind == "symbol" and value == ";":
                        break
                    if new_line or (kind == "symbol" and value == "}"):
                        pushed.append((kind, value, new_line))
                        break
                    words.append(value)
                if len(words) != 1 or words[0] in "{}();:,":
                    raise ProofError(f"{source}: attribute {name} in {group.kind} {','.join(group.arguments)} "
                                     f"has the value '{' '.join(words)}', not one value")
                group.attributes[name] = words[0]
            elif kind == "symbol" and value == "(":
                values = arguments()
                kind, value = take()
                if kind == "symbol" and value == "{":
                    group.groups.append(body(Group(name, values)))
                elif not (kind == "symbol" and value == ";"):
                    pushed.append((kind, value, True))
            else:
                raise ProofError(f"{source}: attribute {name} is followed by '{value}', in {group.kind} "
                                 f"{','.join(group.arguments)}")

    kind, name = take()
    if take() != ("symbol", "("):
        raise ProofError(f"{source}: group {name} at offset {offset} has no arguments")
    values = arguments()
    if take() != ("symbol", "{"):
        raise ProofError(f"{source}: group {name} at offset {offset} has no body")
    return body(Group(name, values))


class Liberty:
    """Standard cells looked up by name in the ASAP7 NLDM files of their threshold voltage."""

    def __init__(self, directory):
        self.directory = Path(directory)
        self.files = {}
        self.cells = {}

    def library_files(self, threshold):
        if threshold not in self.files:
            library = THRESHOLD_LIBRARIES[threshold]
            paths = sorted(p for p in self.directory.glob(f"asap7sc7p5t_*_{library}_{CORNER}_nldm_*")
                           if p.name.endswith((".lib", ".lib.gz")))
            if not paths:
                raise ProofError(f"no {library} {CORNER} Liberty file in {self.directory}")
            loaded = []
            for path in paths:
                try:
                    data = gzip.open(path).read() if path.name.endswith(".gz") else path.read_bytes()
                except OSError as error:
                    raise ProofError(f"Liberty file {path} cannot be read: {error}")
                text = data.decode("latin-1")
                index = {}
                for match in LIBERTY_CELL.finditer(text):
                    index.setdefault(match.group(1), []).append(match.start())
                loaded.append((path, text, index))
            self.files[threshold] = loaded
        return self.files[threshold]

    def cell(self, master):
        """The master's Liberty cell; a cell defined twice must be defined alike."""
        if master in self.cells:
            return self.cells[master]
        match = STANDARD_CELL.match(master)
        if not match:
            raise ProofError(f"{master} is not an ASAP7 standard cell name")
        found = []
        for path, text, index in self.library_files(match.group(1)):
            for offset in index.get(master, []):
                found.append(Cell(master, path.name, parse_liberty_group(text, offset, path.name)))
        if not found:
            raise ProofError(f"cell {master} is in no {THRESHOLD_LIBRARIES[match.group(1)]} {CORNER} "
                             f"Liberty file in {self.directory}")
        for other in found[1:]:
            if other.summary() != found[0].summary():
                raise ProofError(f"cell {master} is defined differently in {found[0].source} and {other.source}")
        self.cells[master] = found[0]
        return found[0]


# LIBERTY BOOLEAN EXPRESSIONS
# Precedence as the Liberty reference defines it: inversion first, then XOR,
# then AND, then OR. Juxtaposed operands are an AND.
EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w.\[\]]*)|(?P<constant>[01])|(?P<operator>[!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ProofError(f"function \"{text}\" cannot be read at '{text[position:]}'")
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
    if not tokens:
        raise ProofError("empty function")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def starts_operand():
        kind, value = peek()
        return kind in ("name", "constant") or value in ("(", "!")

    def disjunction():
        nonlocal position
        node = conjunction()
        while peek()[1] in ("+", "|"):
            position += 1
            node = ("or", node, conjunction())
        return node

    def conjunction():
        nonlocal position
        node = exclusive()
        while peek()[1] in ("*", "&") or starts_operand():
            if peek()[1] in ("*", "&"):
                position += 1
            node = ("and", node, exclusive())
        return node

    def exclusive():
        nonlocal position
        node = inversion()
        while peek()[1] == "^":
            position += 1
            node = ("xor", node, inversion())
        return node

    def inversion():
        nonlocal position
        kind, value = peek()
        if value == "!":
            position += 1
            return ("not", inversion())
        if kind == "name":
            position += 1
            node = ("var", value)
        elif kind == "constant":
            position += 1
            node = ("const", value == "1")
        elif value == "(":
            position += 1
            node = disjunction()
            if peek()[1] != ")":
                raise ProofError(f"function \"{text}\" has an unclosed parenthesis")
            position += 1
        elif value is None:
            raise ProofError(f"function \"{text}\" ends where an operand is expected")
        else:
            raise ProofError(f"function \"{text}\" has '{value}' where an operand is expected")
        while peek()[1] == "'":
            position += 1
            node = ("not", node)
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ProofError(f"function \"{text}\" cannot be read at '{tokens[position][1]}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return a and b if kind == "and" else a or b if kind == "or" else a != b


# CHECKS
def single_stage(cell):
    """'buffer' or 'inverter' if the cell is one input to one output with function A or !A."""
    if cell.sequential:
        return None, "a sequential cell"
    inputs = [p for p, g in cell.pins.items() if g.attributes.get("direction") == "input"]
    outputs = [p for p, g in cell.pins.items() if g.attributes.get("direction") in ("output", "inout")]
    if len(inputs) != 1 or len(outputs) != 1:
        return None, f"{plural(len(inputs), 'input')} and {plural(len(outputs), 'output')}"
    output = cell.pins[outputs[0]]
    if "three_state" in output.attributes:
        return None, "a three-state output"
    if "function" not in output.attributes:
        return None, f"no function on output {outputs[0]}"
    function = output.attributes["function"]
    tree = parse_function(function)
    if not variables(tree) <= set(inputs):
        return None, f"function {function} refers to more than the input {inputs[0]}"
    table = tuple(evaluate(tree, {inputs[0]: value}) for value in (False, True))
    kind = {(False, True): "buffer", (True, False): "inverter"}.get(table)
    return kind, f"function {function}"


def trace_scan_enable(flop, nets, liberty, port):
    """The cells from the port to the flop's SE pin, or a ProofError saying why there is no such path."""
    bits = flop.connections.get("SE")
    if not bits:
        raise ProofError("SE is not connected")
    if len(bits) != 1:
        raise ProofError(f"SE connects to {len(bits)} bits")
    net = nets.find(bits[0])
    path = []
    seen = set()
    while True:
        if net in seen:
            raise ProofError(f"the SE path loops at net {bit_name(net)}")
        seen.add(net)
        if net[0] is None:
            raise ProofError(f"SE path reaches the constant {net[1]}")
        if net in nets.constants:
            raise ProofError(f"net {bit_name(net)} on the SE path is tied to the constant {nets.constants[net]}")
        drivers = [("port", p) for p in nets.ports.get(net, []) if p[2] in ("input", "inout")]
        undefined = []
        for cell, pin in nets.loads.get(net, []):
            if not STANDARD_CELL.match(cell.master):
                undefined.append(f"{cell.name}/{pin} ({cell.master})")
                continue
            try:
                direction = liberty.cell(cell.master).direction(pin)
            except ProofError as error:
                raise ProofError(f"{error} ({cell.name} on net {bit_name(net)}, {cell.line})")
            if direction is None:
                raise ProofError(f"{cell.master} has no pin {pin} in its Liberty cell ({cell.name}, {cell.line})")
            if direction in ("output", "inout"):
                drivers.append(("cell", (cell, pin)))
        if len(drivers) != 1:
            names = [f"port {d[1][0]}" if d[0] == "port" else f"{d[1][0].name}/{d[1][1]}" for d in drivers]
            detail = f" ({', '.join(names)})" if names else ""
            other = f"; pins of undefined modules on it: {', '.join(undefined)}" if undefined else ""
            raise ProofError(f"net {bit_name(net)} on the SE path has {len(drivers)} drivers{detail}{other}")
        kind, driver = drivers[0]
        if kind == "port":
            name, _, direction = driver
            if name != port or direction != "input":
                raise ProofError(f"SE path starts at {direction} port {name}, not at input port {port}")
            return path
        cell, pin = driver
        master = liberty.cell(cell.master)
        stage, reason = single_stage(master)
        if stage is None:
            raise ProofError(f"net {bit_name(net)} on the SE path is driven by {cell.name} ({cell.master}, "
                             f"{reason}), which is neither a buffer nor an inverter")
        source = [p for p, g in master.pins.items() if g.attributes.get("direction") == "input"][0]
        source_bits = cell.connections.get(source)
        if not source_bits or len(source_bits) != 1:
            raise ProofError(f"input {source} of {cell.name} ({cell.master}) on the SE path is not one connected bit")
        path.append((cell, stage))
        net = nets.find(source_bits[0])


def prove_function(cell):
    """Proof that the ff group's next state does not depend on D when SE is 1; returns the inputs it depends on then."""
    if len(cell.flops) != 1 or len(cell.sequential) != 1:
        raise ProofError(f"{len(cell.flops)} ff groups and {len(cell.sequential)} sequential groups, expected one ff")
    flop = cell.flops[0]
    if "next_state" not in flop.attributes:
        raise ProofError("the ff group has no next_state")
    text = flop.attributes["next_state"]
    tree = parse_function(text)
    names = variables(tree)
    known = set(cell.pins) | set(flop.arguments)
    if not names <= known:
        raise ProofError(f"next_state \"{text}\" refers to {', '.join(sorted(names - known))}, "
                         "neither a pin nor the ff's state")
    free = sorted(names - {"SE", "D"})
    if len(free) > MAX_FREE_INPUTS:
        raise ProofError(f"next_state has {len(free)} free inputs; the proof is undecided")
    depends = set()
    for values in itertools.product((False, True), repeat=len(free)):
        assignment = dict(zip(free, values), SE=True)
        results = [evaluate(tree, dict(assignment, D=d)) for d in (False, True)]
        if results[0] != results[1]:
            setting = ", ".join(f"{n}={int(v)}" for n, v in zip(free, values))
            raise ProofError(f"next_state \"{text}\" changes with D at SE=1" + (f", {setting}" if setting else ""))
    # The inputs the next state still follows with SE at 1, for the record.
    for name in free:
        for values in itertools.product((False, True), repeat=len(free)):
            assignment = dict(zip(free, values), SE=True, D=False)
            if evaluate(tree, assignment) != evaluate(tree, dict(assignment, **{name: not assignment[name]})):
                depends.add(name)
                break
    return text, 2 ** len(free), sorted(depends)


def check_flop_master(cell):
    for pin, direction in SCAN_FLOP_PINS.items():
        if cell.direction(pin) != direction:
            found = cell.direction(pin) or "missing"
            raise ProofError(f"pin {pin} is {found} in the Liberty cell, expected {direction}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def stage_count(path):
    buffers = sum(1 for _, stage in path if stage == "buffer")
    inverters = len(path) - buffers
    text = plural(buffers, "buffer")
    if inverters:
        text += f" and {plural(inverters, 'inverter')}"
    return text, inverters


def run(args, lines):
    netlist = Path(args.netlist)
    try:
        pattern = re.compile(args.pattern)
    except re.error as error:
        raise ProofError(f"pattern {args.pattern} is not a valid regular expression: {error}")
    liberty_dir = Path(args.liberty_dir)
    if not liberty_dir.is_dir():
        raise ProofError(f"Liberty directory {liberty_dir} does not exist")
    top = top_module(read_netlist(netlist), netlist)
    if top.directions.get(args.port) != "input" or args.port not in top.ports:
        raise ProofError(f"{top.name} has no input port {args.port}")
    matched = [cell for cell in top.instances if pattern.search(cell.name)]
    if not matched:
        raise ProofError(f"no instance of {top.name} matches {args.pattern}")
    nets = Connectivity(top)
    liberty = Liberty(liberty_dir)

    # The function proof, once per flop master.
    proven = {}
    for master in sorted({cell.master for cell in matched if SCAN_FLOP.match(cell.master)}):
        try:
            cell = liberty.cell(master)
            check_flop_master(cell)
            text, count, depends = prove_function(cell)
            follows = ", ".join(depends) if depends else "no input"
            lines.append(f"PASS function {master}: next_state \"{text}\" ({cell.source}) is the same for "
                         f"D=0 and D=1 at SE=1 over all {count} assignments of its other variables; "
                         f"with SE=1 it follows {follows}")
            proven[master] = True
        except ProofError as error:
            lines.append(f"FAIL function {master}: {error}")
            proven[master] = False

    failed = 0
    for cell in matched:
        head = f"flop {cell.name}: {cell.master}"
        try:
            if not SCAN_FLOP.match(cell.master):
                raise ProofError("not an ASAP7 scan flop (SDFH or SDFL)")
            path = trace_scan_enable(cell, nets, liberty, args.port)
            count, inverters = stage_count(path)
            chain = " > ".join([args.port] + [f"{c.name} ({c.master})" for c, _ in reversed(path)] + ["SE"])
            if inverters % 2:
                raise ProofError(f"SE from {args.port} through {count}, an odd number of inverters, "
                                 f"so SE = !{args.port}; path {chain}")
            if not proven[cell.master]:
                raise ProofError(f"SE from {args.port} through {count}, but the function proof of "
                                 f"{cell.master} fails")
            lines.append(f"PASS {head}, SE from {args.port} through {count}, D unused with SE=1; path {chain}")
        except ProofError as error:
            lines.append(f"FAIL {head}, {error}")
            failed += 1
    if failed or not all(proven.values()):
        raise ProofError(f"{failed} of {plural(len(matched), 'flop')} fail")
    lines.append(f"PASS shift exception proof: {plural(len(matched), 'flop')}")


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final gate-level Verilog netlist")
    parser.add_argument("--pattern", default=DEFAULT_PATTERN, help="regular expression on the flat instance name")
    parser.add_argument("--port", default="scan_en", help="scan enable input port")
    parser.add_argument("--liberty-dir", default=str(flow_home / "platforms" / "asap7" / "lib" / "NLDM"),
                        help="ASAP7 NLDM Liberty directory")
    parser.add_argument("--report", help="file to write the result lines to")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        run(args, lines)
    except ProofError as error:
        lines.append(f"FAIL shift exception proof: {error}")
        status = 1
    except Exception as error:
        traceback.print_exc()
        lines.append(f"FAIL shift exception proof: the check crashed ({type(error).__name__}: {error})")
        status = 1
    print("\n".join(lines))
    if args.report:
        header = ["# Generated by scripts/shift_exception_proof.py; do not edit.",
                  f"# netlist {args.netlist}, pattern {args.pattern}, port {args.port}, "
                  f"Liberty {args.liberty_dir} ({CORNER})"]
        try:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(header + lines) + "\n")
        except OSError as error:
            print(f"FAIL shift exception proof: report {args.report} cannot be written: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
