#!/usr/bin/env python3
"""Structural count of single stuck-at faults in the cones of the input pins
that scan blocks or wraps, on a gate-level netlist.

Method. In capture, scan_mode is 1 and scan_en is 0. These constants, and the
tie cells, are propagated in three values through the combinational cells of
the whole netlist, while every other input, every sequential cell and every
macro gives X. The cone of a pin runs from its port net forward through
combinational cells and ends at the first sequential or macro input pin, at an
output port, or at a blocking gate. A gate blocks when its output is constant
under the capture constants, or when it does not depend on the cone's input
pin under them (the unselected leg of a multiplexer). The blocking gate's pins
in the cone are counted and the cone stops there, because what lies beyond
belongs to the core. Two faults (SA0 and SA1) are counted on the port net and
on every cell input and output pin in the cone. A fault is detectable when the
site can take the opposite of the stuck value and a path leads from the site
to a flop's data input (the functional D of a scan flop, since scan_en is 0)
or to an output port, along which no gate has a side input at a controlling
constant. Sensitization is decided per gate from the Liberty function, so
XOR, buffer and delay cells always pass and a multiplexer passes from its
selected input only. The test is exact where a cone is a tree. Cells entered
by two pins of one cone are reported as reconvergence, and past a blocking
gate, in the core, the path test is only a necessary condition.

Synthesis may split a multiplexer into gates whose side inputs share one
source (a21oi with or2 and and2 on the same register), which the gate-by-gate
test takes as independent. In a cone, the side inputs of a gate are therefore
expanded back through a few levels of combinational logic (--window) and the
gate's dependence on the pin is decided on that small function. --window 0
gives the gate-by-gate test alone.

The collapsed figure merges equivalent faults only: a stem with its single
branch, and an input stuck at a value that fixes the gate output with that
output fault (buffer, inverter, AND, NAND, OR, NOR and the complex gates).
"""

