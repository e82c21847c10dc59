#!/usr/bin/env python3
"""Structural Verilog netlist reader shared by the scan shift simulation and
the shift exception proof.

parse_netlist reads the modules of a gate-level netlist: ports, port
directions, net ranges, instances with named connections, and assign
statements. Nets are lists of bits, most significant first; a bit is
(net, index), with index None for a scalar and net None for a constant.
check_statements is the strict gate in front of it for checks that must not
accept a netlist the reader could misread.
"""
import re
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
NAME, NUMBER, COMMENT, SYMBOL = 2, 3, 4, 5
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, master_span):
        self.master = master
        self.master_span = master_span
        self.name = None
        self.span = None
        self.connections = {}


class Module:
    def __init__(self, name, source, name_span):
        self.name = name
        self.source = source
        self.name_span = name_span
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def index(self):
        self.sinks = {}
        for number, instance in enumerate(self.instances):
            for pin, bits in instance.connections.items():
                for position, bit in enumerate(bits):
                    self.sinks.setdefault(bit, []).append((number, pin, position))
        self.assign_sinks = {}
        for left, right in self.assigns:
            for target, bit in zip(left[::-1], right[::-1]):
                self.assign_sinks.setdefault(bit, []).append(target)
        self.port_bits = {port: self.bits(port) for port in self.ports}
        self.port_of_bit = {}
        for port, bits in self.port_bits.items():
            for position, bit in enumerate(bits):
                self.port_of_bit[bit] = (port, position)


# NETLIST PARSING
def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xXzZ" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    return [(None, bit) for bit in bits.rjust(int(width), "0")[-int(width):]]


def parse_netlist(path):
    text = Path(path).read_text()
    tokens = [(match.group(match.lastindex), match.lastindex, match.start(), match.end())
              for match in TOKEN.finditer(text) if match.lastindex != COMMENT]
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position][0] != symbol:
            raise NetlistError(f"{path}: expected '{symbol}' at offset {tokens[position][2]}")
        position += 1

    def expression(module):
        nonlocal position
        value, kind, _, _ = tokens[position]
        position += 1
        if value == "{" and kind == SYMBOL:
            bits = expression(module)
            while tokens[position][0] == ",":
                position += 1
                bits += expression(module)
            expect("}")
            return bits
        if kind == NUMBER:
            return constant_bits(value if "'" in value else f"32'd{value}")
        if tokens[position][0] == "[" and tokens[position][1] == SYMBOL:
            first = int(tokens[position + 1][0])
            if tokens[position + 2][0] != ":":
                position += 3
                return [(value, first)]
            last = int(tokens[position + 3][0])
            position += 5
            step = -1 if first >= last else 1
            return [(value, index) for index in range(first, last + step, step)]
        return module.bits(value)

    def declaration(module, keyword):
        nonlocal position
        bounds = None
        if tokens[position][0] == "[":
            bounds = (int(tokens[position + 1][0]), int(tokens[position + 3][0]))
            position += 5
        while True:
            net = tokens[position][0]
            module.ranges[net] = bounds
            if keyword in ("input", "output", "inout"):
                module.directions[net] = keyword
            position += 1
            if tokens[position][0] != ",":
                break
            position += 1
        expect(";")

    def instance(module, master, master_span):
        nonlocal position
        cell = Instance(master, master_span)
        if tokens[position][0] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position][0], 0)
                position += 1
                if depth == 0:
                    break
        cell.name = tokens[position][0]
        position += 1
        expect("(")
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            expect(".")
            pin = tokens[position][0]
            position += 1
            expect("(")
            cell.connections[pin] = [] if tokens[position][0] == ")" else expression(module)
            expect(")")
        cell.span = (master_span[0], tokens[position][3])
        position += 1
        expect(";")
        module.instances.append(cell)

    while position < len(tokens):
        expect("module")
        name, _, name_start, name_end = tokens[position]
        module = Module(name, path, (name_start, name_end))
        position += 1
        if tokens[position][0] == "(":
            position += 1
            while tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    module.ports.append(tokens[position][0])
                position += 1
            position += 1
        expect(";")
        while tokens[position][0] != "endmodule":
            value, kind, start, end = tokens[position]
            position += 1
            if kind == NAME and value in DECLARATIONS:
                declaration(module, value)
            elif kind == NAME and value == "assign":
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                instance(module, value, (start, end))
        position += 1
        modules[name] = module
    return modules, text


