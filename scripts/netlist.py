# ============================================================================
# netlist.py : structural Verilog netlist reader for the checks
# ============================================================================
import gzip
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>.)
""", re.VERBOSE | re.DOTALL)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

# ASAP7 cell pins that drive a net
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class NetlistError(Exception):
    pass


def cell_vt(cell):
    match = VT_SUFFIX.search(cell)
    return match.group(1) if match else None


def is_std_cell(cell):
    return cell_vt(cell) is not None


def is_physical_only(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_flop(cell):
    return is_std_cell(cell) and cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_gate(cell):
    return is_std_cell(cell) and cell.startswith("ICG")


def is_buffer(cell):
    return is_std_cell(cell) and cell.startswith(("BUF", "INV", "CKINV", "HB"))


def is_inverter(cell):
    return is_std_cell(cell) and cell.startswith(("INV", "CKINV"))


# Spare cells are named with this prefix and drive nothing but other spares
SPARE_PREFIX = "spare_"


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self._drivers = None
        self._loads = None

    def port_bits(self, port):
        return expand_name(port, self.ranges)

    # Union of nets joined by plain assigns
    def find(self, net):
        root = net
        while root in self.aliases:
            root = self.aliases[root]
        while net != root:
            upper = self.aliases[net]
            self.aliases[net] = root
            net = upper
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # An input port, else any port, names the joined net
        if self.rank(second) > self.rank(first):
            first, second = second, first
        self.aliases[second] = first

    def rank(self, net):
        direction = self.directions.get(net.split("[")[0])
        return {"input": 2, "output": 1, "inout": 1}.get(direction, 0)

    def canonical(self):
        for inst in self.instances:
            for pin, bits in inst.pins.items():
                inst.pins[pin] = [self.find(b) if not is_constant(b) else b for b in bits]

    def index(self, library):
        drivers = {}
        loads = {}
        for inst in self.instances:
            child = library.get(inst.cell)
            for pin, bits in inst.pins.items():
                for position, net in enumerate(bits):
                    if is_constant(net):
                        continue
                    if child is not None:
                        child_bits = child.port_bits(pin)
                        if len(child_bits) != len(bits):
                            raise NetlistError(f"{self.name}: {inst.name}.{pin} has {len(bits)} bits, "
                                               f"{child.name} declares {len(child_bits)}")
                        output = child.directions.get(pin) == "output"
                    else:
                        output = pin in CELL_OUTPUTS
                    if output:
                        drivers[net] = (inst, pin, position)
                    else:
                        loads.setdefault(net, []).append((inst, pin, position))
        self._drivers = drivers
        self._loads = loads

    def driver(self, net):
        return self._drivers.get(net)

    def loads(self, net):
        return self._loads.get(net, [])


def is_constant(bit):
    return bit in ("0", "1", "x", "z")


def expand_name(name, ranges):
    span = ranges.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> i) & 1) for i in range(31, -1, -1)]
    width, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].lower()
    bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per is None:
        value = int(digits)
        digits = bin(value)[2:]
        bits_per = 1
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit != "z" else "z"] * bits_per)
        else:
            bits.extend(format(int(digit, 16), f"0{bits_per}b")[-bits_per:])
    if width:
        width = int(width)
        bits = (["0"] * width + bits)[-width:]
    return bits


class Parser:
    def __init__(self, text, source):
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name" if PLAIN_NAME.match(value) else "escaped"
                if kind == "escaped":
                    value = "\\" + value
            self.tokens.append((kind, value))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token[1]}' "
                               f"near token {self.position}")
        self.position += 1
        return token[1]

    def skip_to(self, text):
        while self.take() != text:
            pass

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.take() == "module":
                found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            while self.peek()[1] != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    continue
                if token in (",", "wire", "logic", "reg"):
                    continue
                if token == "[":
                    self.position -= 1
                    span = self.range()
                    name = self.take()
                    module.ranges[name] = span
                    token = name
                module.port_order.append(token)
                if direction is not None:
                    module.directions[token] = direction
            self.take(")")
        self.take(";")
        while True:
            kind, token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in ("wire", "reg", "tri", "logic", "supply0", "supply1", "wand", "wor"):
                self.declaration(module, None)
            elif token == "assign":
                self.assign(module)
            elif token in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                if token == "specify":
                    self.skip_to("endspecify")
                else:
                    self.skip_to(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: module {module.name}: cannot read '{token}'")
        module.canonical()
        return module

    def skip_balanced_after(self, opener):
        self.take(opener)
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module, direction):
        self.take()
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if direction is not None:
                module.directions[name] = direction
            if self.peek()[1] == "=":
                self.take("=")
                bits = self.expression(module)
                self.connect(module, expand_name(name, module.ranges), bits)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.source}: bad declaration of {name}")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            start = self.position
            try:
                right = self.expression(module)
                ok = self.peek()[1] in (",", ";")
            except NetlistError:
                ok = False
            if not ok:
                # Logic in an assign leaves the left side without a known driver
                self.position = start
                depth = 0
                while not (depth == 0 and self.peek()[1] in (",", ";")):
                    token = self.take()
                    if token in ("(", "{", "["):
                        depth += 1
                    elif token in (")", "}", "]"):
                        depth -= 1
            else:
                self.connect(module, left, right)
            if self.take() == ";":
                return

    def connect(self, module, left, right):
        if len(right) < len(left):
            right = ["0"] * (len(left) - len(right)) + right
        right = right[-len(left):]
        for target, source in zip(left, right):
            if is_constant(source):
                module.instances.append(Instance("<const>", f"<{target}={source}>", {"Y": [target]}))
            else:
                module.join(source, target)

    def expression(self, module):
        kind, token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind in ("name", "escaped"):
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return expand_name(name, module.ranges)
        raise NetlistError(f"{self.source}: cannot read expression at '{token}'")

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        name = self.take()
        if self.peek()[1] == "[":
            self.range()
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                pin = f"#{position}"
                bits = self.expression(module)
            position += 1
            if bits:
                pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Design:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            for module in Parser(read_text(path), path).modules():
                self.modules[module.name] = module
        if not self.modules:
            raise NetlistError("no module found in " + " ".join(paths))
        for module in self.modules.values():
            module.index(self.modules)

    def top(self, name=None):
        if name:
            if name not in self.modules:
                raise NetlistError(f"top module {name} not found")
            return self.modules[name]
        used = {inst.cell for m in self.modules.values() for inst in m.instances}
        tops = [m for m in self.modules if m not in used]
        if len(tops) != 1:
            raise NetlistError("cannot pick a top module among " + ", ".join(sorted(tops)))
        return self.modules[tops[0]]

    # Every leaf instance below a module, with its hierarchical path
    def leaves(self, module, prefix=""):
        for inst in module.instances:
            if inst.cell == "<const>":
                continue
            child = self.modules.get(inst.cell)
            path = prefix + inst.name
            if child is None:
                yield path, inst
            else:
                yield from self.leaves(child, path + "/")

    # Leaf paths of the spare cells below a module. A cell under the spare
    # prefix whose output reaches a cell of the design is design logic.
    def spares(self, module, prefix=""):
        found = set()
        for inst in module.instances:
            child = self.modules.get(inst.cell)
            path = prefix + inst.name
            if child is not None:
                found |= self.spares(child, path + "/")
            elif self.is_spare(module, inst):
                found.add(path)
        return found

    @staticmethod
    def is_spare(module, inst):
        if not inst.name.lstrip("\\").startswith(SPARE_PREFIX):
            return False
        for pin, bits in inst.pins.items():
            if pin not in CELL_OUTPUTS:
                continue
            for net in bits:
                if is_constant(net):
                    continue
                base = net.split("[")[0]
                if module.directions.get(base) in ("output", "inout"):
                    return False
                for load, _, _ in module.loads(net):
                    if not load.name.lstrip("\\").startswith(SPARE_PREFIX):
                        return False
        return True

    def black_boxes(self, module):
        seen = {}
        for _, inst in self.leaves(module):
            if not is_std_cell(inst.cell):
                seen[inst.cell] = seen.get(inst.cell, 0) + 1
        return seen


def fail(message):
    print(f"ERROR: {message}")
    print(f"FAIL: {os.path.basename(sys.argv[0])} could not run")
    sys.exit(2)