import argparse
import itertools
import json
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
STDCELL_LIBERTY = os.path.join(KIT, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

CAPTURE = {"scan_mode": 1, "scan_en": 0}

GROUPS = {
    "cur_data": ["cur_data"],
    "ref_data": ["ref_data"],
    "pt_in": ["pt_in"],
    "handshake": ["cur_valid", "cur_first", "ref_valid", "ref_first", "vec_ready", "mdl_ready"],
}

CONST0 = "<const 0>"
CONST1 = "<const 1>"

# Largest number of free nets in the window of the side-input test
WINDOW_LEAVES = 14


class CountError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|\\\r?\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def attr(self, name):
        return self.attrs.get(name)


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ").replace("\\\r\n", " ")


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CountError(f"{path}:{line}: cannot read Liberty text near {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("//") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def read_liberty(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CountError(f"cannot read Liberty {path}: {error}")
    tokens = liberty_tokens(text, path)
    root = Group("root", [], 0)
    stack = [root]
    index = 0
    while index < len(tokens):
        token, line = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CountError(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        index += 1
        if index >= len(tokens):
            raise CountError(f"{path}:{line}: statement '{name}' cut off")
        token, next_line = tokens[index]
        if token == ":":
            index += 1
            value = []
            while index < len(tokens):
                token, value_line = tokens[index]
                if token == ";":
                    index += 1
                    break
                if token == "}" or (value and value_line != next_line):
                    break
                value.append(token)
                index += 1
            stack[-1].attrs[name] = " ".join(value)
        elif token == "(":
            index += 1
            args = []
            depth = 1
            current = []
            while index < len(tokens) and depth:
                token = tokens[index][0]
                index += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                if token == "," and depth == 1:
                    args.append(" ".join(current))
                    current = []
                else:
                    current.append(token)
            if depth:
                raise CountError(f"{path}:{line}: unclosed '(' after '{name}'")
            if current:
                args.append(" ".join(current))
            args = [unquote(arg) for arg in args]
            if index < len(tokens) and tokens[index][0] == "{":
                index += 1
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise CountError(f"{path}:{line}: cannot read Liberty statement at '{name} {token}'")
    if len(stack) != 1:
        raise CountError(f"{path}: Liberty ends inside group '{stack[-1].kind}' of line {stack[-1].line}")
    return root


# Boolean functions of the Liberty

class Function:
    """A parsed Liberty function with its variables in order of appearance."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = re.findall(r"\s+|[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'()&*|+^]|.", text)
        self.tokens = [token for token in self.tokens if not token.isspace()]
        self.position = 0
        self.variables = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CountError(f"{where}: cannot parse function {text!r}")
        del self.tokens

    def fail(self):
        raise CountError(f"{self.where}: cannot parse function {self.text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail()
        self.position += 1
        return token

    # Precedence from high to low: inversion, XOR, AND, OR.
    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def starts_operand(self, token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
            elif not self.starts_operand(token):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                self.fail()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            if token not in self.variables:
                self.variables.append(token)
            return ("var", token)
        self.fail()

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self.evaluate(values, node[1])
        results = [self.evaluate(values, child) for child in node[1]]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2

    def evaluate_bits(self, values, full, node=None):
        """Evaluate on integers that hold one truth table bit per assignment."""
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full ^ self.evaluate_bits(values, full, node[1])
        results = [self.evaluate_bits(values, full, child) for child in node[1]]
        result = results[0]
        for other in results[1:]:
            if kind == "and":
                result &= other
            elif kind == "or":
                result |= other
            else:
                result ^= other
        return result


class Table:
    """Truth table of a function over given variables, with three-valued queries."""

    def __init__(self, function, variables):
        self.function = function
        self.variables = list(variables)
        self.index = {name: position for position, name in enumerate(self.variables)}
        self.rows = {}
        for bits in itertools.product((0, 1), repeat=len(self.variables)):
            self.rows[bits] = function.evaluate(dict(zip(self.variables, bits)))
        self.value_cache = {}
        self.sense_cache = {}

    def completions(self, values):
        choices = [(0, 1) if value is None else (value,) for value in values]
        return itertools.product(*choices)

    def value(self, values):
        values = tuple(values)
        if values not in self.value_cache:
            seen = {self.rows[bits] for bits in self.completions(values)}
            self.value_cache[values] = seen.pop() if len(seen) == 1 else None
        return self.value_cache[values]

    def sensitive(self, values, variable):
        """Whether some completion of the X values lets the variable change the result."""
        position = self.index[variable]
        key = (tuple(values), position)
        if key not in self.sense_cache:
            sides = list(values)
            sides[position] = 0
            result = False
            for bits in self.completions(sides):
                flipped = list(bits)
                flipped[position] = 1
                if self.rows[bits] != self.rows[tuple(flipped)]:
                    result = True
                    break
            self.sense_cache[key] = result
        return self.sense_cache[key]

    def forced(self, variable, value):
        """The constant result with the variable at value, or None."""
        position = self.index[variable]
        seen = {result for bits, result in self.rows.items() if bits[position] == value}
        return seen.pop() if len(seen) == 1 else None


# Cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.power = set()
        self.kind = None
        self.functions = {}
        self.three_state = {}
        self.data = []
        self.tables = {}
        self.enables = {}
        self.data_tables = []
        self.ready = False

    def finish(self, where):
        """Parse the functions of a cell that the netlist uses."""
        if self.ready:
            return
        self.ready = True
        if self.kind == "comb":
            for output, text in self.functions.items():
                function = Function(text, f"{where} cell {self.name} pin {output}")
                unknown = [name for name in function.variables if name not in self.inputs]
                if unknown:
                    raise CountError(f"{where}: function of {self.name} pin {output} names {', '.join(unknown)}, "
                                     "which is no input pin")
                self.tables[output] = Table(function, function.variables)
                if output in self.three_state:
                    enable = Function(self.three_state[output], f"{where} cell {self.name} three_state")
                    unknown = [name for name in enable.variables if name not in self.inputs]
                    if unknown:
                        raise CountError(f"{where}: three_state of {self.name} names {', '.join(unknown)}")
                    self.enables[output] = Table(enable, enable.variables)
        elif self.kind == "seq":
            for text in self.data:
                function = Function(text, f"{where} cell {self.name} data")
                self.data_tables.append(Table(function, function.variables))


def pin_names(group):
    names = []
    for arg in group.args:
        names.extend(name.strip() for name in arg.split(",") if name.strip())
    return names


def load_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = [group for group in root.groups if group.kind == "library"]
        if not libraries:
            raise CountError(f"{path}: no library group")
        for library in libraries:
            for group in library.groups:
                if group.kind != "cell":
                    continue
                cell = Cell(pin_names(group)[0])
                sequential = False
                for item in group.groups:
                    if item.kind in ("ff", "ff_bank"):
                        sequential = True
                        if item.attr("next_state"):
                            cell.data.append(unquote(item.attr("next_state")))
                    elif item.kind in ("latch", "latch_bank"):
                        sequential = True
                        if item.attr("data_in"):
                            cell.data.append(unquote(item.attr("data_in")))
                    elif item.kind == "statetable":
                        sequential = True
                    elif item.kind == "pg_pin":
                        cell.power.update(pin_names(item))
                    elif item.kind in ("pin", "bus", "bundle"):
                        direction = unquote(item.attr("direction") or "")
                        for name in pin_names(item)[:1] if item.kind != "pin" else pin_names(item):
                            if direction in ("input", "inout"):
                                cell.inputs.append(name)
                            elif direction == "output":
                                cell.outputs.append(name)
                                if item.attr("state_function"):
                                    sequential = True
                                if item.attr("function"):
                                    cell.functions[name] = unquote(item.attr("function"))
                                if item.attr("three_state"):
                                    cell.three_state[name] = unquote(item.attr("three_state"))
                            elif direction != "internal":
                                raise CountError(f"{path}:{item.line}: pin {name} of {cell.name} has "
                                                 f"direction {direction!r}")
                if sequential:
                    cell.kind = "seq"
                elif all(output in cell.functions for output in cell.outputs) and cell.outputs:
                    cell.kind = "comb"
                elif not cell.outputs:
                    cell.kind = "sink" if cell.inputs else "comb"
                else:
                    cell.kind = "macro"
                cells[cell.name] = cell
    return cells


# Netlist reader

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=\#])
""", re.X | re.S)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


def netlist_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise CountError(f"{path}:{line}: cannot parse netlist text near {text[position:position + 30]!r}")
        kind = match.lastgroup
        token = match.group(0)
        if kind not in ("space", "comment"):
            tokens.append((kind, token, line))
        line += token.count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


class NetlistParser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise CountError(f"cannot read netlist {path}: {error}")
        self.tokens = netlist_tokens(text, path)
        self.position = 0
        self.netlist = Netlist()

    def fail(self, message):
        line = self.tokens[self.position][2]
        raise CountError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        return self.tokens[min(self.position + offset, len(self.tokens) - 1)]

    def take(self, value=None, kind=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(f"expected a {kind}, found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        kind, token, _ = self.peek()
        if kind == "escaped":
            self.position += 1
            name = token[1:]
            return name if SIMPLE_NAME.match(name) else "\\" + name
        if kind == "name":
            self.position += 1
            return token
        self.fail(f"expected a name, found '{token}'")

    def integer(self):
        return int(self.take(kind="number")[1])

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            modules += 1
            if modules > 1:
                self.fail("more than one module: only flat netlists are read")
            self.parse_module()
        if not modules:
            self.fail("no module")
        return self.netlist

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def parse_module(self):
        self.take("module")
        self.netlist.name = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port declarations are not read")
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, token, _ = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif token == "assign":
                self.parse_assign()
            elif kind in ("name", "escaped"):
                self.parse_instance()
            else:
                self.fail(f"cannot parse netlist statement at '{token}'")

    def parse_declaration(self):
        direction = self.take()[1]
        width = self.parse_range()
        while True:
            name = self.identifier()
            if width:
                self.netlist.vectors[name] = width
            if direction != "wire":
                self.netlist.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits(self, name, width):
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def parse_expression(self):
        """Nets of an expression, most significant first."""
        kind, token, _ = self.peek()
        if token == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.parse_expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        if kind == "number":
            self.take()
            text = token.replace(" ", "").replace("_", "")
            if "'" not in text:
                self.fail(f"unsized constant '{token}'")
            size, value = text.split("'")
            value = value.lstrip("sS")
            if value[0] not in "bB" or not size:
                self.fail(f"constant '{token}' is not a sized binary number")
            digits = value[1:]
            if any(digit not in "01" for digit in digits):
                self.fail(f"constant '{token}' has X or Z bits")
            digits = digits.rjust(int(size), "0")[-int(size):]
            return [CONST1 if digit == "1" else CONST0 for digit in digits]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.netlist.vectors:
            return self.bits(name, self.netlist.vectors[name])
        return [name]

    def parse_assign(self):
        self.take("assign")
        left = self.parse_expression()
        self.take("=")
        right = self.parse_expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        self.netlist.aliases.extend(zip(left, right))

    def parse_instance(self):
        line = self.peek()[2]
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail("parameters on a cell instance are not read")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name}: positional connections are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            if pin in connections:
                self.fail(f"instance {name}: pin {pin} connected twice")
            connections[pin] = nets
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances.append((cell, name, connections, line))


# Circuit graph

class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.inputs = {}
        self.outputs = {}
        self.bus_inputs = []


class Circuit:
    def __init__(self, netlist, cells, path):
        self.path = path
        self.netlist = netlist
        self.instances = []
        self.drivers = {}
        self.fanout = {}
        self.output_ports = set()
        self.input_ports = set()
        self.window = 0
        self.refined = set()
        self.local_cache = {}

        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            left_root, right_root = find(left), find(right)
            if left_root == right_root:
                continue
            if left_root in (CONST0, CONST1) and right_root in (CONST0, CONST1):
                raise CountError(f"{path}: assign joins both constants")
            # Constants and ports stay the name of a joined net.
            if left_root in (CONST0, CONST1) or left_root.split("[")[0] in netlist.ports:
                parent[right_root] = left_root
            else:
                parent[left_root] = right_root
        self.find = find

        for name, direction in netlist.ports.items():
            bits = [name] if name not in netlist.vectors else None
            if bits is None:
                high, low = netlist.vectors[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            for bit in bits:
                net = find(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit))
                    self.input_ports.add(bit)
                elif direction == "output":
                    self.output_ports.add(net)
                else:
                    raise CountError(f"{path}: inout port {name} is not read")
        self.add_driver(CONST0, ("const", 0))
        self.add_driver(CONST1, ("const", 1))

        for cell_name, name, connections, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise CountError(f"{path}:{line}: unknown cell {cell_name} (instance {name})")
            cell.finish(f"{path}:{line}")
            instance = Instance(name, cell, line)
            for pin, nets in connections.items():
                if pin in cell.power:
                    continue
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CountError(f"{path}:{line}: cell {cell_name} has no pin {pin} (instance {name})")
                nets = [find(net) for net in nets]
                if cell.kind != "macro" and len(nets) > 1:
                    raise CountError(f"{path}:{line}: {len(nets)} nets on pin {pin} of {name}")
                if not nets:
                    continue
                if pin in cell.outputs:
                    if len(nets) == 1:
                        instance.outputs[pin] = nets[0]
                    for bit, net in enumerate(nets):
                        self.add_driver(net, (instance, pin if len(nets) == 1 else f"{pin}[{bit}]"))
                elif len(nets) == 1:
                    instance.inputs[pin] = nets[0]
                    self.fanout.setdefault(nets[0], []).append((instance, pin))
                else:
                    for bit, net in enumerate(nets):
                        site = f"{pin}[{len(nets) - 1 - bit}]"
                        instance.inputs[site] = net
                        self.fanout.setdefault(net, []).append((instance, site))
            self.instances.append(instance)

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise CountError(f"{self.path}: net {net} has two drivers")
        self.drivers[net] = driver

    # Three-valued constants

    def propagate(self, constants):
        self.values = {CONST0: 0, CONST1: 1}
        for port, value in constants.items():
            if port not in self.input_ports:
                raise CountError(f"{self.path}: no input port {port}")
            self.values[self.find(port)] = value
        pending = [instance for instance in self.instances if instance.cell.kind == "comb"]
        while pending:
            touched = []
            for instance in pending:
                for output, net in instance.outputs.items():
                    if net in self.values:
                        continue
                    value = self.output_value(instance, output)
                    if value is not None:
                        self.values[net] = value
                        touched.append(net)
            pending = []
            seen = set()
            for net in touched:
                for instance, _ in self.fanout.get(net, []):
                    if instance.cell.kind == "comb" and id(instance) not in seen:
                        seen.add(id(instance))
                        pending.append(instance)

    def value(self, net):
        return self.values.get(net)

    def pin_values(self, instance, table, override=None):
        values = []
        for name in table.variables:
            if override and name in override:
                values.append(override[name])
            elif name in instance.inputs:
                values.append(self.values.get(instance.inputs[name]))
            else:
                values.append(None)
        return values

    def output_value(self, instance, output):
        cell = instance.cell
        table = cell.tables[output]
        value = table.value(self.pin_values(instance, table))
        if output in cell.enables:
            enable = cell.enables[output]
            if enable.value(self.pin_values(instance, enable)) != 0:
                return None
        return value

    def passes(self, instance, pin, output):
        """Whether the output can follow the input pin under the constants."""
        cell = instance.cell
        table = cell.tables[output]
        if output in cell.enables:
            enable = cell.enables[output]
            if pin in enable.index and enable.sensitive(self.pin_values(instance, enable), pin):
                return True
            if enable.value(self.pin_values(instance, enable)) == 1:
                return False
        return pin in table.index and table.sensitive(self.pin_values(instance, table), pin)

    def passes_checked(self, instance, pin, output):
        """The gate test, then the window test for gates in a cone."""
        if not self.passes(instance, pin, output):
            return False
        if self.window and id(instance) in self.refined:
            return self.passes_local(instance, pin, output)
        return True

    def window_driver(self, net):
        driver = self.drivers.get(net)
        if not driver or driver[0] in ("port", "const"):
            return None
        instance, output = driver
        cell = instance.cell
        if cell.kind != "comb" or output in cell.enables or output not in instance.outputs:
            return None
        table = cell.tables[output]
        if any(name not in instance.inputs for name in table.variables):
            return None
        return instance, table

    def window_leaves(self, side_nets, expanded):
        leaves = set()
        seen = set()
        stack = list(side_nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.values:
                continue
            if net in expanded:
                instance, table = expanded[net]
                stack.extend(instance.inputs[name] for name in table.variables)
            else:
                leaves.add(net)
        return leaves

    def passes_local(self, instance, pin, output):
        """Whether the output depends on the pin when the side inputs are
        expanded back through up to `window` levels of combinational cells, so
        that side inputs that share a source are no longer taken as free."""
        key = (id(instance), pin, output)
        if key in self.local_cache:
            return self.local_cache[key]
        cell = instance.cell
        table = cell.tables[output]
        if output in cell.enables or any(name not in instance.inputs for name in table.variables):
            self.local_cache[key] = True
            return True
        side_nets = [instance.inputs[name] for name in table.variables if name != pin]

        # Widen the window a level at a time while it stays small
        expanded = {}
        frontier = side_nets
        for _ in range(self.window):
            added = []
            following = []
            for net in frontier:
                if net in expanded or net in self.values:
                    continue
                driver = self.window_driver(net)
                if driver is None:
                    continue
                expanded[net] = driver
                added.append(net)
                following.extend(driver[0].inputs[name] for name in driver[1].variables)
            if len(self.window_leaves(side_nets, expanded)) > WINDOW_LEAVES:
                for net in added:
                    del expanded[net]
                break
            frontier = following
        leaves = sorted(self.window_leaves(side_nets, expanded))
        if len(leaves) > WINDOW_LEAVES:
            self.local_cache[key] = True
            return True

        # Truth tables as integers, the pin first
        size = 1 << (len(leaves) + 1)
        full = (1 << size) - 1
        masks = []
        for position in range(len(leaves) + 1):
            block = 1 << position
            mask = ((1 << block) - 1) << block
            width = 2 * block
            while width < size:
                mask |= mask << width
                width *= 2
            masks.append(mask)
        memo = dict(zip(leaves, masks[1:]))

        def bits(net):
            if net in memo:
                return memo[net]
            if net in self.values:
                return full if self.values[net] else 0
            driver_instance, driver_table = expanded[net]
            arguments = {name: bits(driver_instance.inputs[name]) for name in driver_table.variables}
            memo[net] = driver_table.function.evaluate_bits(arguments, full)
            return memo[net]

        arguments = {name: masks[0] if name == pin else bits(instance.inputs[name]) for name in table.variables}
        result = table.function.evaluate_bits(arguments, full)
        result = bool(((result >> 1) ^ result) & ~masks[0] & full)
        self.local_cache[key] = result
        return result

    def depends(self, instance, pin, output):
        cell = instance.cell
        return pin in cell.tables[output].index or (output in cell.enables and pin in cell.enables[output].index)

    def data_pin(self, instance, pin):
        """Whether a sequential input pin is a data input that captures under the constants."""
        for table in instance.cell.data_tables:
            if pin in table.index:
                values = [self.values.get(instance.inputs[name]) if name in instance.inputs else None
                          for name in table.variables]
                if table.sensitive(values, pin):
                    return True
        return False

    # Observability

    def observe(self):
        self.observed_nets = set()
        self.observed_pins = set()
        queue = []

        def mark(net):
            if net not in self.observed_nets:
                self.observed_nets.add(net)
                queue.append(net)

        for net in self.output_ports:
            mark(net)
        for instance in self.instances:
            if instance.cell.kind == "seq":
                for pin, net in instance.inputs.items():
                    if self.data_pin(instance, pin):
                        self.observed_pins.add((id(instance), pin))
                        mark(net)
        while queue:
            net = queue.pop()
            driver = self.drivers.get(net)
            if not driver or driver[0] in ("port", "const"):
                continue
            instance, output = driver
            if instance.cell.kind != "comb":
                continue
            for pin, source in instance.inputs.items():
                if (id(instance), pin) not in self.observed_pins and self.passes_checked(instance, pin, output):
                    self.observed_pins.add((id(instance), pin))
                    mark(source)


# Cones

class Cone:
    def __init__(self, port):
        self.port = port
        self.sites = []
        self.parents = []
        self.endpoints = {}
        self.reconvergent = []
        self.blocking = {}

    def add(self, site, parent):
        self.sites.append(site)
        self.parents.append(parent)
        return len(self.sites) - 1


def trace_cone(circuit, port):
    cone = Cone(port)
    net = circuit.find(port)
    queue = [(net, cone.add(("net", net), None))]
    entered = {}
    expanded = {}

    def endpoint(kind):
        cone.endpoints[kind] = cone.endpoints.get(kind, 0) + 1

    while queue:
        net, stem = queue.pop()
        if net in circuit.output_ports:
            endpoint("output port")
        for instance, pin in circuit.fanout.get(net, []):
            pins = entered.setdefault(id(instance), [])
            pins.append(pin)
            if len(pins) == 2:
                cone.reconvergent.append(instance.name)
            branch = cone.add(("pin", instance, pin), stem)
            kind = instance.cell.kind
            if kind == "seq":
                endpoint("flop data input" if circuit.data_pin(instance, pin) else "other sequential input")
                continue
            if kind == "macro":
                endpoint("macro input")
                continue
            if kind == "sink":
                endpoint("input of a cell without outputs")
                continue
            circuit.refined.add(id(instance))
            for output, target in instance.outputs.items():
                if not circuit.depends(instance, pin, output):
                    continue
                key = (id(instance), output)
                if key in expanded and expanded[key][0] is None:
                    continue
                if circuit.value(target) is not None:
                    reason = "constant"
                elif not circuit.passes_checked(instance, pin, output):
                    reason = "independent"
                else:
                    reason = None
                if key not in expanded:
                    expanded[key] = (reason, cone.add(("pin", instance, output), branch))
                    if reason:
                        cone.blocking[key] = reason
                elif reason:
                    continue
                else:
                    # A second pin of a reconvergent cell opens a gate that the first one found blocked.
                    del cone.blocking[key]
                    expanded[key] = (None, expanded[key][1])
                if not reason:
                    queue.append((target, expanded[key][1]))
            if not instance.outputs:
                endpoint("unconnected output")
    return cone


def site_key(site):
    if site[0] == "net":
        return ("net", site[1])
    return ("pin", id(site[1]), site[2])


def site_name(site):
    if site[0] == "net":
        return site[1]
    return f"{site[1].name}/{site[2]}"


def site_faults(circuit, site):
    """(stuck value, detectable, reason) for both faults of a site."""
    if site[0] == "net":
        net = site[1]
        observed = net in circuit.observed_nets
    else:
        instance, pin = site[1], site[2]
        if pin in instance.outputs or pin in instance.cell.outputs:
            net = instance.outputs.get(pin)
            observed = net is not None and net in circuit.observed_nets
        else:
            net = instance.inputs[pin]
            observed = (id(instance), pin) in circuit.observed_pins
    good = circuit.value(net) if net is not None else None
    faults = []
    for stuck in (0, 1):
        if good == stuck:
            faults.append((stuck, False, "site constant"))
        elif not observed:
            faults.append((stuck, False, "no sensitized path"))
        else:
            faults.append((stuck, True, None))
    return faults


def collapse(circuit, sites):
    """Equivalence classes of the counted faults."""
    parent = {}

    def find(fault):
        while parent[fault] != fault:
            parent[fault] = parent[parent[fault]]
            fault = parent[fault]
        return fault

    def join(first, second):
        if first in parent and second in parent:
            parent[find(first)] = find(second)

    for key in sites:
        for stuck in (0, 1):
            parent[(key, stuck)] = (key, stuck)

    for key, site in sites.items():
        if site[0] == "net":
            stem = key
            net = site[1]
        else:
            instance, pin = site[1], site[2]
            if pin not in instance.outputs:
                continue
            stem = key
            net = instance.outputs[pin]
        branches = circuit.fanout.get(net, [])
        if len(branches) == 1 and net not in circuit.output_ports:
            branch = ("pin", id(branches[0][0]), branches[0][1])
            for stuck in (0, 1):
                join((stem, stuck), (branch, stuck))

    for key, site in sites.items():
        if site[0] != "pin":
            continue
        instance, pin = site[1], site[2]
        cell = instance.cell
        if cell.kind != "comb" or pin not in instance.inputs or len(cell.outputs) != 1 or cell.enables:
            continue
        output = cell.outputs[0]
        table = cell.tables[output]
        if pin not in table.index:
            continue
        for stuck in (0, 1):
            result = table.forced(pin, stuck)
            if result is not None:
                join((key, stuck), (("pin", id(instance), output), result))

    classes = {}
    for fault in parent:
        classes.setdefault(find(fault), []).append(fault)
    return list(classes.values())


# Counting

def port_bits(circuit, port):
    netlist = circuit.netlist
    if port not in netlist.ports:
        raise CountError(f"{circuit.path}: no port {port}")
    if netlist.ports[port] != "input":
        raise CountError(f"{circuit.path}: port {port} is no input")
    if port not in netlist.vectors:
        return [port]
    high, low = netlist.vectors[port]
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(low, high - step, -step)]


def count(circuit, groups, cones):
    result = {"groups": {}, "pins": {}}
    owner = {}
    all_sites = {}
    all_blocking = {}
    inconsistent = 0
    for group, ports in groups.items():
        sites = {}
        endpoints = {}
        blocking_outputs = {}
        reconvergent = []
        pins = 0
        for port in ports:
            for bit in port_bits(circuit, port):
                pins += 1
                cone = cones[bit]
                own = {site_key(site): site for site in cone.sites}
                detectable = sum(detected for site in own.values()
                                 for _, detected, _ in site_faults(circuit, site))
                result["pins"][bit] = {
                    "group": group,
                    "faults": 2 * len(own),
                    "detectable": detectable,
                    "undetectable": 2 * len(own) - detectable,
                    "reconvergent_cells": sorted(set(cone.reconvergent)),
                }
                sites.update(own)
                for kind, number in cone.endpoints.items():
                    endpoints[kind] = endpoints.get(kind, 0) + number
                blocking_outputs.update(cone.blocking)
                reconvergent.extend(f"{bit}: {name}" for name in cone.reconvergent)
        for key in sites:
            owner.setdefault(key, set()).add(group)
        all_sites.update(sites)
        all_blocking.update(blocking_outputs)

        summary = summarize(circuit, sites, blocking_outputs)
        inconsistent += summary.pop("mixed_classes")
        blocking = {"constant": 0, "independent": 0}
        for reason in blocking_outputs.values():
            blocking[reason] += 1
        summary.update({
            "ports": ports,
            "pins": pins,
            "endpoints": endpoints,
            "blocking_gates": blocking,
            "reconvergent_cells": reconvergent,
        })
        result["groups"][group] = summary

    total = summarize(circuit, all_sites, all_blocking)
    total.pop("mixed_classes")
    total["pins"] = sum(group["pins"] for group in result["groups"].values())
    total["shared_between_groups"] = 2 * sum(1 for groups_of in owner.values() if len(groups_of) > 1)
    result["total"] = total
    result["mixed_classes"] = inconsistent
    return result


def summarize(circuit, sites, blocking_outputs):
    faults = {}
    reasons = {"site constant": 0, "no sensitized path": 0}
    boundary = 0
    for key, site in sites.items():
        for stuck, detected, reason in site_faults(circuit, site):
            faults[(key, stuck)] = detected
            if reason:
                reasons[reason] += 1
        if site[0] == "pin" and (id(site[1]), site[2]) in blocking_outputs:
            boundary += 2
    detectable = sum(faults.values())
    classes = collapse(circuit, sites)
    collapsed_detectable = 0
    mixed = 0
    for members in classes:
        states = {faults[fault] for fault in members}
        if len(states) > 1:
            mixed += 1
        if True in states:
            collapsed_detectable += 1
    return {
        "faults": len(faults),
        "detectable": detectable,
        "undetectable": len(faults) - detectable,
        "undetectable_by_reason": reasons,
        "boundary_faults": boundary,
        "collapsed": len(classes),
        "collapsed_detectable": collapsed_detectable,
        "collapsed_undetectable": len(classes) - collapsed_detectable,
        "mixed_classes": mixed,
    }


METHOD = """\
Method: the capture constants {constants} are propagated in three values
through the combinational cells (sequential cells and macros give X). A cone
runs from the port net through combinational cells to the first sequential or
macro input, an output port, or a blocking gate (output constant, or output
independent of the cone's pin), whose pins are counted before the cone stops.
SA0 and SA1 are counted on the port net and on every cell pin in the cone
(uncollapsed). A fault is detectable if its site can take the opposite value
and a path leads to a flop's data input or an output port on which no gate has
its side inputs at a controlling constant. In cones the side inputs are also
looked at together through a window of logic behind them ({window}), so that
a multiplexer split into several gates blocks its unselected leg. Past a
blocking gate, in the core, the path test is a necessary condition only.
Faults in the cones of several pins count once. Collapsed figures merge
equivalent faults only."""


def report(result, netlist_path, constants, window):
    constant_text = ", ".join(f"{name}={value}" for name, value in constants.items())
    window_text = f"{window} levels" if window else "none, gate by gate"
    lines = [f"Input cone stuck-at faults in {netlist_path}", "",
             METHOD.format(constants=constant_text, window=window_text), ""]
    header = f"{'group':<10} {'pins':>5} {'faults':>7} {'detect':>7} {'undet':>6}   " \
             f"{'collapsed':>9} {'detect':>7} {'undet':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    rows = list(result["groups"].items()) + [("total", result["total"])]
    for name, row in rows:
        if name == "total":
            lines.append("-" * len(header))
        lines.append(f"{name:<10} {row['pins']:>5} {row['faults']:>7} {row['detectable']:>7} "
                     f"{row['undetectable']:>6}   {row['collapsed']:>9} {row['collapsed_detectable']:>7} "
                     f"{row['collapsed_undetectable']:>6}")
    lines.append("")
    for name, row in result["groups"].items():
        reasons = row["undetectable_by_reason"]
        endpoints = ", ".join(f"{kind} {number}" for kind, number in sorted(row["endpoints"].items())) or "none"
        lines.append(f"{name}: undetectable {reasons['site constant']} at a constant site, "
                     f"{reasons['no sensitized path']} without a sensitized path; blocking gates "
                     f"{row['blocking_gates']['constant']} with a constant output and "
                     f"{row['blocking_gates']['independent']} with an output independent of the pin "
                     f"({row['boundary_faults']} faults on their outputs); cone ends: {endpoints}")
        if row["reconvergent_cells"]:
            shown = ", ".join(row["reconvergent_cells"][:5])
            lines.append(f"  reconvergence in {len(row['reconvergent_cells'])} cells ({shown}): "
                         "the path test is a necessary condition there")
        else:
            lines.append("  no reconvergence: every cone is a tree")
    if result["total"]["shared_between_groups"]:
        lines.append(f"{result['total']['shared_between_groups']} faults lie in cones of two groups "
                     "and count once in the total")
    if result["mixed_classes"]:
        lines.append(f"warning: {result['mixed_classes']} collapsed classes mix detectable and undetectable faults")
    return "\n".join(lines)


def trace_text(circuit, pin):
    if pin not in circuit.input_ports:
        raise CountError(f"{circuit.path}: no input port bit {pin}")
    cone = trace_cone(circuit, pin)
    lines = [f"cone of {pin}:"]
    children = {}
    for index, parent in enumerate(cone.parents):
        children.setdefault(parent, []).append(index)
    order = []
    stack = [(0, 0)]
    while stack:
        index, depth = stack.pop()
        order.append((index, depth))
        stack.extend((child, depth + 1) for child in reversed(children.get(index, [])))
    for index, depth in order:
        site = cone.sites[index]
        if site[0] == "net":
            where = "port net"
            net = site[1]
        else:
            instance, name = site[1], site[2]
            where = instance.cell.name
            net = instance.outputs.get(name) if name in instance.cell.outputs else instance.inputs.get(name)
        value = circuit.value(net) if net is not None else None
        states = " ".join(f"SA{stuck} {'detectable' if detected else reason}"
                          for stuck, detected, reason in site_faults(circuit, site))
        blocked = f" blocks ({cone.blocking[(id(site[1]), site[2])]})" if site[0] == "pin" and \
            (id(site[1]), site[2]) in cone.blocking else ""
        name = "  " * depth + site_name(site)
        lines.append(f"  {name:<52} {where:<22} {'X' if value is None else value}  {states}{blocked}")
    return "\n".join(lines)


def parse_groups(texts):
    groups = {}
    for text in texts:
        name, _, ports = text.partition("=")
        if not name or not ports:
            raise CountError(f"--group wants NAME=PORT[,PORT...], got {text!r}")
        groups[name] = [port for port in ports.split(",") if port]
    return groups


def parse_constants(texts):
    constants = {}
    for text in texts:
        name, _, value = text.partition("=")
        if value not in ("0", "1") or not name:
            raise CountError(f"--constant wants PORT=0 or PORT=1, got {text!r}")
        constants[name] = int(value)
    return constants


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[],
                        help="further Liberty file, such as a macro's (the standard cells' typical one is always read)")
    parser.add_argument("--group", action="append", default=[], help="NAME=PORT[,PORT...], replaces the default groups")
    parser.add_argument("--constant", action="append", default=[],
                        help="PORT=0|1, replaces the default capture constants")
    parser.add_argument("--window", type=int, default=3, metavar="LEVELS",
                        help="levels of logic behind a cone gate's side inputs that the side-input test "
                             "looks through (0: gate by gate)")
    parser.add_argument("--json", help="write the counts, with each pin's cone, to this file")
    parser.add_argument("--trace", action="append", default=[], metavar="PIN",
                        help="also list the fault sites of this pin's cone, such as pt_in[17]")
    args = parser.parse_args()

    try:
        groups = parse_groups(args.group) if args.group else GROUPS
        constants = parse_constants(args.constant) if args.constant else CAPTURE
        cells = load_cells([STDCELL_LIBERTY] + args.liberty)
        netlist = NetlistParser(args.netlist).parse()
        circuit = Circuit(netlist, cells, args.netlist)
        for group_ports in groups.values():
            for port in group_ports:
                port_bits(circuit, port)
        circuit.propagate(constants)
        circuit.window = args.window
        cones = {bit: trace_cone(circuit, bit) for ports in groups.values()
                 for port in ports for bit in port_bits(circuit, port)}
        circuit.observe()
        result = count(circuit, groups, cones)
        traces = [trace_text(circuit, pin) for pin in args.trace]
    except CountError as error:
        print(f"count_input_faults: {error}", file=sys.stderr)
        return 2

    result["netlist"] = os.path.abspath(args.netlist)
    result["constants"] = constants
    result["window"] = args.window
    print(report(result, args.netlist, constants, args.window))
    for text in traces:
        print()
        print(text)
    if result["total"]["faults"] == 0:
        print("count_input_faults: no faults counted", file=sys.stderr)
        return 2
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2, sort_keys=True)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
