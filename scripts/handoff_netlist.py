# ============================================================================
# handoff_netlist.py : gate netlist and Liberty readers for hand-off
# ============================================================================

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],.;:]|\S")
RANGE_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def bit_name(token):
    return token[1:] if token.startswith("\\") else token


# ============================================================================
# Liberty
# ============================================================================


class Library:
    """Pin directions, output functions and sequential cells of a set of
    Liberty files."""

    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        opener = gzip.open if path.suffix == ".gz" else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    pin = None
                    self.directions.setdefault(cell, {})
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin is not None:
                    self.directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", text)
                if match and pin is not None:
                    self.functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    self.sequential.add(cell)

    def has(self, cell):
        return cell in self.directions


# Liberty Boolean syntax of the cells in use: !, *, + and parentheses
def compile_function(text, pins):
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for name in re.findall(r"[A-Za-z_]\w*", text):
        if name not in pins and name not in ("VDD", "VSS"):
            raise NetlistError(f"function '{text}' names an unknown pin {name}")
    code = compile(expression.strip(), "<liberty>", "eval")
    return lambda values: 1 if eval(code, {"VDD": 1, "VSS": 0}, values) else 0


# ============================================================================
# Verilog
# ============================================================================


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.vectors = {}
        self.instances = {}

    def port_bits(self):
        """Every port bit with its direction, in declaration order."""
        bits = []
        for name in self.port_order:
            direction, msb, lsb = self.ports[name]
            if msb is None:
                bits.append((name, direction))
            else:
                step = -1 if msb >= lsb else 1
                bits.extend((f"{name}[{index}]", direction) for index in range(msb, lsb + step, step))
        return bits


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for statement in split_statements(TOKEN.findall(text)):
        head = statement[0]
        if head == "module":
            module = Module(bit_name(statement[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire"):
            declare(module, statement)
        elif head == "assign":
            raise NetlistError(f"{path}: assign statements are not read ({' '.join(statement[:6])})")
        else:
            instance(module, statement, path)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        if statement == ["endmodule"]:
            yield statement
        else:
            raise NetlistError(f"unterminated statement {' '.join(statement[:6])}")


def declare(module, statement):
    kind = statement[0]
    rest = statement[1:]
    msb = lsb = None
    if rest and rest[0] == "[":
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = bit_name(token)
        if msb is not None:
            module.vectors[name] = (msb, lsb)
        if kind != "wire":
            module.ports[name] = (kind, msb, lsb)
            module.port_order.append(name)


def expand(module, token):
    name = bit_name(token)
    if name in module.vectors and not RANGE_BIT.match(token):
        msb, lsb = module.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def instance(module, statement, path):
    if module is None or len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: unparsed statement {' '.join(statement[:6])}")
    master, name = bit_name(statement[0]), bit_name(statement[1])
    connections = {}
    position = 3
    while position < len(statement):
        token = statement[position]
        if token in (",", ")"):
            position += 1
            continue
        if token != "." or statement[position + 2] != "(":
            raise NetlistError(f"{path}: instance {name}: unparsed connection near {token}")
        pin = statement[position + 1]
        position += 3
        bits = []
        depth = 1
        while depth:
            token = statement[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token not in ("{", "}", ","):
                bits.extend(expand(module, token))
        connections[pin] = bits
    module.instances[name] = (master, connections)


# ============================================================================
# Connectivity
# ============================================================================


class Graph:
    """Driver and loads of every net bit of one module. Blocks (partitions
    and macros) and flops are sequential: a walk stops at them."""

    def __init__(self, module, library, blocks=None):
        self.module = module
        self.library = library
        self.blocks = blocks or {}
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        for bit, direction in module.port_bits():
            if direction == "input":
                self.driver[bit] = ("port", bit, None)
            else:
                self.loads.setdefault(bit, []).append(("port", bit, None))
        for name, (master, connections) in module.instances.items():
            directions = self.pin_directions(master)
            if not connections and master in self.library.functions:
                raise NetlistError(f"{name}: {master} has no connection")
            for pin, bits in connections.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    pin_bit = pin if width == 1 and pin in directions else f"{pin}[{width - 1 - offset}]"
                    direction = directions.get(pin_bit, directions.get(pin))
                    if direction is None:
                        raise NetlistError(f"{name}: {master} has no pin {pin_bit}")
                    if direction == "output":
                        self.driver[net] = ("cell", name, pin_bit)
                        self.outputs.setdefault(name, {})[pin_bit] = net
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, pin_bit))
                        self.inputs.setdefault(name, {})[pin_bit] = net

    def pin_directions(self, master):
        if master in self.blocks:
            return dict(self.blocks[master].port_bits())
        if self.library.has(master):
            return self.library.directions[master]
        raise NetlistError(f"no view of cell {master}")

    def master(self, name):
        return self.module.instances[name][0]

    def is_sequential(self, name):
        master = self.master(name)
        return master in self.blocks or master in self.library.sequential or master not in self.library.functions

    def fanin(self, net, limit=100000):
        """Sequential instances, ports and cells in the combinational cone
        behind a net."""
        sources = set()
        cells = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise NetlistError(f"cone behind {net} exceeds {limit} nets")
            driver = self.driver.get(net)
            if driver is None:
                sources.add(("undriven", net, None))
                continue
            kind, name, pin = driver
            if kind == "port" or self.is_sequential(name):
                sources.add(driver)
                continue
            cells.append(name)
            stack.extend(self.inputs.get(name, {}).values())
        return sources, cells

    def fanout(self, net, limit=100000):
        """Sequential instance pins and output ports that a net reaches
        through combinational cells."""
        sinks = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                raise NetlistError(f"cone after {net} exceeds {limit} nets")
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port" or self.is_sequential(name):
                    sinks.add((kind, name, pin))
                else:
                    stack.extend(self.outputs.get(name, {}).values())
        return sinks

    def evaluate(self, net, values, cache=None):
        """Value of a net from values of the sequential outputs and ports
        in its cone."""
        cache = {} if cache is None else cache
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        kind, name, pin = self.driver[net]
        master = self.master(name)
        function = compiled(self.library, master, pin)
        inputs = {input_pin: self.evaluate(input_net, values, cache)
                  for input_pin, input_net in self.inputs.get(name, {}).items()}
        cache[net] = function(inputs)
        return cache[net]


COMPILED = {}


def compiled(library, master, pin):
    key = (master, pin)
    if key not in COMPILED:
        text = library.functions.get(master, {}).get(pin)
        if text is None:
            raise NetlistError(f"{master}/{pin} has no function")
        pins = [name for name, direction in library.directions[master].items() if direction == "input"]
        COMPILED[key] = compile_function(text, pins)
    return COMPILED[key]


def platform_libraries(platform, corner="TT"):
    folder = Path(platform) / "lib" / "NLDM"
    paths = sorted(path for path in folder.glob(f"asap7sc7p5t_*_{corner}_*")
                   if "SRAM" not in path.name and "FAKE" not in path.name)
    paths += sorted(folder.glob("fakeram_*.lib"))
    if not paths:
        raise NetlistError(f"no Liberty files in {folder}")
    return paths
