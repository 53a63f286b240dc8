"""Structural netlist reader for the scan checks"""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|`[^\n]*|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.drivers = {}
        self.loads = {}

    def bits(self, name):
        """Bits of a declared name, most significant first"""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith(("//", "/*", "`")):
            continue
        yield token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit.lower() * 4
                        for digit in digits)
    else:
        value = format(int(digits), "b")
    value = value.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in value]


def is_constant(net):
    return net.startswith("1'b")


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Read an expression as a list of bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters of {module.name} are not supported")
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                width = self.range() if self.peek() == "[" else None
                if self.peek() in ("wire", "reg"):
                    self.take()
                    width = self.range() if self.peek() == "[" else width
                name = self.take()
                module.ports.append(name)
                module.directions[name] = direction
                if width:
                    module.widths[name] = width
            elif token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                width = self.range() if self.peek() == "[" else None
                if self.peek() in ("wire", "reg"):
                    self.take()
                    width = self.range() if self.peek() == "[" else width
                while True:
                    name = self.take()
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if width:
                        module.widths[name] = width
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.source}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
            elif token in ("specify", "initial", "always", "function", "task", "generate", "primitive"):
                raise NetlistError(f"{self.source}: '{token}' in {module.name} is not a structural netlist")
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    raise NetlistError(f"{self.source}: parameters on an instance of {token} are not supported")
                instance.name = self.take()
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                if instance.name in module.instances:
                    raise NetlistError(f"{self.source}: instance {instance.name} twice in {module.name}")
                module.instances[instance.name] = instance

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.peek()
            if token == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def declared_pins(statement, pins, direction=None, width=None):
    """Add the pins of one declaration, and return the direction and width that carry on"""
    match = re.match(r"\s*(input|output|inout)\b(.*)", statement, re.S)
    if match:
        direction, statement = match.group(1), match.group(2)
        width = None
        statement = re.sub(r"^\s*(wire|reg)\b", "", statement)
        span = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)", statement, re.S)
        if span:
            width = (int(span.group(1)), int(span.group(2)))
            statement = span.group(3)
    if direction:
        for name in re.findall(r"[A-Za-z_]\w*", statement):
            pins[name] = (direction, width)
    return direction, width


def read_cell_ports(paths):
    """Pin directions and widths of the library cells and macros, from their simulation models"""
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule",
                                 text, re.S | re.M):
            name, header, body = match.groups()
            pins = {}
            direction = width = None
            for piece in header.split(","):
                if re.match(r"\s*(input|output|inout)\b", piece):
                    direction, width = declared_pins(piece, pins)
                elif direction:
                    declared_pins(piece, pins, direction, width)
            for statement in body.split(";"):
                if re.match(r"\s*(input|output|inout)\b", statement):
                    declared_pins(statement, pins)
            if name not in cells:
                cells[name] = pins
    return cells


class Design:
    """Modules of the netlists, with the drivers and loads of every net bit"""

    def __init__(self, netlists, cell_models, top):
        self.modules = {}
        for path in netlists:
            if not Path(path).is_file():
                raise NetlistError(f"no netlist {path}")
            self.modules.update(Parser(Path(path).read_text(), path).modules())
        if top not in self.modules:
            raise NetlistError(f"no module {top} in {', '.join(netlists)}")
        self.cells = read_cell_ports(cell_models)
        self.top = top
        for module in self.modules.values():
            self.connect(module)

    def pin_directions(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (module.directions[port], module.widths.get(port)) for port in module.ports}
        if cell in self.cells:
            return self.cells[cell]
        raise NetlistError(f"no model of cell {cell}")

    def pin_bits(self, cell, pin):
        direction, width = self.pin_directions(cell)[pin]
        if not width:
            return direction, [pin]
        high, low = width
        step = -1 if high >= low else 1
        return direction, [f"{pin}[{index}]" for index in range(high, low + step, step)]

    def connect(self, module):
        for port in module.ports:
            if port not in module.directions:
                raise NetlistError(f"port {port} of {module.name} has no direction")
            for bit in module.bits(port):
                if module.directions[port] == "input":
                    module.drivers[bit] = ("port", bit)
                else:
                    module.loads.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            module.drivers[target] = ("assign", source)
            module.loads.setdefault(source, []).append(("assign", target))
        for instance in module.instances.values():
            directions = self.pin_directions(instance.cell)
            for pin, nets in instance.pins.items():
                if pin not in directions:
                    raise NetlistError(f"{instance.cell} {instance.name} in {module.name} has no pin {pin}")
                direction, bits = self.pin_bits(instance.cell, pin)
                if nets and len(nets) != len(bits):
                    raise NetlistError(f"pin {pin} of {instance.name} in {module.name} takes {len(bits)} bits, "
                                       f"not {len(nets)}")
                for bit, net in zip(bits, nets):
                    if is_constant(net):
                        continue
                    if direction == "output":
                        if net in module.drivers:
                            raise NetlistError(f"net {net} in {module.name} has two drivers")
                        module.drivers[net] = (instance.name, bit)
                    else:
                        module.loads.setdefault(net, []).append((instance.name, bit))

    def net_of(self, module, instance, pin):
        """Net bit on one pin bit of an instance, or None when the pin is open"""
        cell = module.instances[instance]
        name = pin.split("[")[0]
        if name not in cell.pins or not cell.pins[name]:
            return None
        _, bits = self.pin_bits(cell.cell, name)
        return cell.pins[name][bits.index(pin)]
