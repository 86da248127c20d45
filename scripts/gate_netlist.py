"""Flat gate-level netlist as the layout writes it, with driver tracing."""

import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
STORAGE = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+|s?lgcp\w+|tie\w+)$")

STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", re.S)


class NetlistError(Exception):
    pass


def name_of(text):
    """Plain name of an identifier or bit select, without the escape."""
    text = text.strip()
    found = re.match(r"^\\(\S+)\s*(\[\d+\])?$", text)
    if found:
        return found.group(1) + (found.group(2) or "")
    return re.sub(r"\s+", "", text)


class Cell:
    def __init__(self, kind, pins, span):
        self.kind = kind
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, text, top):
        self.text = text
        self.ports = {}
        self.cells = {}
        self.drivers = {}

        header = re.search(rf"^\s*module\s+{re.escape(top)}\b[^;]*;", text, re.M)
        if not header:
            raise NetlistError(f"no module {top}")
        end = text.find("endmodule", header.end())
        if end < 0:
            raise NetlistError(f"module {top} has no end")

        for statement in STATEMENT.finditer(text, header.end(), end):
            body = statement.group(0)[:-1]
            if not body.strip():
                continue
            declared = DECLARATION.match(body)
            if declared:
                direction, high, low, names = declared.groups()
                if direction != "wire":
                    bits = None if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                    for port in names.split(","):
                        self.ports[name_of(port)] = (direction, bits)
                continue
            assigned = ASSIGN.match(body)
            if assigned:
                self.drivers[name_of(assigned.group(1))] = (None, name_of(assigned.group(2)))
                continue
            found = INSTANCE.match(body)
            if not found:
                raise NetlistError(f"unparsed statement: {body.strip()[:120]}")
            kind, instance, connections = found.groups()
            pins = {pin: name_of(net) for pin, net in CONNECTION.findall(connections)}
            name = name_of(instance)
            if name in self.cells:
                raise NetlistError(f"instance {name} appears twice")
            self.cells[name] = Cell(kind, pins, (statement.start(), statement.end()))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)

        self.inputs = set()
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                self.inputs.update([port] if bits is None else (f"{port}[{bit}]" for bit in bits))

    def source(self, net):
        """Driver of a net through buffers, delay cells, inverters and assigns.

        Gives (instance or port bit, inverted); the instance is None for an
        undriven net."""
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"loop of buffers at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return (net if net in self.inputs else None), inverted
            instance, pin = driver
            if instance is None:
                net = pin
                continue
            cell = self.cells[instance]
            if BUFFER.match(cell.kind) or INVERTER.match(cell.kind):
                inverted ^= bool(INVERTER.match(cell.kind))
                net = cell.pins.get("A", "")
                continue
            return instance, inverted

    def cone(self, net):
        """Input pins of the logic that drives a net, up to registers, ties, macros and ports."""
        pins = set()
        todo = [net]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            instance, pin = driver
            if instance is None:
                todo.append(pin)
                continue
            cell = self.cells[instance]
            if STORAGE.match(cell.kind) or not cell.kind.startswith("sg13g2_"):
                continue
            for input_pin, input_net in cell.pins.items():
                if input_pin not in OUTPUT_PINS:
                    pins.add((instance, input_pin))
                    todo.append(input_net)
        return pins

    def copies(self, net):
        """The net and every net that buffers, delay cells or inverters make of it."""
        readers = {}
        for cell in self.cells.values():
            output = cell.pins.get("Y" if INVERTER.match(cell.kind) else "X")
            if (BUFFER.match(cell.kind) or INVERTER.match(cell.kind)) and "A" in cell.pins and output:
                readers.setdefault(cell.pins["A"], []).append(output)
        for target, (instance, source) in self.drivers.items():
            if instance is None:
                readers.setdefault(source, []).append(target)
        found = {net}
        todo = [net]
        while todo:
            for copy in readers.get(todo.pop(), []):
                if copy not in found:
                    found.add(copy)
                    todo.append(copy)
        return found


def read(path, top):
    with open(path) as handle:
        return Netlist(handle.read(), top)
