import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """bits of a declared net, most significant first"""
        if name not in self.range or self.range[name] is None:
            return [(name, None)]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, span):
        self.cell = cell
        self.name = name
        self.span = span
        self.pins = {}


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:], position))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


def constant_bits(text):
    """bits of a sized or plain constant, most significant first"""
    if "'" not in text:
        value = int(text)
        return [("1'b" + bit, None) for bit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] in "xz" else "0"
        bits = pad * (width - len(bits)) + bits
    bits = bits[-width:]
    return [("1'b" + bit, None) for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.text = text
        self.source = source
        self.tokens = tokenize(text, source)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def fail(self, message):
        position = self.peek()[2]
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.source}:{line}: {message}")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                found.append(self.module())
            else:
                self.take()
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        self.take()
        module = Module(self.take()[1], self.source)
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            bus = None
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in DIRECTIONS:
                    direction = self.take()[1]
                    bus = None
                elif word in ("wire", "reg", "logic", "signed"):
                    self.take()
                elif word == "[":
                    bus = self.range_()
                elif word == ",":
                    self.take()
                else:
                    name = self.take()[1]
                    module.ports.append(name)
                    if direction:
                        module.direction[name] = direction
                        module.range[name] = bus
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            if self.peek()[0] == "end":
                self.fail(f"module {module.name} has no endmodule")
            self.statement(module)
        self.take("endmodule")
        return module

    def skip_group(self):
        self.take()
        depth = 0
        while True:
            token = self.take()[1]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def statement(self, module):
        word = self.peek()[1]
        if word in DIRECTIONS or word in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.declaration(module)
        elif word == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                right = ([("1'b0", None)] * len(left) + right)[-len(left):]
            module.assigns.append((left, right))
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            self.fail(f"unexpected '{word}' in module {module.name}, which is not a gate netlist")

    def declaration(self, module):
        kind = self.take()[1]
        bus = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            bus = self.range_()
        while True:
            name = self.take()[1]
            if kind in DIRECTIONS:
                module.direction[name] = kind
                module.range[name] = bus
            elif name not in module.range:
                module.range[name] = bus
            if self.peek()[1] == "[":
                self.fail(f"arrays are not read ({name})")
            if self.peek()[1] == "=":
                self.skip_statement()
                return
            if self.take()[1] == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression(module)
                while self.peek()[1] == ",":
                    self.take()
                    inner += self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "number":
            return constant_bits(self.take()[1])
        if token[0] == "name":
            name = self.take()[1]
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    second = int(self.take()[1])
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [(name, index) for index in range(first, second + step, step)]
                self.take("]")
                return [(name, first)]
            return module.bits(name)
        self.fail(f"unexpected '{token[1]}' in an expression")

    def instance(self, module):
        start = self.peek()[2]
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()[1]
        instance = Instance(cell, name, None)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        end = self.take(";")[2] + 1
        instance.span = (start, end)
        module.instances.append(instance)


def read_modules(paths):
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        texts[path] = text
        for module in Parser(text, path).modules():
            modules[module.name] = module
    return modules, texts


def base_name(module_name):
    """hnsf_bank_clamp for a module that synthesis made unique, such as hnsf_bank_clamp$hnsf_top.u_clamp0"""
    return module_name.split("$", 1)[0]


class Pin:
    __slots__ = ("path", "cell", "pin", "index", "direction", "modules")

    def __init__(self, path, cell, pin, index, direction, modules):
        self.path = path
        self.cell = cell
        self.pin = pin
        self.index = index
        self.direction = direction
        self.modules = modules

    def text(self):
        bit = "" if self.index is None else f"[{self.index}]"
        return f"{'/'.join(self.path) or '(top)'} {self.cell}.{self.pin}{bit}"


