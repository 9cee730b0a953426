"""Reader for the flat gate-level netlists that openroad and yosys write."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start(), match.end()


def clean(name):
    """Drops the escapes that openroad keeps in its own names."""
    return name.replace("\\", "")


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}
        self.start = start
        self.end = end


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.body = []


def _expression(stream, index):
    """Reads a net expression; returns (text or None, next index)."""
    kind, value = stream[index][0], stream[index][1]
    if kind == "constant" or kind == "number":
        return value, index + 1
    if kind == "name":
        index += 1
        if index < len(stream) and stream[index][1] == "[":
            bits = []
            index += 1
            while stream[index][1] != "]":
                bits.append(stream[index][1])
                index += 1
            return f"{value}[{''.join(bits)}]", index + 1
        return value, index
    if value == "{":
        depth = 0
        parts = []
        while True:
            part = stream[index][1]
            parts.append(part)
            depth += {"{": 1, "}": -1}.get(part, 0)
            index += 1
            if depth == 0:
                return "".join(parts), index
    if value == ")":
        return None, index
    raise NetlistError(f"unexpected {value!r} in a connection")


def parse(text):
    """Returns the modules of a netlist by name."""
    stream = list(tokens(text))
    modules = {}
    index = 0
    while index < len(stream):
        kind, value = stream[index][0], stream[index][1]
        if value != "module":
            index += 1
            continue
        module = Module(stream[index + 1][1])
        modules[module.name] = module
        index += 2
        while stream[index][1] != ";":
            if stream[index][0] == "name":
                module.ports.append(stream[index][1])
            index += 1
        index += 1
        while stream[index][1] != "endmodule":
            statement_start = index
            while stream[index][1] != ";":
                index += 1
            statement = stream[statement_start:index]
            index += 1
            _statement(module, statement, text)
        index += 1
    return modules


def _statement(module, statement, text):
    head = statement[0][1]
    if head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        bounds = None
        names = []
        position = 1
        if position < len(statement) and statement[position][1] == "[":
            bounds = (int(statement[position + 1][1]), int(statement[position + 3][1]))
            position += 5
        for kind, value, _, _ in statement[position:]:
            if kind == "name":
                names.append(value)
        for name in names:
            if head in ("input", "output", "inout"):
                module.directions[name] = head
                module.ranges[name] = bounds
        return
    if head == "assign":
        target, position = _expression(statement, 1)
        if statement[position][1] != "=":
            raise NetlistError(f"unreadable assign to {target}")
        source, position = _expression(statement, position + 1)
        module.assigns.append((target, source))
        return
    if statement[0][0] == "name" and len(statement) > 2 and statement[1][0] == "name" and statement[2][1] == "(":
        instance = Instance(head, statement[1][1], statement[0][2], statement[-1][3] + 1)
        position = 3
        while position < len(statement) and statement[position][1] != ")":
            if statement[position][1] == ",":
                position += 1
                continue
            if statement[position][1] != ".":
                raise NetlistError(f"{instance.name}: only named connections are read")
            pin = statement[position + 1][1]
            if statement[position + 2][1] != "(":
                raise NetlistError(f"{instance.name}/{pin}: unreadable connection")
            begin = position + 3
            net, position = _expression(statement, begin)
            if net is None:
                instance.spans[pin] = (statement[position][2], statement[position][2])
            else:
                instance.spans[pin] = (statement[begin][2], statement[position - 1][3])
                instance.pins[pin] = net
            if statement[position][1] != ")":
                raise NetlistError(f"{instance.name}/{pin}: unreadable connection")
            position += 1
        if instance.name in module.instances:
            raise NetlistError(f"instance {instance.name} appears twice")
        module.instances[instance.name] = instance
        return
    raise NetlistError(f"unreadable statement starting {' '.join(t[1] for t in statement[:4])}")


def port_bits(module, name):
    bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    low, high = min(bounds), max(bounds)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


MODEL = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*);")
STATEMENT = re.compile(r"^\s*(assign|always\w*|buf|not|and|or|nand|nor|xor|xnor|ihp_\w+)\b[^;]*;", re.MULTILINE)
BUFFER = re.compile(r"^\s*(assign\s+X\s*=\s*A|buf\s*\(\s*X\s*,\s*A\s*\))\s*;", re.MULTILINE)


def _declared(text):
    """Port names of a declaration's list, without types and ranges."""
    names = []
    for item in text.split(","):
        words = re.sub(r"\[[^]]*\]", " ", item).split()
        if words:
            names.append(words[-1])
    return names


class Library:
    """Pin directions and buffer cells, read from cell models."""

    def __init__(self):
        self.outputs = {}
        self.inputs = {}
        self.buffers = set()

    def read_models(self, text):
        for name, header, body in MODEL.findall(text):
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.DOTALL)
            directions = {}
            for direction, names in DECLARATION.findall(body):
                directions.update((port, direction) for port in _declared(names))
            for item in header.split(","):
                match = re.match(r"\s*(input|output|inout)\b(.*)", item, re.DOTALL)
                if match:
                    directions.update((port, match.group(1)) for port in _declared(match.group(2)))
            self.outputs[name] = {port for port, direction in directions.items() if direction == "output"}
            self.inputs[name] = {port for port, direction in directions.items() if direction == "input"}
            if sorted(directions) == ["A", "X"] and BUFFER.search(body) and len(STATEMENT.findall(body)) == 1:
                self.buffers.add(name)

    def check(self, top):
        missing = sorted({instance.cell for instance in top.instances.values()} - set(self.outputs))
        if missing:
            raise NetlistError(f"no model for {', '.join(missing)}")


class Connectivity:
    """Drivers and loads of every net of a flat top module."""

    def __init__(self, top, library):
        library.check(top)
        self.top = top
        self.library = library
        self.driver = {}
        self.loads = {}
        for port, direction in top.directions.items():
            for bit in port_bits(top, port):
                if direction == "input":
                    self._drive(bit, ("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in top.instances.values():
            for pin, net in instance.pins.items():
                if pin in library.outputs[instance.cell]:
                    self._drive(net, (instance.name, pin))
                elif pin in library.inputs[instance.cell]:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        # An assign joins two nets; its target is treated as a buffer's output.
        for target, source in top.assigns:
            self._drive(target, ("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))

    def _drive(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def is_buffer(self, name):
        instance = self.top.instances.get(name)
        return instance is not None and instance.cell in self.library.buffers

    def source(self, net):
        """Follows a net back through buffers and assigns to its first other driver."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "assign":
                net = pin
            elif self.is_buffer(owner):
                net = self.top.instances[owner].pins.get("A")
                if net is None:
                    return None
            else:
                return driver
        raise NetlistError(f"buffer loop through {net}")

    def sinks(self, net):
        """Every load reached from a net through buffers and assigns."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == "assign":
                    pending.append(pin)
                elif owner != "port" and self.is_buffer(owner):
                    output = self.top.instances[owner].pins.get("X")
                    if output is not None:
                        pending.append(output)
                else:
                    found.append((owner, pin))
        return found
