#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_crossings.py  Reset assertion paths into retained state
# ---------------------------------------------------------------------------

import argparse
import bisect
import hashlib
import os
import re
import sys
import time

# ===========================================================================
# Resets and retained state
# ===========================================================================

RESET_PORTS = ("rst_n", "hresetn")
FUNCTIONAL_CONSTANTS = {"scan_en": 0, "test_mode": 0}
CORE_CLOCKS = frozenset({"ref_hf", "ref_lf"})
BUS_CLOCKS = frozenset({"hclk"})

# A reset retains the registers it does not clear outside its own clock
# domain, the registers of its own domain that have another reset, and the
# listed macros. The power-on reset owns every domain and retains nothing.
RESETS = [
    {"name": "rst_n", "ports": ("rst_n",), "own": CORE_CLOCKS,
     "macros": ("u_taps0.u_macro", "u_taps1.u_macro", "u_seeds.u_macro")},
    {"name": "hresetn", "ports": ("hresetn",), "own": BUS_CLOCKS, "macros": "all"},
    {"name": "power-on", "ports": ("rst_n", "hresetn"), "own": None, "macros": ()},
]

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LIBERTY = [
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib",
]

KIND_ORDER = ["clock", "data", "enable", "reset", "chip_select", "write_enable", "mask", "address"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ===========================================================================
# Boolean functions
# ===========================================================================

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]|\S")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while True:
            token = peek()
            if token in ("&", "*"):
                take()
            elif token is None or token in ("|", "+", "^", ")", "'"):
                return node
            node = ("and", node, unary())

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(text)
        return ("var", token)

    node = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return node


def variables_of(node, found):
    if node[0] == "var":
        found.setdefault(node[1], len(found))
    elif node[0] != "const":
        for child in node[1:]:
            variables_of(child, found)
    return found


class Function:
    def __init__(self, text):
        self.text = text
        tree = parse_function(text)
        self.variables = tuple(variables_of(tree, {}))
        count = len(self.variables)
        if count > 10:
            raise ValueError(text)
        rows = 1 << count
        self.full = (1 << rows) - 1
        columns = {}
        for i, name in enumerate(self.variables):
            mask = 0
            for row in range(rows):
                if row >> i & 1:
                    mask |= 1 << row
            columns[name] = mask
        self.table = self.evaluate(tree, columns)
        self.cache = {}

    def evaluate(self, node, columns):
        kind = node[0]
        if kind == "var":
            return columns[node[1]]
        if kind == "const":
            return self.full if node[1] else 0
        if kind == "not":
            return self.evaluate(node[1], columns) ^ self.full
        left = self.evaluate(node[1], columns)
        right = self.evaluate(node[2], columns)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    # Value when the known inputs fix it, else the inputs it still depends on
    def restrict(self, known):
        key = tuple(known.get(name) for name in self.variables)
        if key in self.cache:
            return self.cache[key]
        fixed_mask = 0
        fixed_value = 0
        for i, value in enumerate(key):
            if value is not None:
                fixed_mask |= 1 << i
                fixed_value |= value << i
        rows = [row for row in range(1 << len(self.variables)) if row & fixed_mask == fixed_value]
        outputs = {self.table >> row & 1 for row in rows}
        if len(outputs) == 1:
            result = (outputs.pop(), ())
        else:
            depends = []
            for i, name in enumerate(self.variables):
                if fixed_mask >> i & 1:
                    continue
                if any((self.table >> row & 1) != (self.table >> (row ^ (1 << i)) & 1) for row in rows):
                    depends.append(name)
            result = (None, tuple(depends))
        self.cache[key] = result
        return result