# STATEMENT CHECK
# parse_netlist trusts the netlist's form: it takes any token where a name
# belongs, does not look for the closing bracket of an index, and skips
# instance parameters. check_statements accepts only the forms below, which
# parse_netlist reads as written:
#   module NAME [(NAME, ...)];
#   input|output|inout|wire|tri|reg [[MSB:LSB]] NAME, ...;
#   assign EXPRESSION = EXPRESSION;
#   MASTER NAME (.PIN(EXPRESSION), .PIN(), ...);
#   endmodule
# An expression is NAME, NAME[INDEX], NAME[MSB:LSB], a number, or
# {EXPRESSION, ...} nested at most four deep. Each token is given a one-letter
# class and each statement is matched on the classes.
KEYWORD_CLASSES = {"module": "m", "endmodule": "e", "assign": "a", **{word: "d" for word in DECLARATIONS}}
STATEMENT_SYMBOLS = set("(),.;=[]:{}")
# Words parse_netlist compares by value, so an escaped name equal to one of
# them would be read as the keyword or symbol.
PARSER_WORDS = set(KEYWORD_CLASSES) | STATEMENT_SYMBOLS | {"#"}
# Verilog keywords that would otherwise pass for a cell master or a net name.
VERILOG_KEYWORDS = {
    "always", "initial", "parameter", "localparam", "defparam", "generate", "endgenerate", "function",
    "endfunction", "task", "endtask", "specify", "endspecify", "genvar", "integer", "real", "time", "event",
    "primitive", "endprimitive", "table", "endtable", "begin", "end", "if", "else", "case", "endcase", "for",
    "while", "supply0", "supply1", "wand", "wor", "tri0", "tri1", "triand", "trior", "trireg", "macromodule",
    "and", "nand", "or", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1", "notif0", "notif1",
}
# Sized constants that constant_bits converts digit by digit.
SIZED_CONSTANT = re.compile(r"[1-9]\d*'(?:[bB][01xXzZ][01xXzZ_]*|[hH][0-9a-fA-FxXzZ][0-9a-fA-FxXzZ_]*|[dD]\d[\d_]*)")
NESTING = 4

ATOM = r"(?:n(?:\[i(?::i)?\])?|c|i)"
EXPRESSION = ATOM
for _ in range(NESTING):
    EXPRESSION = rf"(?:{ATOM}|\{{{EXPRESSION}(?:,{EXPRESSION})*\}})"
CONNECTION = rf"\.n\((?:{EXPRESSION})?\)"
MODULE_HEADER = re.compile(r"mn(?:\((?:n(?:,n)*)?\))?;")
MODULE_ITEMS = [
    re.compile(r"d(?:\[i:i\])?n(?:,n)*;"),
    re.compile(rf"a{EXPRESSION}={EXPRESSION};"),
    re.compile(rf"nn\((?:{CONNECTION}(?:,{CONNECTION})*)?\);"),
    re.compile(r"e"),
]


def token_class(match):
    """One letter for a token: a keyword class, n name, i integer, c sized constant, a symbol, or ? for none."""
    kind, value = match.lastindex, match.group(match.lastindex)
    if kind == SYMBOL:
        return value if value in STATEMENT_SYMBOLS else "?"
    if kind == NUMBER:
        if value.isdigit():
            return "i"
        return "c" if SIZED_CONSTANT.fullmatch(value) else "?"
    if kind == NAME:
        if value in KEYWORD_CLASSES:
            return KEYWORD_CLASSES[value]
        return "?" if value in VERILOG_KEYWORDS else "n"
    return "?" if value in PARSER_WORDS else "n"


def line_of(path, text, offset):
    return f"{path}:{text.count(chr(10), 0, offset) + 1}"


def statement_error(path, text, tokens, classes, position):
    """Why the statement that starts at position has none of the accepted forms."""
    def where(index):
        return line_of(path, text, tokens[index].start())

    end = position
    while end < len(classes) and classes[end] not in ";e":
        end += 1
    for index in range(position, min(end + 1, len(classes))):
        if classes[index] != "?":
            continue
        token = tokens[index]
        if token.lastindex == NUMBER or token.group() == "'":
            return f"{where(index)}: only sized binary, decimal and hexadecimal constants (as 1'b0) can be read"
        if token.group() == "#":
            return f"{where(index)}: parameters are not supported"
        return f"{where(index)}: '{token.group()}' is not structural Verilog that the reader accepts"
    if end == len(classes):
        return f"{where(position)}: unexpected end of file"
    if classes.startswith("nn(", position) and classes[position + 3] not in ".)":
        return (f"{where(position)}: instance {tokens[position + 1].group(tokens[position + 1].lastindex)} "
                "connects by position; only named connections can be read")
    statement = " ".join(token.group() for token in tokens[position:end + 1])
    if len(statement) > 80:
        statement = statement[:77] + "..."
    return f"{where(position)}: '{statement}' is not a statement the reader accepts"


def check_statements(path, text):
    """Raise NetlistError unless every statement of text has a form parse_netlist reads as written.

    Also rejects a module defined twice and a pin connected twice, which
    parse_netlist would let the later one replace.
    """
    tokens = [match for match in TOKEN.finditer(text) if match.lastindex != COMMENT]
    classes = "".join(token_class(token) for token in tokens)
    defined = set()
    module = None
    position = 0
    while position < len(classes):
        for pattern in MODULE_ITEMS if module else [MODULE_HEADER]:
            match = pattern.match(classes, position)
            if match:
                break
        else:
            raise NetlistError(statement_error(path, text, tokens, classes, position))
        statement = tokens[position:match.end()]
        kind = classes[position]
        if kind == "m":
            module = statement[1].group(statement[1].lastindex)
            if module in defined:
                raise NetlistError(f"{line_of(path, text, statement[0].start())}: module {module} is defined twice")
            defined.add(module)
        elif kind == "e":
            module = None
        elif kind == "n":
            # A pin name follows each '.'.
            pins = [statement[index + 1].group(statement[index + 1].lastindex)
                    for index in range(len(statement)) if classes[position + index] == "."]
            for pin in pins:
                if pins.count(pin) > 1:
                    name = statement[1].group(statement[1].lastindex)
                    raise NetlistError(f"{line_of(path, text, statement[0].start())}: pin {pin} of {name} "
                                       "is connected twice")
        position = match.end()
    if module:
        raise NetlistError(f"{path}: module {module} has no endmodule")