class Design:
    """A netlist flattened into nets of single bits. Modules found among the
    netlists are entered, except those named as leaves; every other instance is
    a leaf whose pin directions come from the cell library."""

    def __init__(self, modules, library, top, leaves=()):
        self.modules = modules
        self.library = library
        self.top = top
        self.leaves = set(leaves)
        self.parent = {}
        self.pins = []
        self.constants = {}
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.enter(modules[top], (), ())
        self.nets = {}
        for pin_bits, pin in self.pins:
            self.nets.setdefault(self.find(pin_bits), []).append(pin)

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def union(self, first, second):
        a = self.find(first)
        b = self.find(second)
        if a != b:
            self.parent[a] = b

    def node(self, path, bit):
        if bit[0].startswith("1'b"):
            return ("constant", bit[0][3:])
        return (path, bit[0], bit[1])

    def pin_direction(self, cell, pin):
        if cell in self.modules and cell in self.leaves:
            return self.modules[cell].direction.get(pin)
        return self.library.get(cell, {}).get(pin)

    def enter(self, module, path, module_path):
        for port in module.ports:
            if module.direction.get(port) is None:
                raise NetlistError(f"port {port} of {module.name} has no direction")
        if not path:
            for port in module.ports:
                for bit in module.bits(port):
                    direction = "output" if module.direction[port] == "input" else "input"
                    pin = Pin((), "port", bit[0], bit[1], direction, ())
                    self.pins.append((self.node(path, bit), pin))
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(self.node(path, a), self.node(path, b))
        for instance in module.instances:
            child_path = path + (instance.name,)
            child = self.modules.get(instance.cell)
            if child is not None and instance.cell not in self.leaves:
                for pin, bits in instance.pins.items():
                    if pin not in child.direction:
                        raise NetlistError(f"{'/'.join(child_path)}: {child.name} has no port {pin}")
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{'/'.join(child_path)}.{pin}: {len(bits)} bits for a port of {len(inner)}")
                    for outer_bit, inner_bit in zip(bits, inner):
                        self.union(self.node(path, outer_bit), self.node(child_path, inner_bit))
                self.enter(child, child_path, module_path + (child.name,))
                continue
            for pin, bits in instance.pins.items():
                direction = self.pin_direction(instance.cell, pin)
                if direction is None:
                    raise NetlistError(f"{'/'.join(child_path)}: no direction known for {instance.cell}.{pin}")
                width = len(bits)
                declared = None
                if child is not None and child.range.get(pin) is not None:
                    declared = child.bits(pin)
                for position, bit in enumerate(bits):
                    if declared is not None:
                        index = declared[position][1]
                    else:
                        index = None if width == 1 else width - 1 - position
                    leaf = Pin(child_path, instance.cell, pin, index, direction, module_path)
                    self.pins.append((self.node(path, bit), leaf))


def cell_library(paths):
    """pin directions of every module in behavioural or structural Verilog files"""
    library = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.DOTALL):
            body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.DOTALL)
            match = re.match(r"\s*\\?(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*)", body, re.DOTALL)
            if not match:
                continue
            name, header, rest = match.group(1), match.group(3), match.group(4)
            pins = {}
            direction = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                for word in words:
                    if word in DIRECTIONS:
                        direction = word
                if words and direction:
                    pins[words[-1]] = direction
            for statement in rest.split(";"):
                words = re.sub(r"\[[^\]]*\]", " ", statement).replace(",", " ").split()
                if words and words[0] in DIRECTIONS:
                    for word in words[1:]:
                        if word not in ("wire", "reg", "logic", "signed"):
                            pins[word] = words[0]
            library[name] = pins
    return library


def kit_library(cell_dir, extra=()):
    """the kit's models name only the RVT cells; the other flavours have the same pins"""
    paths = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + list(extra)
    if not paths:
        raise NetlistError(f"no cell models in {cell_dir}")
    library = cell_library(paths)
    for name in list(library):
        match = re.match(r"(.*_ASAP7_75t_)R$", name)
        if match:
            for flavour in ("L", "SL", "SRAM"):
                library.setdefault(match.group(1) + flavour, library[name])
    return library


def main_guard(function):
    try:
        return function()
    except NetlistError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