# ===========================================================================
# Liberty
# ===========================================================================

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read Liberty {path}: {error.strerror}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.isspace() and not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced braces")
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        if i + 1 < count and tokens[i + 1] == ":":
            j = i + 2
            value = []
            while j < count and tokens[j] not in (";", "}"):
                value.append(tokens[j])
                j += 1
            stack[-1].attributes[token] = unquote(" ".join(value))
            i = j
            continue
        if i + 1 < count and tokens[i + 1] == "(":
            j = i + 2
            args = []
            while j < count and tokens[j] != ")":
                args.append(tokens[j])
                j += 1
            j += 1
            if j < count and tokens[j] == "{":
                group = Group(token, [unquote(arg) for arg in "".join(args).split(",") if arg])
                stack[-1].groups.append(group)
                stack.append(group)
                j += 1
            i = j
            continue
        fail(f"{path}: cannot read Liberty near '{token}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if not libraries:
        fail(f"{path}: no library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.state = {}
        self.clock_pins = ()
        self.next_state = None
        self.clear = None
        self.preset = None
        self.latch_enable = None
        self.test_enables = set()
        self.gate_clock = None
        self.gate_enables = ()
        self.gate_tests = ()
        self.gate_closed = 0
        self.roles = {}


def function_of(text, where):
    try:
        return Function(text)
    except (ValueError, RecursionError):
        fail(f"cannot read function '{text}' of {where}")


def bus_bits(library, bus):
    types = {group.args[0]: group for group in library.children("type") if group.args}
    bus_type = types.get(bus.attributes.get("bus_type", ""))
    if bus_type is None:
        fail(f"bus {bus.args[0]} has no type")
    high = int(bus_type.attributes.get("bit_from", "0"))
    low = int(bus_type.attributes.get("bit_to", "0"))
    step = -1 if high >= low else 1
    return [f"{bus.args[0]}[{bit}]" for bit in range(high, low + step, step)]


def related_pins(group):
    found = set()
    for timing in group.children("timing"):
        if "related_pin" in timing.attributes:
            found.update(timing.attributes["related_pin"].split())
    for pin in group.children("pin"):
        found |= related_pins(pin)
    return found


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        for group in library.children("cell"):
            cell = model_cell(library, group)
            cells[cell.name] = cell
    return cells


def model_cell(library, group):
    cell = Cell(group.args[0])
    pins = {}
    for pin in group.children("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in group.children("bus"):
        bits = bus_bits(library, bus)
        cell.buses[bus.args[0]] = bits
        for bit in bits:
            pins[bit] = bus
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
        elif direction == "inout":
            fail(f"{cell.name}: inout pin {name} is not handled")

    for test_cell in group.children("test_cell"):
        for pin in test_cell.children("pin"):
            if pin.attributes.get("signal_type") == "test_scan_enable":
                cell.test_enables.update(pin.args)

    flops = group.children("ff")
    latches = group.children("latch")
    if group.children("ff_bank") or group.children("latch_bank"):
        fail(f"{cell.name}: register banks are not handled")
    if group.children("memory"):
        model_macro(cell, group, pins)
    elif "clock_gating_integrated_cell" in group.attributes:
        model_clock_gate(cell, group, pins)
    elif flops or latches:
        state = (flops or latches)[0]
        cell.state = {state.args[0]: 0, state.args[1]: 1} if len(state.args) > 1 else {state.args[0]: 0}
        attributes = state.attributes
        if flops:
            cell.kind = "ff"
            clocked_on = function_of(attributes["clocked_on"], cell.name)
            cell.clock_pins = clocked_on.variables
            cell.next_state = function_of(attributes["next_state"], cell.name)
        else:
            cell.kind = "latch"
            cell.latch_enable = function_of(attributes["enable"], cell.name)
            cell.clock_pins = cell.latch_enable.variables
            cell.next_state = function_of(attributes["data_in"], cell.name)
        if "clear" in attributes:
            cell.clear = function_of(attributes["clear"], cell.name)
        if "preset" in attributes:
            cell.preset = function_of(attributes["preset"], cell.name)
        for name in cell.outputs:
            text = pins[name].attributes.get("function")
            if text is None:
                fail(f"{cell.name}: output {name} has no function")
            cell.functions[name] = function_of(text, f"{cell.name}/{name}")
    else:
        for name in cell.outputs:
            text = pins[name].attributes.get("function")
            if text is None or "three_state" in pins[name].attributes:
                cell.kind = "opaque"
                continue
            cell.functions[name] = function_of(text, f"{cell.name}/{name}")
    return cell


def model_clock_gate(cell, group, pins):
    cell.kind = "icg"
    style = group.attributes["clock_gating_integrated_cell"]
    cell.gate_closed = 1 if "negedge" in style else 0
    enables = []
    tests = []
    for name, pin in pins.items():
        attributes = pin.attributes
        if attributes.get("clock_gate_clock_pin") == "true":
            cell.gate_clock = name
        elif attributes.get("clock_gate_enable_pin") == "true":
            enables.append(name)
        elif attributes.get("clock_gate_test_pin") == "true":
            tests.append(name)
    cell.gate_enables = tuple(enables)
    cell.gate_tests = tuple(tests)
    cell.clock_pins = (cell.gate_clock,)
    if cell.gate_clock is None or not enables or len(cell.outputs) != 1:
        fail(f"{cell.name}: clock gate without clock, enable or single output")


def model_macro(cell, group, pins):
    cell.kind = "macro"
    write_clocks = set()
    for bus in group.children("bus"):
        for write in bus.children("memory_write"):
            clock = write.attributes.get("clocked_on", "").strip()
            write_clocks.add(clock)
            for bit in cell.buses[bus.args[0]]:
                cell.roles[bit] = "data"
            for bit in cell.buses.get(write.attributes.get("address", "").strip(), []):
                cell.roles[bit] = "address"
            if clock in pins:
                cell.roles[clock] = "clock"
    if not write_clocks:
        fail(f"{cell.name}: memory without a write port")
    for name, pin in pins.items():
        if name in cell.roles or name not in cell.inputs:
            continue
        if not related_pins(pin) & write_clocks:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        if pin.kind == "bus" and "wmask" in pin.attributes.get("bus_type", ""):
            cell.roles[name] = "mask"
        elif base.startswith("csb"):
            cell.roles[name] = "chip_select"
        elif base.startswith("web"):
            cell.roles[name] = "write_enable"
        else:
            cell.roles[name] = base
    cell.clock_pins = tuple(name for name, role in cell.roles.items() if role == "clock")


def is_buffer(cell):
    return cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1


# ===========================================================================
# Netlist
# ===========================================================================

VERILOG_TOKEN = re.compile(r"""
    (\s+)
  | (//[^\n]*|/\*.*?\*/)
  | (\\\S+)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | ([(){}\[\]:;,.=#])
  | (.)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = []


class VerilogReader:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.lines = [0]
        for match in re.finditer(r"\n", text):
            self.lines.append(match.end())
        self.kinds = []
        self.values = []
        self.starts = []
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastindex
            if kind <= 2:
                continue
            if kind == 7:
                self.error(match.start(), f"unexpected character '{match.group()}'")
            self.kinds.append(kind)
            self.values.append(match.group())
            self.starts.append(match.start())
        self.position = 0

    def error(self, offset, message):
        line = bisect.bisect_right(self.lines, offset)
        start = self.lines[line - 1]
        end = self.text.find("\n", start)
        source = self.text[start:end if end >= 0 else len(self.text)].strip()
        fail(f"{self.path}:{line}: {message}: {source[:120]}")

    def here(self):
        if self.position < len(self.starts):
            return self.starts[self.position]
        return len(self.text)

    def peek(self):
        if self.position < len(self.values):
            return self.values[self.position]
        return None

    def take(self, expected=None):
        if self.position >= len(self.values):
            self.error(len(self.text), "unexpected end of file")
        value = self.values[self.position]
        if expected is not None and value != expected:
            self.error(self.starts[self.position], f"expected '{expected}'")
        self.position += 1
        return value

    def name(self):
        if self.position >= len(self.values) or self.kinds[self.position] not in (3, 5):
            self.error(self.here(), "expected a name")
        return self.take()

    def number(self):
        if self.position >= len(self.values) or self.kinds[self.position] != 4:
            self.error(self.here(), "expected a number")
        return int(self.take())

    def parse(self):
        netlist = Netlist()
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                self.error(self.starts[self.position - 1], "expected module")
            if netlist.module is not None:
                self.error(self.starts[self.position - 1], "a flat netlist has one module")
            netlist.module = self.name()
            self.module_body(netlist)
        if netlist.module is None:
            fail(f"{self.path}: no module")
        return netlist

    def module_body(self, netlist):
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            start = self.here()
            word = self.peek()
            if word is None:
                self.error(start, "no endmodule")
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(netlist)
                    self.take("=")
                    right = self.expression(netlist)
                    if len(left) != len(right):
                        self.error(start, "assign of unequal widths")
                    netlist.aliases.extend(zip(left, right))
                    if self.peek() != ",":
                        break
                    self.take()
                self.take(";")
            elif self.kinds[self.position] in (3, 5):
                self.instance(netlist, start)
            else:
                self.error(start, "cannot parse")

    def declaration(self, netlist):
        start = self.here()
        direction = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        width = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            width = (high, low)
        while True:
            name = self.name()
            if width is not None:
                netlist.buses[name] = width
            if direction != "wire":
                netlist.ports[name] = direction
            if self.peek() != ",":
                break
            self.take()
        if self.peek() != ";":
            self.error(start, "cannot parse declaration")
        self.take()

    def instance(self, netlist, start):
        cell = self.take()
        if self.peek() == "#":
            self.error(start, "parameters on an instance are not handled")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(self.here(), "only named connections are handled")
            self.take()
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(netlist)
            self.take(")")
            connections[pin] = bits
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.error(self.here(), "cannot parse connection")
        self.take(")")
        if self.peek() != ";":
            self.error(start, "cannot parse instance")
        self.take()
        netlist.instances.append((name, cell, connections, start))

    # Bits of an expression, most significant first
    def expression(self, netlist):
        if self.peek() == "{":
            self.take()
            bits = []
            if self.position + 1 < len(self.kinds) and self.kinds[self.position] == 4 \
                    and self.values[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(netlist)
                self.take("}")
                bits = inner * count
            else:
                while True:
                    bits.extend(self.expression(netlist))
                    if self.peek() != ",":
                        break
                    self.take()
            self.take("}")
            return bits
        if self.position < len(self.kinds) and self.kinds[self.position] == 4:
            start = self.here()
            text = self.take()
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
            if not match:
                self.error(start, "plain numbers are not handled as nets")
            width, base, digits = match.groups()
            digits = digits.replace("_", "").lower()
            per_digit = {"b": 1, "o": 3, "h": 4}.get(base.lower())
            if per_digit is None:
                if not digits.isdigit():
                    self.error(start, "cannot read constant")
                bits = bin(int(digits))[2:]
            else:
                bits = ""
                for digit in digits:
                    if digit in "xz?":
                        bits += digit[0].replace("?", "z") * per_digit
                    else:
                        bits += format(int(digit, 16), f"0{per_digit}b")
            size = int(width) if width else len(bits)
            bits = bits.rjust(size, "0")[-size:]
            return ["1'b" + ("x" if bit in "xz" else bit) for bit in bits]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take()
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    reader = VerilogReader(path, text)
    return reader.parse(), reader, hashlib.sha256(text.encode()).hexdigest()


# ===========================================================================
# Graph
# ===========================================================================

def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist, reader, cells):
        self.cells = cells
        self.net_ids = {}
        self.net_names = []
        parent = {}

        def find(name):
            root = name
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(name, name) != root:
                parent[name], name = root, parent[name]
            return root

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a != b:
                if a.startswith("1'b"):
                    a, b = b, a
                parent[a] = b
        self.find = find

        self.instances = []
        self.cell_of = []
        self.pins_of = []
        for name, cell_name, connections, start in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                reader.error(start, f"cell {cell_name} is not in the Liberty")
            pins = {}
            for pin, bits in connections.items():
                if not bits:
                    continue
                if pin in cell.buses:
                    names = cell.buses[pin]
                    if len(names) != len(bits):
                        reader.error(start, f"{len(bits)} bits on bus {pin} of {len(names)}")
                elif pin in cell.inputs or pin in cell.outputs:
                    if len(bits) != 1:
                        reader.error(start, f"{len(bits)} bits on pin {pin}")
                    names = [pin]
                else:
                    reader.error(start, f"pin {pin} is not on cell {cell_name}")
                for pin_name, bit in zip(names, bits):
                    pins[pin_name] = self.net(find(bit))
            self.instances.append(plain(name))
            self.cell_of.append(cell)
            self.pins_of.append(pins)

        self.port_nets = {}
        inputs = []
        for port, direction in netlist.ports.items():
            if port in netlist.buses:
                high, low = netlist.buses[port]
                step = -1 if high >= low else 1
                bits = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [port]
            for bit in bits:
                net = self.net(find(bit))
                self.port_nets[bit] = net
                if direction == "input":
                    inputs.append((net, bit))

        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        for net, bit in inputs:
            self.set_driver(net, ("port", bit))
        for net, name in enumerate(self.net_names):
            if name in ("1'b0", "1'b1"):
                self.set_driver(net, ("const", int(name[3])))
        for index, pins in enumerate(self.pins_of):
            cell = self.cell_of[index]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.set_driver(net, (index, pin))
                else:
                    self.loads[net].append((index, pin))

    def net(self, name):
        net = self.net_ids.get(name)
        if net is None:
            net = len(self.net_names)
            self.net_ids[name] = net
            self.net_names.append(name)
        return net

    def set_driver(self, net, driver):
        if self.driver[net] is not None and self.driver[net] != driver:
            fail(f"net {plain(self.net_names[net])} has two drivers")
        self.driver[net] = driver


# ===========================================================================
# Constants and reset assertion
# ===========================================================================

def known_inputs(design, index, values, forced):
    pins = design.pins_of[index]
    known = dict(forced)
    for pin, net in pins.items():
        value = values[net]
        if value is not None and pin not in known:
            known[pin] = value
    return known


# Scan and gate test enables read 0 whatever drives them, so that a scan
# chain's SCD never enters a data cone.
def forced_pins(cell):
    forced = {pin: 0 for pin in cell.test_enables}
    for pin in cell.gate_tests:
        forced[pin] = 0
    return forced


def evaluate(design, index, values):
    cell = design.cell_of[index]
    pins = design.pins_of[index]
    results = []
    if cell.kind in ("comb", "opaque"):
        known = known_inputs(design, index, values, {})
        for pin, function in cell.functions.items():
            if pin in pins:
                results.append((pins[pin], function.restrict(known)[0]))
    elif cell.kind in ("ff", "latch"):
        known = known_inputs(design, index, values, forced_pins(cell))
        clear = cell.clear.restrict(known)[0] if cell.clear else 0
        preset = cell.preset.restrict(known)[0] if cell.preset else 0
        state = None
        if clear == 1 and preset != 1:
            state = 0
        elif preset == 1 and clear != 1:
            state = 1
        variables = {}
        if state is not None:
            for name, inverted in cell.state.items():
                variables[name] = state ^ inverted
        for pin, function in cell.functions.items():
            if pin in pins:
                results.append((pins[pin], function.restrict(variables)[0]))
    elif cell.kind == "icg":
        known = known_inputs(design, index, values, forced_pins(cell))
        enable = [known.get(pin) for pin in cell.gate_enables + cell.gate_tests]
        output = pins.get(cell.outputs[0])
        if output is not None:
            if all(value == 0 for value in enable) or known.get(cell.gate_clock) == cell.gate_closed:
                results.append((output, cell.gate_closed))
            else:
                results.append((output, None))
    return results


def simulate(design, values, start_nets):
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        for index, _ in design.loads[net]:
            for output, value in evaluate(design, index, values):
                if value is not None and values[output] is None:
                    values[output] = value
                    pending.append(output)
    return values


def functional_values(design):
    values = [None] * len(design.net_names)
    start = []
    for net, driver in enumerate(design.driver):
        if driver is None:
            continue
        if driver[0] == "const":
            values[net] = driver[1]
            start.append(net)
        elif driver[0] == "port" and driver[1] in FUNCTIONAL_CONSTANTS:
            values[net] = FUNCTIONAL_CONSTANTS[driver[1]]
            start.append(net)
    for index in range(len(design.instances)):
        for output, value in evaluate(design, index, values):
            if value is not None and values[output] is None:
                values[output] = value
                start.append(output)
    return simulate(design, values, start)


def active(function, design, index, values):
    if function is None:
        return False
    cell = design.cell_of[index]
    known = known_inputs(design, index, values, forced_pins(cell))
    return function.restrict(known)[0] == 1


# ===========================================================================
# Functional dependencies
# ===========================================================================

class Structure:
    def __init__(self, design, values):
        self.design = design
        self.values = values
        count = len(design.net_names)
        self.fanin = [None] * count
        self.fanin_cell = [None] * count
        self.registers = []
        self.register_of_net = {}
        self.macros = []
        self.held = set()
        self.test_enables_open = 0
        for index, cell in enumerate(design.cell_of):
            pins = design.pins_of[index]
            if cell.kind == "comb":
                known = known_inputs(design, index, values, {})
                for pin, function in cell.functions.items():
                    if pin in pins:
                        depends = function.restrict(known)[1]
                        self.fanin[pins[pin]] = [pins[name] for name in depends if name in pins]
                        self.fanin_cell[pins[pin]] = index
            elif cell.kind == "icg":
                output = pins.get(cell.outputs[0])
                if output is not None and values[output] is None:
                    self.fanin[output] = [pins[pin] for pin in (cell.gate_clock,) + cell.gate_enables
                                          if pin in pins and values[pins[pin]] is None]
                    self.fanin_cell[output] = index
                for pin in cell.gate_tests:
                    if pin in pins and values[pins[pin]] != 0:
                        self.test_enables_open += 1
            elif cell.kind in ("ff", "latch"):
                self.model_register(index, cell, pins)
            elif cell.kind == "macro":
                self.macros.append(index)
        self.order = self.topological()

    def model_register(self, index, cell, pins):
        design = self.design
        forced = forced_pins(cell)
        for pin in cell.test_enables:
            if pin in pins and self.values[pins[pin]] != 0:
                self.test_enables_open += 1
        known = known_inputs(design, index, self.values, forced)
        state_names = set(cell.state)
        value, depends = cell.next_state.restrict(known)
        data = [name for name in depends if name not in state_names]
        enables = []
        for name in data:
            for level in (0, 1):
                trial = dict(known)
                trial[name] = level
                _, rest = cell.next_state.restrict(trial)
                if rest and set(rest) <= state_names:
                    enables.append(name)
                    break
        reset_pins = {}
        for function in (cell.clear, cell.preset):
            if function is not None:
                held, names = function.restrict(known)
                if held == 1:
                    self.held.add(index)
                reset_pins.update(dict.fromkeys(names))
        clock_names = cell.clock_pins
        register = {
            "index": index,
            "name": design.instances[index],
            "clock": [pins[name] for name in clock_names if name in pins],
            "data": [pins[name] for name in data if name in pins and name not in enables],
            "enable": [pins[name] for name in enables if name in pins],
            "reset": [pins[name] for name in reset_pins if name in pins],
            "reset_value": 0 if cell.clear is not None else 1,
            "d_constant": value,
        }
        self.registers.append(register)
        for pin in cell.outputs:
            if pin in pins:
                self.register_of_net[pins[pin]] = len(self.registers) - 1

    def topological(self):
        count = len(self.fanin)
        waiting = [0] * count
        users = [[] for _ in range(count)]
        for net in range(count):
            if self.fanin[net] is None:
                continue
            for source in self.fanin[net]:
                if self.fanin[source] is not None:
                    waiting[net] += 1
                    users[source].append(net)
        ready = [net for net in range(count) if self.fanin[net] is not None and waiting[net] == 0]
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != sum(1 for net in range(count) if self.fanin[net] is not None):
            loop = [plain(self.design.net_names[net]) for net in range(count)
                    if self.fanin[net] is not None and waiting[net] > 0]
            fail(f"combinational loop through {len(loop)} nets, among them {' '.join(loop[:5])}")
        return order

    def is_comb(self, net):
        index = self.fanin_cell[net]
        return index is not None and self.design.cell_of[index].kind == "comb"


# ===========================================================================
# Clock network
# ===========================================================================

def clock_network(structure):
    design = structure.design
    count = len(design.net_names)
    forward = [[] for _ in range(count)]
    for net in structure.order:
        index = structure.fanin_cell[net]
        cell = design.cell_of[index]
        for source in structure.fanin[net]:
            if cell.kind == "icg" and source != design.pins_of[index].get(cell.gate_clock):
                continue
            forward[source].append(net)

    # A clock net is reached from a clock port and leads to a clock pin.
    # Enable logic behind a clock pin is not reached from a clock port, so
    # it stays out and its cells become the gates of the paths through it.
    clock_pin_nets = set()
    for register in structure.registers:
        clock_pin_nets.update(register["clock"])
    for index in structure.macros:
        cell = design.cell_of[index]
        for pin in cell.clock_pins:
            if pin in design.pins_of[index]:
                clock_pin_nets.add(design.pins_of[index][pin])

    backward = set()
    stack = list(clock_pin_nets)
    while stack:
        net = stack.pop()
        if net in backward:
            continue
        backward.add(net)
        if structure.fanin[net] is not None:
            stack.extend(structure.fanin[net])

    clock_ports = []
    carrying = set()
    for port, net in design.port_nets.items():
        if design.driver[net] != ("port", port) or structure.values[net] is not None:
            continue
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reached:
                continue
            reached.add(current)
            stack.extend(forward[current])
        if reached & clock_pin_nets:
            clock_ports.append(port)
            carrying |= reached
    carrying &= backward

    ports_of = {}
    for port in clock_ports:
        ports_of[design.port_nets[port]] = frozenset({port})
    for net in structure.order:
        if net not in carrying:
            continue
        found = frozenset()
        for source in structure.fanin[net]:
            if source in carrying:
                found |= ports_of.get(source, frozenset())
        ports_of[net] = found
    return sorted(clock_ports), carrying, ports_of


def domain_of(register, ports_of):
    found = frozenset()
    for net in register["clock"]:
        found |= ports_of.get(net, frozenset())
    return found


# ===========================================================================
# Reset sources
# ===========================================================================

# Ports and register outputs behind a net, through logic
def reset_leaves(structure, net, memo, gates):
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        fanin = structure.fanin[current]
        if fanin is None or not structure.is_comb(current):
            driver = structure.design.driver[current]
            if current in structure.register_of_net:
                memo[current] = frozenset({("register", structure.register_of_net[current])})
            elif driver is not None and driver[0] == "port":
                memo[current] = frozenset({("port", driver[1])})
            elif structure.values[current] is not None:
                memo[current] = frozenset()
            else:
                memo[current] = frozenset({("other", current)})
            stack.pop()
            continue
        missing = [source for source in fanin if source not in memo]
        if missing:
            stack.extend(missing)
            continue
        found = frozenset()
        for source in fanin:
            found |= memo[source]
        memo[current] = found
        index = structure.fanin_cell[current]
        if not is_buffer(structure.design.cell_of[index]):
            gates.add(index)
        stack.pop()
    return memo[net]


# First port, register or gate behind a net, past buffers and inverters
def reset_root(structure, net):
    design = structure.design
    while structure.is_comb(net) and is_buffer(design.cell_of[structure.fanin_cell[net]]) \
            and len(structure.fanin[net]) == 1:
        net = structure.fanin[net][0]
    return net


def name_reset_sources(structure, ports_of):
    design = structure.design
    memo = {}
    gates = set()
    leaves_of = {}
    for number, register in enumerate(structure.registers):
        if register["reset"] and register["index"] not in structure.held:
            found = frozenset()
            for net in register["reset"]:
                found |= reset_leaves(structure, net, memo, gates)
            leaves_of[number] = found

    # Reset synchronizers: a flop cleared from named sources that loads the
    # inverse of its reset value, or the Q of such a flop on the same clock
    # with the same clear.
    named = {("port", port) for port in RESET_PORTS}
    synchronizers = {}
    changed = True
    while changed:
        changed = False
        for number, leaves in leaves_of.items():
            if ("register", number) in named or not leaves or not leaves <= named:
                continue
            register = structure.registers[number]
            first = register["d_constant"] is not None and register["d_constant"] != register["reset_value"] \
                and not register["data"]
            previous = None
            if not first and len(register["data"]) == 1:
                source = register["data"][0]
                while structure.is_comb(source) and is_buffer(design.cell_of[structure.fanin_cell[source]]) \
                        and len(structure.fanin[source]) == 1:
                    source = structure.fanin[source][0]
                other = structure.register_of_net.get(source)
                if other is not None and ("register", other) in named and leaves_of.get(other) == leaves \
                        and domain_of(structure.registers[other], ports_of) == domain_of(register, ports_of):
                    previous = other
            if first or previous is not None:
                named.add(("register", number))
                synchronizers[number] = previous
                changed = True

    # A flop of that shape that clears nothing is an ordinary register
    kept = set()
    for leaves in leaves_of.values():
        for kind, item in leaves:
            while kind == "register" and item is not None and item not in kept:
                kept.add(item)
                item = synchronizers.get(item)
    synchronizers = {number: previous for number, previous in synchronizers.items() if number in kept}

    unnamed = []
    for number, leaves in leaves_of.items():
        for leaf in sorted(leaves - named):
            unnamed.append((number, leaf))
    if unnamed:
        shown = []
        for number, leaf in unnamed[:5]:
            if leaf[0] == "register":
                what = f"register {structure.registers[leaf[1]]['name']}"
            elif leaf[0] == "port":
                what = f"port {leaf[1]}"
            else:
                what = f"net {plain(design.net_names[leaf[1]])}"
            shown.append(f"{structure.registers[number]['name']} from {what}")
        count = len({number for number, _ in unnamed})
        fail(f"{count} registers with a clear or preset from an unnamed source: {'; '.join(shown)}")
    return leaves_of, synchronizers, gates


# ===========================================================================
# Names
# ===========================================================================

def register_group(name):
    name = re.sub(r"\$.*$", "", plain(name))
    name = re.sub(r"_copy\d+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def gate_group(name):
    name = re.sub(r"_copy\d+$", "", plain(name))
    return re.sub(r"^(clockgate_.*)_gate_\d+$", r"\1", name)


def synchronizer_name(structure, number):
    return register_group(structure.registers[number]["name"]).rsplit(".", 1)[0]


def leaves_text(structure, leaves, synchronizers):
    names = set()
    for kind, item in leaves:
        if kind == "port":
            names.add(f"port {item}")
        elif item in synchronizers:
            names.add(synchronizer_name(structure, item))
        else:
            names.add(structure.registers[item]["name"])
    return " + ".join(sorted(names))


# ===========================================================================
# Crossings of one reset
# ===========================================================================

def set_bits(bits):
    while bits:
        low = bits & -bits
        yield low.bit_length() - 1
        bits ^= low


def crossings(structure, reset, base_values, clock_info, leaves_of, synchronizers):
    design = structure.design
    _, carrying, ports_of = clock_info

    # Assertion
    values = list(base_values)
    start = []
    for port in reset["ports"]:
        net = design.port_nets.get(port)
        if net is None:
            fail(f"reset port {port} is not in the netlist")
        if values[net] is None:
            values[net] = 0
            start.append(net)
    simulate(design, values, start)

    cleared = []
    for number, register in enumerate(structure.registers):
        index = register["index"]
        if index in structure.held or not register["reset"]:
            continue
        cell = design.cell_of[index]
        if active(cell.clear, design, index, values) or active(cell.preset, design, index, values):
            cleared.append(number)
    bit_of = {number: position for position, number in enumerate(cleared)}
    cleared_set = set(cleared)

    # Retained state
    own = reset["own"]
    retained = []
    other_reset = 0
    unclocked = 0
    for number, register in enumerate(structure.registers):
        if number in cleared_set or register["index"] in structure.held:
            continue
        domain = domain_of(register, ports_of)
        if not domain:
            unclocked += 1
            continue
        if own is None:
            if register["reset"]:
                retained.append(number)
                other_reset += 1
            continue
        if not domain & own:
            retained.append(number)
        elif register["reset"]:
            retained.append(number)
            other_reset += 1
    macro_names = {design.instances[index]: index for index in structure.macros}
    if reset["macros"] == "all":
        macros = sorted(structure.macros, key=lambda index: design.instances[index])
    else:
        macros = [macro_names[name] for name in reset["macros"] if name in macro_names]
        if reset["macros"] and not macros:
            fail(f"none of the macros retained by {reset['name']} is in the netlist")
    missing = [name for name in reset["macros"] if name not in macro_names] if reset["macros"] != "all" else []

    # Cleared registers in the cone of every net, and behind the gates of
    # every clock net
    sources, gated = cones(structure, carrying, bit_of)

    # Registers of the reset's own domain that have no reset, and whose
    # outputs reach retained state. They act on it while the reset is held,
    # so that a cleared register can reach retained state through them.
    relays = []
    if own is not None:
        retained_set = set(retained)
        for number, register in enumerate(structure.registers):
            if number in cleared_set or number in retained_set or register["reset"]:
                continue
            if register["index"] in structure.held:
                continue
            domain = domain_of(register, ports_of)
            if domain and domain & own:
                relays.append(number)
    relay_bit = {number: position for position, number in enumerate(relays)}
    relay_sources, relay_gated = cones(structure, carrying, relay_bit)

    rows = {}

    def add(destination_name, kind, pin_sources, gates_of=None, feeds=()):
        group = register_group(destination_name)
        for position in pin_sources:
            number = cleared[position]
            source = structure.registers[number]
            key = (group, kind, register_group(source["name"]))
            row = rows.get(key)
            if row is None:
                row = rows[key] = {"paths": 0, "destination": destination_name, "source": source["name"],
                                   "gates": set(), "cleared_by": set(), "feeds": set()}
            row["feeds"].update(feeds)
            row["paths"] += 1
            row["cleared_by"].add(leaves_text(structure, leaves_of.get(number, frozenset()), synchronizers))
            if gates_of is not None:
                row["gates"].update(gates_of.get(position, ()))

    def clock_sources(net):
        if net in carrying:
            found = {}
            for gate, bits in gated.get(net, {}).items():
                for position in set_bits(bits):
                    found.setdefault(position, set()).add(gate)
            return found
        return {position: {None} for position in set_bits(sources[net])}

    def add_clock(destination_name, net, kind="clock", feeds=()):
        found = clock_sources(net)
        if found:
            names = {}
            for position, gates in found.items():
                names[position] = {gate_label(design, gate) for gate in gates}
            add(destination_name, kind, list(found), names, feeds)

    fed = {}

    def reach(target, net, clock):
        bits = 0
        if clock and net in carrying:
            for gate_bits in relay_gated.get(net, {}).values():
                bits |= gate_bits
        else:
            bits = relay_sources[net]
        for position in set_bits(bits):
            fed.setdefault(relays[position], set()).add(register_group(target))

    # Paths into retained registers
    for number in retained:
        register = structure.registers[number]
        name = register["name"]
        for net in register["clock"]:
            add_clock(name, net)
            reach(name, net, True)
        for kind in ("data", "enable", "reset"):
            for net in register[kind]:
                bits = sources[net]
                if bits:
                    add(name, kind, list(set_bits(bits)))
                reach(name, net, False)

    # Paths into retained macros
    for index in macros:
        name = design.instances[index]
        cell = design.cell_of[index]
        pins = design.pins_of[index]
        for pin, role in cell.roles.items():
            if pin not in pins:
                continue
            net = pins[pin]
            if role == "clock":
                add_clock(name, net)
            elif sources[net]:
                add(name, role, list(set_bits(sources[net])))
            reach(name, net, role == "clock")

    # Paths into the registers that feed retained state
    for number in sorted(fed):
        register = structure.registers[number]
        name = register["name"]
        feeds = fed[number]
        for net in register["clock"]:
            add_clock(name, net, "relay_clock", feeds)
        for kind in ("data", "enable"):
            for net in register[kind]:
                bits = sources[net]
                if bits:
                    add(name, "relay_" + kind, list(set_bits(bits)), None, feeds)

    return {
        "reset": reset,
        "cleared": cleared,
        "retained": retained,
        "other_reset": other_reset,
        "unclocked": unclocked,
        "macros": macros,
        "relays": len(fed),
        "missing": missing,
        "rows": rows,
        "values": values,
    }


def cones(structure, carrying, bit_of):
    design = structure.design
    sources = [0] * len(design.net_names)
    for net, number in structure.register_of_net.items():
        if number in bit_of:
            sources[net] = 1 << bit_of[number]
    for net in structure.order:
        if structure.is_comb(net):
            bits = 0
            for source in structure.fanin[net]:
                bits |= sources[source]
            sources[net] = bits

    gated = {}
    for net in structure.order:
        if net not in carrying:
            continue
        index = structure.fanin_cell[net]
        merged = None
        own_sources = 0
        for source in structure.fanin[net]:
            if source in carrying:
                upstream = gated.get(source)
                if upstream:
                    if merged is None:
                        merged = upstream
                    elif merged is not upstream:
                        merged = dict(merged)
                        for gate, bits in upstream.items():
                            merged[gate] = merged.get(gate, 0) | bits
            else:
                own_sources |= sources[source]
        if own_sources:
            merged = dict(merged or {})
            merged[index] = merged.get(index, 0) | own_sources
        if merged:
            gated[net] = merged
    return sources, gated


def gate_label(design, index):
    if index is None:
        return "(no gate)"
    return f"{gate_group(design.instances[index])} ({design.cell_of[index].name})"


# ===========================================================================
# Classes
# ===========================================================================

def read_classes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read classes {path}: {error.strerror}")
    entries = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 6 or fields[4] not in ("a", "b", "c"):
            fail(f"{path}:{number}: expected reset, destination, kind, source, class a, b or c, and reason")
        patterns = [re.compile("^" + re.escape(field).replace(r"\*", ".*") + "$") for field in fields[:4]]
        entries.append({"line": number, "fields": fields, "patterns": patterns, "used": 0})
    if not entries:
        fail(f"{path}: no class lines")
    return entries


def classify(entries, reset_name, key):
    for entry in entries:
        patterns = entry["patterns"]
        if patterns[0].match(reset_name) and patterns[1].match(key[0]) and patterns[2].match(key[1]) \
                and patterns[3].match(key[2]):
            entry["used"] += 1
            return entry
    return None


# ===========================================================================
# Report
# ===========================================================================

def kind_key(kind):
    return (KIND_ORDER.index(kind) if kind in KIND_ORDER else len(KIND_ORDER), kind)


def write_outputs(args, design, structure, results, info, entries):
    lines = []
    lines.append(f"Reset crossings of {args.netlist}")
    lines.append("")
    lines.append(f"netlist sha256      {info['sha256']}")
    for path in args.liberty:
        lines.append(f"liberty             {path}")
    lines.append(f"cells               {info['cells']} standard cells, {len(structure.macros)} macros")
    lines.append(f"registers           {len(structure.registers)} "
                 f"({len(structure.held)} held in reset by ties, left out)")
    lines.append(f"constants           {', '.join(f'{k} = {v}' for k, v in FUNCTIONAL_CONSTANTS.items())}, "
                 f"{info['constant_nets']} constant nets")
    lines.append(f"test enables        {info['test_enables']} scan and gate test enables forced to 0, "
                 f"{structure.test_enables_open} of them not 0 by propagation")
    lines.append(f"clock ports         {' '.join(info['clock_ports'])}")
    for domain, count in sorted(info["domains"].items(), key=lambda item: -item[1]):
        lines.append(f"  domain {' '.join(sorted(domain)) or '(none)':<18} {count} registers")
    lines.append("")

    lines.append("Reset sources")
    lines.append("-------------")
    lines.append("A synchronizer flop is cleared from a reset port (or another synchronizer) and loads the")
    lines.append("inverse of its reset value, or the Q of the stage before it on the same clock with the")
    lines.append("same clear. A flop is cleared by a reset when its clear or preset evaluates active with")
    lines.append("the reset's ports at 0, the other ports unknown and the constants above, repeated through")
    lines.append("flops forced to their reset value until nothing changes.")
    lines.append("")
    for number, previous in sorted(info["synchronizers"].items(), key=lambda item: structure.registers[item[0]]["name"]):
        register = structure.registers[number]
        stage = "first stage" if previous is None else f"after {plain(structure.registers[previous]['name'])}"
        lines.append(f"  synchronizer  {plain(register['name']):<52} {stage}, "
                     f"clear from {leaves_text(structure, info['leaves'][number], info['synchronizers'])}")
    for index in sorted(info["gates"], key=lambda index: design.instances[index]):
        cell = design.cell_of[index]
        pins = design.pins_of[index]
        output = [pins[pin] for pin in cell.outputs if pin in pins]
        passes = [pin for pin, net in pins.items() if net in structure.fanin[output[0]]] if output else []
        behind = reset_leaves(structure, output[0], {}, set()) if output else frozenset()
        lines.append(f"  gate          {design.instances[index]:<52} {cell.name}, passes {' '.join(sorted(passes))} "
                     f"from {leaves_text(structure, behind, info['synchronizers'])}")
    lines.append("")
    roots = {}
    for number, register in enumerate(structure.registers):
        if register["reset"] and register["index"] not in structure.held:
            for net in register["reset"]:
                root = reset_root(structure, net)
                roots.setdefault(root, []).append(number)
    lines.append("Reset nets, named by the port, synchronizer or gate behind their buffers, with the")
    lines.append("registers on each net and those of them that each reset clears:")
    lines.append("")
    header = f"  {'net':<52} {'registers':>9}  " + "  ".join(f"{result['reset']['name']:>8}" for result in results)
    lines.append(header)
    for root, members in sorted(roots.items(), key=lambda item: -len(item[1])):
        name = root_name(structure, root)
        marks = []
        for result in results:
            cleared = set(result["cleared"])
            hit = sum(1 for number in members if number in cleared)
            marks.append(f"{hit:>8}")
        lines.append(f"  {name:<52} {len(members):>9}  " + "  ".join(marks))
    lines.append("")

    summary = ["reset\tdestination\tkind\tsource\tpaths\texample_destination\texample_source\tfeeds"]
    unmatched = []
    for result in results:
        reset = result["reset"]
        title = f"Reset {reset['name']}"
        lines.append(title)
        lines.append("-" * len(title))
        ports = " and ".join(reset["ports"])
        lines.append(f"asserted ports      {ports}")
        cleared = set(result["cleared"])
        named = [number for number in info["synchronizers"] if number in cleared]
        lines.append(f"synchronizers       {', '.join(sorted({synchronizer_name(structure, n) for n in named})) or 'none'}")
        asserted_gates = []
        for index in sorted(info["gates"], key=lambda index: design.instances[index]):
            pins = design.pins_of[index]
            cell = design.cell_of[index]
            if any(result["values"][pins[pin]] is not None and structure.values[pins[pin]] is None
                   for pin in cell.outputs if pin in pins):
                asserted_gates.append(design.instances[index])
        lines.append(f"gates               {', '.join(asserted_gates) or 'none'}")
        lines.append(f"registers cleared   {len(result['cleared'])}")
        lines.append(f"retained registers  {len(result['retained'])} "
                     f"({result['other_reset']} of them in its own domain with another reset, "
                     f"{result['unclocked']} without a clock left out)")
        lines.append(f"retained macros     {len(result['macros'])}"
                     + (f" ({', '.join(design.instances[index] for index in result['macros'])})"
                        if result["macros"] and reset["macros"] != "all" else "")
                     + (f", not in the netlist: {', '.join(result['missing'])}" if result["missing"] else ""))
        lines.append(f"relay registers     {result['relays']} without a reset in its own domain, whose outputs "
                     "reach retained state")
        lines.append("")
        rows = result["rows"]
        totals = {}
        for key, row in rows.items():
            totals[key[1]] = totals.get(key[1], 0) + row["paths"]
        if rows:
            lines.append(f"  {'destination':<44} {'kind':<12} {'source':<44} {'paths':>6}  class")
        current = None
        for key in sorted(rows, key=lambda key: (key[0], kind_key(key[1]), key[2])):
            row = rows[key]
            mark = ""
            if entries is not None:
                entry = classify(entries, reset["name"], key)
                if entry is None:
                    mark = "UNMATCHED"
                    unmatched.append(f"{reset['name']} {key[0]} {key[1]} {key[2]}")
                else:
                    mark = f"{entry['fields'][4]} {entry['fields'][5]}"
            destination = key[0] if key[0] != current else ""
            current = key[0]
            lines.append(f"  {destination:<44} {key[1]:<12} {key[2]:<44} {row['paths']:>6}  {mark}")
            lines.append(f"  {'':<44} {'':<12} cleared by {'; '.join(sorted(row['cleared_by']))}")
            for gate in sorted(row["gates"]):
                lines.append(f"  {'':<44} {'':<12} gate {gate}")
            if row["feeds"]:
                lines.append(f"  {'':<44} {'':<12} feeds {', '.join(sorted(row['feeds']))}")
            summary.append("\t".join([reset["name"], key[0], key[1], key[2], str(row["paths"]),
                                      plain(row["destination"]), plain(row["source"]),
                                      " ".join(sorted(row["feeds"])) or "-"]))
        if rows:
            lines.append("")
        lines.append("paths by kind       " + (", ".join(f"{kind} {totals[kind]}" for kind in sorted(totals, key=kind_key))
                                               or "none") + f", total {sum(totals.values())}")
        lines.append("")

    stale = []
    if entries is not None:
        for entry in entries:
            if entry["used"] == 0:
                stale.append(f"line {entry['line']}: {' '.join(entry['fields'])}")
        lines.append("Classes")
        lines.append("-------")
        lines.append(f"class file          {args.classes}")
        lines.append(f"unmatched crossings {len(unmatched)}")
        for item in unmatched:
            lines.append(f"  {item}")
        lines.append(f"stale class lines   {len(stale)}")
        for item in stale:
            lines.append(f"  {item}")
        lines.append("")
    lines.append(f"run time            {info['seconds']:.1f} s, one thread")

    for path, text in ((args.report, "\n".join(lines) + "\n"), (args.summary, "\n".join(summary) + "\n")):
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return unmatched, stale


def root_name(structure, net):
    design = structure.design
    driver = design.driver[net]
    if driver is not None and driver[0] == "port":
        return f"port {driver[1]}"
    if net in structure.register_of_net:
        return plain(structure.registers[structure.register_of_net[net]]["name"])
    if structure.fanin_cell[net] is not None:
        return design.instances[structure.fanin_cell[net]]
    return plain(design.net_names[net])


# ===========================================================================
# Main
# ===========================================================================

def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--report", default="build/reset_crossings/reset_crossings.rpt")
    parser.add_argument("--summary")
    parser.add_argument("--classes")
    args = parser.parse_args()
    args.liberty = args.liberty or DEFAULT_LIBERTY
    if args.summary is None:
        args.summary = re.sub(r"\.rpt$", "", args.report) + ".tsv"

    # Inputs
    entries = read_classes(args.classes) if args.classes else None
    if not os.path.isfile(args.netlist):
        fail(f"no netlist at {args.netlist}")
    for path in args.liberty:
        if not os.path.isfile(path):
            fail(f"no Liberty at {path}")
    cells = read_cells(args.liberty)
    netlist, reader, digest = read_netlist(args.netlist)
    design = Design(netlist, reader, cells)

    # Functional mode, clocks and reset sources
    values = functional_values(design)
    structure = Structure(design, values)
    clock_info = clock_network(structure)
    leaves_of, synchronizers, gates = name_reset_sources(structure, clock_info[2])

    results = [crossings(structure, reset, values, clock_info, leaves_of, synchronizers) for reset in RESETS]

    # Report and verdict

    domains = {}
    for register in structure.registers:
        if register["index"] not in structure.held:
            domain = domain_of(register, clock_info[2])
            domains[domain] = domains.get(domain, 0) + 1
    info = {
        "sha256": digest,
        "cells": sum(1 for cell in design.cell_of if cell.kind != "macro"),
        "constant_nets": sum(1 for value in values if value is not None),
        "test_enables": sum(len(forced_pins(cell)) for cell in design.cell_of),
        "clock_ports": clock_info[0],
        "domains": domains,
        "synchronizers": synchronizers,
        "leaves": leaves_of,
        "gates": gates,
        "seconds": time.time() - started,
    }
    unmatched, stale = write_outputs(args, design, structure, results, info, entries)

    for result in results:
        totals = {}
        for key, row in result["rows"].items():
            totals[key[1]] = totals.get(key[1], 0) + row["paths"]
        print(f"{result['reset']['name']:<9} cleared {len(result['cleared']):>5}  retained {len(result['retained']):>5} "
              f"registers {len(result['macros'])} macros  groups {len(result['rows']):>3}  paths "
              + (", ".join(f"{kind} {totals[kind]}" for kind in sorted(totals, key=kind_key)) or "none"))
    print(f"report {args.report}")
    print(f"summary {args.summary}")
    problems = [f"unclassified crossing {item}" for item in unmatched] + [f"stale class {item}" for item in stale]
    if problems:
        for problem in problems:
            print(f"RESET CROSSINGS FAIL: {problem}")
        sys.exit(1)
    print("RESET CROSSINGS PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"RESET CROSSINGS FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"RESET CROSSINGS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
