import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>(?:[^\s(){}:;,"\[\]\\]|\[[^\]]*\])+)
  | (?P<punct>[(){}:;,])
""", re.S | re.X)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}: line {line}: unreadable text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "string":
            value = re.sub(r"\\\r?\n", "", value[1:-1])
        tokens.append((kind, value))
    return tokens


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = liberty_tokens(text, path)
    root = Group("file", [])
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{path}: expected '{expected}' near token {index} ({token[1]!r})")
        index += 1
        return token

    while index < len(tokens):
        kind, value = take()
        if value == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: a group closes twice")
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
            continue
        if kind not in ("word", "string"):
            raise CheckError(f"{path}: unexpected {value!r} near token {index}")
        following = take()[1]
        if following == ":":
            if index >= len(tokens) or tokens[index][0] == "punct":
                raise CheckError(f"{path}: attribute {value} has no value")
            stack[-1].attributes[value] = take()[1]
            if index < len(tokens) and tokens[index][1] == ";":
                index += 1
        elif following == "(":
            arguments = []
            while index < len(tokens) and tokens[index][1] != ")":
                token = take()
                if token[1] != ",":
                    arguments.append(token[1])
            take(")")
            if index < len(tokens) and tokens[index][1] == "{":
                index += 1
                group = Group(value, arguments)
                stack[-1].children.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
                stack[-1].attributes.setdefault(value, " ".join(arguments))
        else:
            raise CheckError(f"{path}: '{value}' is followed by {following!r}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    return root


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]\.]*)|(?P<constant>[01])|(?P<operator>[()!'*&+|^]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"unreadable function {text!r}")
        position = match.end()
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind is None:
            raise CheckError(f"function {text!r} ends early")
        index += 1
        if value == "!":
            return ("not", primary())
        if value == "(":
            node = disjunction()
            if peek()[1] != ")":
                raise CheckError(f"unbalanced parentheses in {text!r}")
            index += 1
        elif kind == "name":
            node = ("pin", value)
        elif kind == "constant":
            node = ("constant", int(value))
        else:
            raise CheckError(f"unexpected {value!r} in {text!r}")
        while peek()[1] == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek()[1] == "^":
            index += 1
            node = ("xor", node, primary())
        return node

    def conjunction():
        nonlocal index
        node = exclusive()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                index += 1
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        nonlocal index
        node = conjunction()
        while peek()[1] in ("+", "|"):
            index += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if index != len(tokens):
        raise CheckError(f"unexpected {tokens[index][1]!r} in {text!r}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(function_pins(node) for node in tree[1:]))


# Unknown values are None, so a constant input can decide a gate alone.
def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values.get(tree[1])
    if kind == "constant":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.kind = "logic"
        self.asynchronous = []


def bus_bits(name, bus_type, types):
    if bus_type not in types:
        raise CheckError(f"bus {name} has the unknown type {bus_type}")
    first, last = types[bus_type]
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def pin_names(name, bus):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        step = -1 if first > last else 1
        return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    if bus and re.fullmatch(r"\d+", name):
        return [f"{bus}[{name}]"]
    return [name]


def read_pin(cell, group, bus=None, inherited=None):
    direction = group.attributes.get("direction", inherited)
    for name in group.arguments:
        for bit in pin_names(name, bus):
            if direction is not None:
                cell.directions[bit] = direction
            if "function" in group.attributes:
                cell.functions[bit] = parse_function(group.attributes["function"])
            if "three_state" in group.attributes:
                cell.functions[bit] = ("and", cell.functions.get(bit, ("constant", 1)),
                                       parse_function(group.attributes["three_state"]))
            if group.attributes.get("clock") == "true":
                cell.clocks.add(bit)


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = root.groups("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            types = {}
            for group in library.groups("type"):
                try:
                    types[group.arguments[0]] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
                except (KeyError, ValueError, IndexError):
                    raise CheckError(f"{path}: type {group.arguments} without its bit range")
            for group in library.groups("cell"):
                cell = Cell(group.arguments[0])
                for child in group.children:
                    if child.kind == "pin":
                        read_pin(cell, child)
                    elif child.kind == "bus":
                        bus = child.arguments[0]
                        bus_type = child.attributes.get("bus_type")
                        cell.buses[bus] = bus_bits(bus, bus_type, types)
                        direction = child.attributes.get("direction")
                        for bit in cell.buses[bus]:
                            if direction is not None:
                                cell.directions[bit] = direction
                        for pin in child.groups("pin"):
                            read_pin(cell, pin, bus, direction)
                    elif child.kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.kind = "register"
                        for role in ("clear", "preset"):
                            if role in child.attributes:
                                cell.asynchronous.append((role, parse_function(child.attributes[role])))
                    elif child.kind == "statetable":
                        cell.kind = "register"
                    elif child.kind == "memory":
                        cell.kind = "memory"
                if "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "clock gate"
                for bit, direction in cell.directions.items():
                    if direction not in ("input", "output", "inout", "internal"):
                        raise CheckError(f"{path}: pin {bit} of {cell.name} has direction {direction!r}")
                cells[cell.name] = cell
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.#=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "wand", "wor", "supply0", "supply1", "reg", "logic")


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: line {line}: unreadable text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                kind, value = "word", value[1:]
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def number_bits(text, path, line):
    match = re.fullmatch(r"(?:(\d+)\s*)?'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [int(bit) for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        if any(digit in "xz?" for digit in digits):
            raise CheckError(f"{path}: line {line}: unknown bits in decimal {text}")
        bits = [int(bit) for bit in format(int(digits), "b")]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(int(bit) for bit in format(int(digit, 16), f"0{per_digit}b"))
    fill = bits[0] if bits and bits[0] == "x" else 0
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}: line {line}: {message}")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][1] if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("the file ends early")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def name(self):
        kind, value, _ = self.take()
        if kind != "word":
            self.fail(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        first = self.integer()
        self.take(":")
        last = self.integer()
        self.take("]")
        return (first, last)

    def expression(self):
        kind, value, line = self.take()
        if value == "{":
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.integer()
                self.take("{")
                parts = [self.expression()]
                while self.peek() == ",":
                    self.take(",")
                    parts.append(self.expression())
                self.take("}")
                self.take("}")
                return ("repeat", count, parts)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            return ("bits", number_bits(value, self.path, line))
        if kind == "word":
            if self.peek() == "[":
                self.take("[")
                first = self.integer()
                if self.peek() == ":":
                    self.take(":")
                    last = self.integer()
                else:
                    last = first
                self.take("]")
                return ("net", value, (first, last))
            return ("net", value, None)
        self.fail(f"unexpected '{value}' in an expression")

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTIONS else None
        while self.peek() in NET_KINDS + ("signed",):
            self.take()
        bits = self.range()
        names = []
        while True:
            name = self.name()
            names.append(name)
            if self.peek() == "=":
                self.take("=")
                module.assigns.append((("net", name, None), self.expression()))
            if self.peek() != ",":
                break
            if self.tokens[self.index + 1][1] in DIRECTIONS:
                break
            self.take(",")
        for name in names:
            if bits is not None or name not in module.ranges:
                module.ranges[name] = bits
            if direction:
                module.directions[name] = direction
        return names

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.take("#")
            self.parameters()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    keyword = self.take()[1]
                    module.ports.extend(self.declaration(module, keyword))
                else:
                    module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword is None:
                self.fail(f"module {module.name} has no endmodule")
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in DIRECTIONS + NET_KINDS:
                self.take()
                self.declaration(module, keyword)
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_statement()
            elif self.tokens[self.index][0] == "word":
                self.instances(module)
            else:
                self.fail(f"unexpected '{keyword}' in module {module.name}")

    def parameters(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def instances(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.take("#")
            self.parameters()
        while True:
            name = self.name()
            if self.peek() == "[":
                self.fail(f"instance array {name} is not supported")
            self.take("(")
            connections = []
            position = 0
            while self.peek() != ")":
                if self.peek() == ".":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    expression = None if self.peek() == ")" else self.expression()
                    self.take(")")
                else:
                    pin = position
                    expression = self.expression()
                position += 1
                if expression is not None:
                    connections.append((pin, expression))
                if self.peek() == ",":
                    self.take(",")
                elif self.peek() != ")":
                    self.fail(f"unexpected '{self.peek()}' in the connections of {name}")
            self.take(")")
            module.instances.append((cell, name, connections))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    parser = Parser(verilog_tokens(text, path), path)
    modules = {}
    while parser.peek() is not None:
        keyword = parser.take()[1]
        if keyword == "module":
            module = parser.module()
            modules[module.name] = module
        elif keyword == "`timescale":
            parser.fail("compiler directives are not supported")
        else:
            parser.fail(f"unexpected '{keyword}' outside a module")
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# ELABORATION
class Leaf:
    def __init__(self, path, cell):
        self.path = path
        self.cell = cell
        self.pins = {}


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.keys = {}
        self.names = []
        self.parents = []
        self.leaves = []
        self.unknown = []
        self.constants = {value: self.node(("", f"1'b{value}", None)) for value in (0, 1, "x")}
        self.top = modules[top]
        self.elaborate(self.top, "", [])

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.names)
            self.names.append(key[0] + key[1] + ("" if key[2] is None else f"[{key[2]}]"))
            self.parents.append(len(self.parents))
        return self.keys[key]

    def root(self, node):
        while self.parents[node] != node:
            self.parents[node] = self.parents[self.parents[node]]
            node = self.parents[node]
        return node

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            if self.names[second].count("/") < self.names[first].count("/"):
                first, second = second, first
            self.parents[second] = first

    def bits(self, module, prefix, expression):
        kind = expression[0]
        if kind == "bits":
            return [self.constants[bit] for bit in expression[1]]
        if kind == "concat":
            return [node for part in expression[1] for node in self.bits(module, prefix, part)]
        if kind == "repeat":
            return [node for _ in range(expression[1]) for part in expression[2] for node in self.bits(module, prefix, part)]
        name, select = expression[1], expression[2]
        declared = module.ranges.get(name)
        if select is None:
            if declared is None:
                return [self.node((prefix, name, None))]
            select = declared
        elif declared is None:
            raise CheckError(f"{module.name}: {name} is selected but declared without a range")
        first, last = select
        step = -1 if first > last else 1
        low, high = sorted(declared)
        indices = list(range(first, last + step, step))
        if any(index < low or index > high for index in indices):
            raise CheckError(f"{module.name}: {name}[{first}:{last}] lies outside its range")
        return [self.node((prefix, name, index)) for index in indices]

    def elaborate(self, module, prefix, stack):
        if module.name in stack:
            raise CheckError(f"module {module.name} instantiates itself")
        for target, source in module.assigns:
            left = self.bits(module, prefix, target)
            right = self.bits(module, prefix, source)
            if len(left) != len(right):
                raise CheckError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                self.join(first, second)
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                self.elaborate(child, path + "/", stack + [module.name])
                for pin, expression in connections:
                    if isinstance(pin, int):
                        if pin >= len(child.ports):
                            raise CheckError(f"{path}: more connections than {cell} has ports")
                        pin = child.ports[pin]
                    if pin not in child.ports:
                        raise CheckError(f"{path}: {cell} has no port {pin}")
                    outer = self.bits(module, prefix, expression)
                    inner = self.bits(child, path + "/", ("net", pin, None))
                    if len(outer) != len(inner):
                        raise CheckError(f"{path}: port {pin} of {len(inner)} bits takes {len(outer)}")
                    for first, second in zip(outer, inner):
                        self.join(first, second)
            elif cell in self.cells:
                model = self.cells[cell]
                leaf = Leaf(path, model)
                for pin, expression in connections:
                    if isinstance(pin, int):
                        raise CheckError(f"{path}: cell {cell} is connected by position")
                    outer = self.bits(module, prefix, expression)
                    inner = model.buses.get(pin, [pin])
                    if inner == [pin] and pin not in model.directions:
                        raise CheckError(f"{path}: cell {cell} has no pin {pin} in its library")
                    if len(outer) != len(inner):
                        raise CheckError(f"{path}: pin {pin} of {len(inner)} bits takes {len(outer)}")
                    leaf.pins.update(zip(inner, outer))
                self.leaves.append(leaf)
            else:
                nodes = [node for _, expression in connections for node in self.bits(module, prefix, expression)]
                self.unknown.append((path, cell, nodes))

    def connect(self, clock_ports):
        self.drivers = defaultdict(list)
        self.undirected = defaultdict(list)
        for leaf in self.leaves:
            for pin, node in leaf.pins.items():
                direction = leaf.cell.directions[pin]
                if direction == "output":
                    self.drivers[self.root(node)].append((leaf, pin))
                elif direction == "inout":
                    self.undirected[self.root(node)].append(f"{leaf.path}/{pin} (inout)")
        for path, cell, nodes in self.unknown:
            for node in nodes:
                self.undirected[self.root(node)].append(f"{path} ({cell}, no library)")
        self.ports = {}
        for name in self.top.ports:
            direction = self.top.directions.get(name)
            if direction is None:
                raise CheckError(f"port {name} of {self.top.name} has no direction")
            for node in self.bits(self.top, "", ("net", name, None)):
                if direction == "input":
                    self.ports[self.root(node)] = self.names[node]
                elif direction == "inout":
                    self.undirected[self.root(node)].append(f"port {self.names[node]} (inout)")
        self.clock_ports = set(clock_ports)
        self.constant_roots = {self.root(node): value for value, node in self.constants.items()}
        if len({self.root(node) for node in self.constants.values()}) != 3:
            raise CheckError("constants 0, 1 and x are joined on one net")
        self.values = {}

    # Constant nets, through tie cells and logic whose other inputs cannot change the result
    def value(self, node):
        node = self.root(node)
        if node in self.values:
            return self.values[node]
        self.values[node] = None
        result = None
        if node in self.constant_roots:
            result = self.constant_roots[node] if self.constant_roots[node] != "x" else None
        elif len(self.drivers[node]) == 1 and node not in self.ports:
            leaf, pin = self.drivers[node][0]
            function = leaf.cell.functions.get(pin)
            if leaf.cell.kind == "logic" and function is not None:
                inputs = {name: self.value(leaf.pins[name]) for name in function_pins(function) if name in leaf.pins}
                result = evaluate(function, inputs)
        self.values[node] = result
        return result


# TRACE
def trace(design, start, registers, ports, problems):
    stack = [design.root(start)]
    seen = set()
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if design.value(node) is not None:
            continue
        name = design.names[node]
        if node in design.constant_roots:
            problems.append(f"net {name} is tied to x")
            continue
        drivers = design.drivers.get(node, [])
        if design.undirected.get(node):
            problems.append(f"net {name} meets {', '.join(design.undirected[node][:3])}")
            continue
        if node in design.ports:
            if drivers:
                problems.append(f"net {name} has an input port and a cell driving it")
            ports.add(design.ports[node])
            continue
        if not drivers:
            problems.append(f"net {name} has no driver")
            continue
        if len(drivers) > 1:
            problems.append(f"net {name} has {len(drivers)} drivers")
            continue
        leaf, pin = drivers[0]
        if leaf.cell.kind != "logic":
            registers.add(leaf)
            continue
        function = leaf.cell.functions.get(pin)
        if function is None:
            problems.append(f"output {pin} of {leaf.path} ({leaf.cell.name}) has no function in its library")
            continue
        for input_pin in sorted(function_pins(function)):
            if input_pin not in leaf.pins:
                problems.append(f"input {input_pin} of {leaf.path} ({leaf.cell.name}) is not connected")
                continue
            stack.append(design.root(leaf.pins[input_pin]))


# Registers and ports behind an asynchronous pin, through logic.
def reset_sources(design, nodes):
    registers = set()
    ports = set()
    problems = []
    for node in nodes:
        trace(design, node, registers, ports, problems)
    groups = defaultdict(set)
    for leaf in registers:
        name = register_group(leaf.path)
        groups[re.sub(r"\[\d+\]", "[*]", name)].add(name)
    sources = sorted(pattern if len(names) > 1 else min(names) for pattern, names in groups.items())
    if ports:
        sources.append(f"port{'s' if len(ports) > 1 else ''} {' '.join(sorted(ports))}")
    if problems:
        sources.append("nets that cannot be traced")
    return ", ".join(sources)


def reset_kind(design, leaf):
    if leaf.cell.kind == "memory":
        return "memory output", True
    if leaf.cell.kind == "clock gate":
        return "clock gate", not leaf.cell.asynchronous
    if not leaf.cell.asynchronous:
        return "no asynchronous pin", True
    active = []
    for role, function in leaf.cell.asynchronous:
        pins = function_pins(function)
        for pin in pins:
            if pin not in leaf.pins:
                raise CheckError(f"{role} pin {pin} of {leaf.path} is not connected")
        result = evaluate(function, {pin: design.value(leaf.pins[pin]) for pin in pins})
        if result == 1:
            active.append(f"{role} held active")
        elif result is None:
            sources = reset_sources(design, [leaf.pins[pin] for pin in pins])
            active.append(f"asynchronous {role} from {sources}")
    if not active:
        return "asynchronous pins tied inactive", True
    return "; ".join(active), False


def register_group(path):
    name = path.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


def pin_group(pin):
    return pin.split("[")[0]


# REPORT
def check(arguments):
    cells = read_cells(arguments.liberty)
    modules = read_netlist(arguments.netlist)
    top = arguments.top
    if top is None:
        children = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            raise CheckError(f"{arguments.netlist}: {len(tops)} top modules ({' '.join(tops)}); name one with --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{arguments.netlist}: no module {top}")
    design = Design(modules, cells, top)
    design.connect(arguments.clock_ports)

    under = re.compile(rf"(^|[./]){re.escape(arguments.under)}[./]")
    macros = sorted((leaf for leaf in design.leaves if leaf.cell.name in arguments.macros and under.search(leaf.path)),
                    key=lambda leaf: leaf.path)
    print(f"netlist {arguments.netlist}, top {top}: {len(design.leaves)} cells, {len(macros)} weight macros")
    if len(macros) != arguments.count:
        unread = sorted({cell for path, cell, _ in design.unknown if under.search(path)})
        raise CheckError(f"{len(macros)} instances of {' '.join(arguments.macros)} under {arguments.under}, "
                         f"where {arguments.count} are expected" + (f" (no library for {' '.join(unread)})" if unread else ""))

    problems = []
    failing = defaultdict(set)
    reached_ports = set()
    groups_traced = 0
    all_registers = set()
    shared = {}
    for macro in macros:
        print(f"macro {macro.path} ({macro.cell.name})")
        pins = defaultdict(list)
        for pin, direction in macro.cell.directions.items():
            if direction == "input":
                pins[pin_group(pin)].append(pin)
        tied = []
        for group in sorted(pins):
            bits = pins[group]
            unconnected = [bit for bit in bits if bit not in macro.pins]
            if unconnected:
                problems.append(f"{macro.path}/{unconnected[0]} is not connected")
                continue
            values = [design.value(macro.pins[bit]) for bit in bits]
            if all(value is not None for value in values):
                tied.append(f"{group}={''.join(str(value) for value in values) if len(set(values)) > 1 else values[0]}")
                continue
            if any(bit in macro.cell.clocks for bit in bits):
                print(f"  {group}: clock, not traced")
                continue
            groups_traced += 1
            nets = tuple(design.root(macro.pins[bit]) for bit in bits)
            if nets in shared:
                print(f"  {group}: same nets as {shared[nets]}")
                continue
            shared[nets] = f"{macro.path} {group}"
            registers = set()
            ports = set()
            for bit in bits:
                trace(design, macro.pins[bit], registers, ports, problems)
            all_registers |= registers
            kinds = defaultdict(int)
            for leaf in registers:
                kind, good = reset_kind(design, leaf)
                kinds[(register_group(leaf.path), leaf.cell.name if leaf.cell.kind != "register" else "", kind, good)] += 1
                if not good:
                    failing[register_group(leaf.path)].add(leaf.path)
            clocks = sorted(port for port in ports if port.split("[")[0] in design.clock_ports)
            others = sorted(port for port in ports if port.split("[")[0] not in design.clock_ports)
            reached_ports.update(others)
            sources = f"{len(registers)} register{'s' if len(registers) > 1 else ''}"
            if ports:
                sources += f" and {len(ports)} port{'s' if len(ports) > 1 else ''}"
            print(f"  {group}: {len(bits)} bit{'s' if len(bits) > 1 else ''} from {sources}")
            for (name, cell, kind, good), count in sorted(kinds.items()):
                label = f" ({cell})" if cell else ""
                print(f"    {'ok  ' if good else 'FAIL'} {name}{label}: {count}, {kind}")
            for port in clocks:
                print(f"    ok   clock port {port}")
            for port in others:
                print(f"    FAIL input port {port}, with no register between")
        if tied:
            print(f"  tied: {' '.join(tied)}")

    if problems:
        for problem in sorted(set(problems))[:20]:
            print(f"cannot trace: {problem}")
        raise CheckError(f"nets that cannot be traced: {len(set(problems))}, first: {sorted(set(problems))[0]}")
    if failing or reached_ports:
        parts = []
        if failing:
            count = sum(len(paths) for paths in failing.values())
            listed = ", ".join(f"{name} ({len(paths)})" for name, paths in sorted(failing.items()))
            parts.append(f"asynchronous clear or preset not tied inactive on {count} register{'s' if count > 1 else ''}: "
                         f"{listed}")
        if reached_ports:
            parts.append(f"input ports with no register between: {' '.join(sorted(reached_ports))}")
        print(f"WEIGHT MACRO RESETS FAIL {'; '.join(parts)}")
        return 1
    print(f"WEIGHT MACRO RESETS PASS {len(macros)} macros, {groups_traced} pin groups from {len(all_registers)} registers, "
          "none with an asynchronous clear or preset, and no input port")
    return 0


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--under", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--clock-ports", nargs="*", default=[])
    parser.add_argument("--top")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"WEIGHT MACRO RESETS FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
