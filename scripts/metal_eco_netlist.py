"""Cell functions, flat netlists and bit-parallel simulation for the metal-only ECO."""

import gzip
import hashlib
import re
from collections import defaultdict

import numpy

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1

FLOP_PREFIXES = ("DFF", "SDF")
STATE_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeregfile")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


class NetlistError(Exception):
    pass


# Liberty pins and functions
def _block(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def read_liberty(paths):
    """{cell: {pin: (direction, function or None)}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            body = _block(text, match.end())
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = _block(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def function_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()'&|]|\S", text)


def translate(text, operand, zero="0", one="MASK", negate="~"):
    """A Liberty function as an expression, with operand(name) for each input."""
    output = []
    previous_operand = False
    for token in function_tokens(text):
        starts_operand = re.match(r"[A-Za-z_(!01]", token) is not None
        if previous_operand and starts_operand:
            output.append("&")
        if token == "!":
            output.append(negate)
            previous_operand = False
        elif token in ("*", "&"):
            output.append("&")
            previous_operand = False
        elif token in ("+", "|"):
            output.append("|")
            previous_operand = False
        elif token == "^":
            output.append("^")
            previous_operand = False
        elif token == "(":
            output.append("(")
            previous_operand = False
        elif token == ")":
            output.append(")")
            previous_operand = True
        elif token == "'":
            output[-1] = f"({negate}{output[-1]})"
            previous_operand = True
        elif token in ("0", "1"):
            output.append(zero if token == "0" else one)
            previous_operand = True
        else:
            output.append(operand(token))
            previous_operand = True
    return " ".join(output)


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.functions = {}

    def has(self, master):
        return master in self.cells

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return "input"
        bus = pin.split("[", 1)[0]
        for name in (pin, bus):
            if name in cell:
                return cell[name][0]
        if master.startswith("fakeregfile"):
            return "output" if bus == "rdata_out" else "input"
        raise NetlistError(f"{master} has no pin {pin}")

    def inputs(self, master):
        return sorted(pin for pin, (direction, _) in self.cells[master].items() if direction == "input")

    def function_text(self, master, pin):
        return self.cells[master][pin][1]

    def evaluator(self, master, pin):
        """A function of the input values in the order of self.inputs(master)."""
        key = (master, pin)
        if key not in self.functions:
            text = self.function_text(master, pin)
            if text is None:
                raise NetlistError(f"{master}/{pin} has no function")
            names = self.inputs(master)
            body = translate(text, lambda name: f"v{names.index(name)}")
            arguments = ", ".join(f"v{index}" for index in range(len(names)))
            self.functions[key] = eval(f"lambda {arguments}: ({body}) & MASK", {"MASK": MASK})
        return self.functions[key]


# Flat structural Verilog
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self._read(path)
        self._connect()

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                self._declare(head, statement)
                continue
            if head == "wire":
                continue
            if head == "assign":
                raise NetlistError(f"{path} has an assign, which this reader does not take: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise NetlistError(f"{path}: cannot read '{statement[:80]}'")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = plain(bit)
                    continue
                pins[pin] = plain(net.strip())
            self.cells[plain(name)] = master
            self.pins[plain(name)] = pins

    def _declare(self, kind, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if not match:
            raise NetlistError(f"cannot read port '{statement}'")
        _, bus, high, low, name = match.groups()
        low, high = (int(low), int(high)) if bus else (0, 0)
        names = [name] if not bus else [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
        (self.inputs if kind == "input" else self.outputs).extend(names)

    def _connect(self):
        for name in self.inputs:
            self.driver[name] = ("<port>", name)
        for instance, pins in self.pins.items():
            master = self.cells[instance]
            if not self.library.has(master):
                if master.startswith(PHYSICAL_PREFIXES):
                    continue
                raise NetlistError(f"no Liberty cell for {master} ({instance})")
            for pin, net in pins.items():
                if self.library.direction(master, pin) == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers in {self.path}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_state(self, instance):
        return self.cells[instance].startswith(STATE_PREFIXES)

    def is_flop(self, instance):
        return self.cells[instance].startswith(FLOP_PREFIXES)

    def input_pins(self, instance):
        master = self.cells[instance]
        return [(pin, self.pins[instance].get(pin)) for pin in self.library.inputs(master)]


def register_key(instance):
    """A register's name without the kind of flop that synthesis appends."""
    return instance.split("$", 1)[0]


# Random leaves
# Each block of patterns draws ports and registers with its own chance of a one, so that corners where most of
# them sit at 0 or 1 are visited too. The first four patterns are the corners themselves.
BLOCK_BIASES = [(0.5, 0.5)] * 8 + [(0.1, 0.1), (0.9, 0.9), (0.02, 0.02), (0.98, 0.98), (0.02, 0.98),
                                    (0.98, 0.02), (0.2, 0.8), (0.8, 0.2)]
_BLOCK = PATTERNS // len(BLOCK_BIASES)
PORT_BIAS = numpy.repeat(numpy.array([port for port, _ in BLOCK_BIASES]), _BLOCK)
STATE_BIAS = numpy.repeat(numpy.array([state for _, state in BLOCK_BIASES]), _BLOCK)
for _index, (_port, _state) in enumerate(((0.0, 0.0), (1.0, 1.0), (0.0, 1.0), (1.0, 0.0))):
    PORT_BIAS[_index] = _port
    STATE_BIAS[_index] = _state


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
    bias = PORT_BIAS if key.startswith("port:") else STATE_BIAS
    bits = numpy.random.default_rng(seed).random(PATTERNS) < bias
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little") & MASK


def ones(value):
    return bin(value).count("1")


class Simulator:
    """Signatures of every net, with registers, macros and clock gates as random leaves."""

    def __init__(self, netlist, held=None):
        self.netlist = netlist
        self.held = dict(held or {})
        self.values = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}
        self.order = []

    def leaf(self, net):
        instance, pin = self.netlist.driver[net]
        if instance == "<port>":
            return leaf_value("port:" + pin)
        master = self.netlist.cells[instance]
        if master.startswith(FLOP_PREFIXES):
            state = leaf_value("flop:" + register_key(instance))
            return (~state & MASK) if pin.startswith("QN") else state
        if master.startswith(STATE_PREFIXES):
            return leaf_value(f"out:{instance}/{pin}")
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        return None

    def value(self, net):
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = self.held[current]
                stack.pop()
                continue
            if current not in netlist.driver:
                raise NetlistError(f"net {current} has no driver in {netlist.path}")
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            inputs = netlist.input_pins(instance)
            missing = [input_net for _, input_net in inputs if input_net not in self.values]
            if any(input_net is None for _, input_net in inputs):
                raise NetlistError(f"{instance} has an open input")
            if missing:
                stack.extend(missing)
                continue
            function = netlist.library.evaluator(netlist.cells[instance], pin)
            self.values[current] = function(*(self.values[input_net] for _, input_net in inputs))
            self.order.append(current)
            stack.pop()
        return self.values[net]
