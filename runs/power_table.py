#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_table.py  Power by unit, tree level and clock gate
# ---------------------------------------------------------------------------
"""Usage:
  power_table.py --netlist FILE --power FILE --activity FILE --summary FILE
                 --out FILE
"""

import argparse
import re
import shlex
import sys
import textwrap
from collections import Counter, defaultdict

from register_activity import fail, plain, read_text, rst_table, title

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
SRAM_CLOCK_PINS = ("clk0", "clk1")

GATE_CELL = re.compile(r"__sdlclkp_\d+$")
BUFFER_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv|dlygate4sd\d)_\d+$")
ROOT_CELL = re.compile(r"__(nand2|nor2|mux2i?|and2|or2)_\d+$")
DATA_BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|clkdlybuf4s\d+)_\d+$")
DATA_INVERTER = re.compile(r"__(inv|clkinv)_\d+$")

TRUNK = re.compile(r"^core_trunk_\d+_\d+$")
TAP = re.compile(r"^core_tap_\d+(_\d+)?$")
TAP_PAD = re.compile(r"^core_tap_\d+(_\d+)?_out_pad_\d+$")
LOCAL = re.compile(r"^core_tap_\d+(?:_\d+)?_out_(\d+)_\d+(_split)?$")
LEAF_PAD = re.compile(r"^.+_leaf_pad_\d+$")
MOVED_LEAF = re.compile(r"^.+_gate_\d+_leaf_\d+$")
COPY = re.compile(r"^(.+)_copy\d+$")
MOVED_GATE = re.compile(r"^(clockgate_.+)_gate_\d+$")

COLUMNS = [
    ("trunk", "Trunk"),
    ("taps", "Taps"),
    ("mid", "Mid"),
    ("leaf", "Leaf"),
    ("delay", "Delay"),
    ("gates", "Gates"),
    ("register_clock", "Reg clk"),
    ("register_data", "Reg data"),
    ("logic", "Comb"),
    ("sram", "SRAM"),
    ("other_clocks", "Other clk"),
]
CLOCK_COLUMNS = ("trunk", "taps", "mid", "leaf", "delay", "gates", "other_clocks")

TOLERANCE_MW = 0.01
TOP_GATES = 15
TOP_ENABLES = 20


def mw(watts):
    return watts * 1e3


def base_gate(name):
    match = COPY.match(name)
    name = match.group(1) if match else name
    # The gates moved up the tree are one row for each enable source
    match = MOVED_GATE.match(name)
    return match.group(1) if match else name


# ===========================================================================
# Netlist
# ===========================================================================

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[[^\]]*\]\s*)?(.*)$", re.S)
CONSTANT = re.compile(r"^\d*'[bhdo][0-9a-fA-FxzXZ_]+$")


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [plain(word) for word in text[1:-1].split(",") if word.strip()]
    return [plain(text)]


class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        statements = text.split(";")
        if statements.pop().strip() != "endmodule":
            fail(f"{path}: the netlist does not end with endmodule")
        line = 1
        module = False
        for statement in statements:
            start = line + statement[: len(statement) - len(statement.lstrip())].count("\n")
            line += statement.count("\n")
            body = statement.strip()
            if body.startswith("module"):
                if module:
                    fail(f"{path}:{start}: more than one module")
                module = True
                continue
            if not module:
                fail(f"{path}:{start}: unparsed netlist line before the module: {body[:80]}")
            match = DECLARATION.match(body)
            if match:
                if match.group(1) == "input":
                    self.inputs.update(plain(port) for port in match.group(3).split(","))
                continue
            match = INSTANCE.match(body)
            if not match or body.startswith(("assign", "endmodule")):
                fail(f"{path}:{start}: unparsed netlist line: {body[:80]}")
            cell, name, connections = match.groups()
            name = plain(name)
            pins = {pin: split_nets(nets) for pin, nets in PIN.findall(connections)}
            rest = PIN.sub("", connections).replace(",", "").strip()
            if rest:
                fail(f"{path}:{start}: unparsed pins of {name}: {rest[:80]}")
            if name in self.cells:
                fail(f"{path}:{start}: instance {name} appears twice")
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, nets in pins.items():
                for net in nets:
                    if CONSTANT.match(net):
                        continue
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail(f"{path}:{start}: net {net} has two drivers")
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))
        if not self.cells:
            fail(f"{path}: no cell instances")

    def net(self, name, pin):
        nets = self.pins[name].get(pin, [])
        if len(nets) != 1 or CONSTANT.match(nets[0]):
            return None
        return nets[0]

    def output_net(self, name):
        nets = [self.net(name, pin) for pin in self.pins[name] if pin in OUTPUT_PINS]
        nets = [net for net in nets if net]
        if len(nets) != 1:
            fail(f"{name} has {len(nets)} output nets, where one was expected")
        return nets[0]

    def enable_source(self, name):
        """Cell behind the enable of a gate, through buffers and inverters."""
        net = self.net(name, "GATE")
        inverted = False
        while net in self.driver:
            driver = self.driver[net]
            if DATA_BUFFER.search(self.cells[driver]):
                net = self.net(driver, "A")
            elif DATA_INVERTER.search(self.cells[driver]):
                net = self.net(driver, "A")
                inverted = not inverted
            else:
                cell = self.cells[driver].split("__")[-1]
                return f"{driver} ({cell}{', inverted' if inverted else ''})"
        return f"{net} (port{', inverted' if inverted else ''})"


# ===========================================================================
# Power file and summary
# ===========================================================================

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w",
                "clock_pin_w", "unit", "class"]


def read_power(path):
    rows = {}
    lines = read_text(path, "power file").splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}: the header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_HEADER):
            fail(f"{path}:{number}: unparsed line")
        try:
            switching = float(fields[3])
            total = float(fields[5])
            clock_pin = float(fields[6]) if fields[6] else None
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if fields[8] == "register" and clock_pin is None:
            fail(f"{path}:{number}: register {fields[0]} has no clock_pin_w")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} appears twice")
        rows[fields[0]] = {"cell": fields[1], "switching": switching, "total": total,
                           "clock_pin": clock_pin, "unit": fields[7], "class": fields[8]}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_summary(path):
    text = read_text(path, "summary")
    summary = {"units": {}, "groups": {}, "edges": {}}
    if "POWER PASS" not in text:
        fail(f"{path}: the report did not pass its own checks")
    patterns = {
        "total": r"^total\s+([\d.]+) mW",
        "srams": r"(\d+) SRAMs at [\d.]+ mW each beyond Liberty",
        "sram_extra": r"\d+ SRAMs at ([\d.]+) mW each beyond Liberty",
        "scope": r"\(scope (\S+)\)",
        "duration": r"^\s*duration\s+(\d+) ps",
        "layout": r"^layout\s+(\S+)",
        "parasitics": r"^parasitics\s+(.+)$",
        "bench": r"^\s*bench\s+(.+?)\s*$",
        "window": r"^\s*window\s+(.+?)\s*$",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            fail(f"{path}: no {key} line")
        summary[key] = match.group(1)
    summary["total"] = float(summary["total"])
    summary["srams"] = int(summary["srams"])
    summary["sram_extra"] = float(summary["sram_extra"])
    summary["duration"] = int(summary["duration"])
    for clock, edges, period in re.findall(r"clock\s+(\S+)\s+(\d+) rising edges, ([\d.]+) ns", text):
        summary["edges"][clock] = (int(edges), float(period))
    if "ref_hf" not in summary["edges"]:
        fail(f"{path}: no edge count of ref_hf")
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        match = re.search(rf"^\s+{group}\s+([\d.]+)\s*$", text, re.M)
        if not match:
            fail(f"{path}: no {group} group")
        summary["groups"][group] = float(match.group(1))
    inside = False
    for line in text.splitlines():
        if re.match(r"^unit\s+SRAM\s+clock", line):
            inside = True
        elif inside and line.startswith("total "):
            break
        elif inside and not line.startswith("---"):
            match = re.match(r"^(.+?)((?:\s+-?[\d.]+){7})$", line)
            if not match:
                fail(f"{path}: unparsed unit line: {line}")
            summary["units"][match.group(1)] = float(match.group(2).split()[-1])
    if not summary["units"]:
        fail(f"{path}: no unit table")
    return summary


# ===========================================================================
# Activity
# ===========================================================================

SAIF_OPEN = re.compile(r"^\s*\((SAIFILE|NET|PORT)\s*$")
SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(.+?)\s*$")
SAIF_HEADER = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|PROGRAM_NAME|PROGRAM_VERSION|VENDOR|"
                         r"DIVIDER|TIMESCALE|DURATION|DESIGN|DATE|VERSION)\b(.*)\)\s*$")
SAIF_NET = re.compile(r"^\s*\((\S+)\s+((?:\(T[01ZXBC]\s+\d+\)\s*)+)\)\s*$")
SAIF_TC = re.compile(r"\(TC\s+(\d+)\)")
SAIF_T1 = re.compile(r"\(T1\s+(\d+)\)")


def read_saif(path, scope):
    """Toggle count and time at 1 of the pins of each instance below the scope."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the activity {path}: {error.strerror}")
    scope = scope.split("/")
    depth = len(scope)
    stack = []
    toggles = defaultdict(dict)
    duration = None
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            if stripped == ")":
                if not stack:
                    fail(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
                continue
            match = SAIF_INSTANCE.match(line)
            if match:
                stack.append(match.group(1).replace("\\", ""))
                continue
            if SAIF_OPEN.match(line):
                stack.append("")
                continue
            match = SAIF_NET.match(line)
            if match:
                if len(stack) == depth + 3 and stack[1:depth + 1] == scope:
                    count = SAIF_TC.search(match.group(2))
                    high = SAIF_T1.search(match.group(2))
                    if not count or not high:
                        fail(f"{path}:{number}: no TC or T1")
                    pin = match.group(1).replace("\\", "")
                    toggles[stack[depth + 1]][pin] = (int(count.group(1)), int(high.group(1)))
                continue
            match = SAIF_HEADER.match(line)
            if match:
                if match.group(1) == "DURATION":
                    duration = int(match.group(2))
                continue
            fail(f"{path}:{number}: unparsed line: {stripped[:80]}")
    if stack:
        fail(f"{path}: ends inside {stack[-1] or 'a block'}")
    if not toggles:
        fail(f"{path}: no instance below the scope {'/'.join(scope)}")
    if duration is None:
        fail(f"{path}: no DURATION")
    return toggles, duration


# ===========================================================================
# Clock network
# ===========================================================================

class ClockNetwork:
    def __init__(self, netlist, power):
        self.netlist = netlist
        self.power = power
        self.cells = {name for name, row in power.items() if row["class"] == "clock"}
        self.inputs = {name: self.clock_inputs(name) for name in sorted(self.cells)}
        self.parents = {}
        for name, nets in self.inputs.items():
            self.parents[name] = []
            for net in nets:
                parent = netlist.driver.get(net)
                self.parents[name].append(parent if parent in self.cells else net)
        self.find_root()
        self.domains = {}
        for name in self.cells:
            self.domain(name)
        self.repair = []
        self.columns = {name: self.column(name) for name in self.cells}

    def clock_inputs(self, name):
        cell = self.netlist.cells[name]
        if GATE_CELL.search(cell):
            candidates = ["CLK"]
        elif BUFFER_CELL.search(cell):
            candidates = ["A"]
        elif ROOT_CELL.search(cell):
            candidates = [pin for pin in self.netlist.pins[name] if pin not in OUTPUT_PINS]
        else:
            fail(f"clock cell {name} ({cell}) is of no known clock cell kind")
        nets = []
        for pin in candidates:
            net = self.netlist.net(name, pin)
            if net is None:
                continue
            driver = self.netlist.driver.get(net)
            if driver in self.cells or (driver is None and net in self.netlist.inputs):
                nets.append(net)
        if not nets:
            fail(f"clock cell {name} ({cell}) has no clock input")
        return nets

    def find_root(self):
        if "core_trunk_1_0" not in self.cells:
            fail("no clock cell core_trunk_1_0, so the core clock root cannot be found")
        (root,) = self.parents["core_trunk_1_0"]
        if root not in self.cells:
            fail("core_trunk_1_0 is not driven by a clock cell")
        self.root = root
        self.root_cells = set()
        pending = [root]
        while pending:
            name = pending.pop()
            if name in self.cells and name not in self.root_cells:
                self.root_cells.add(name)
                pending.extend(self.parents[name])

    def ports(self, name):
        found = set()
        for parent in self.parents[name]:
            found |= self.ports(parent) if parent in self.cells else {parent}
        return found

    def domain(self, name):
        if name in self.domains:
            return self.domains[name]
        self.domains[name] = "loop"
        if name in self.root_cells:
            result = "core root"
        else:
            found = set()
            for parent in self.parents[name]:
                if parent == self.root:
                    found.add("core")
                elif parent in self.root_cells:
                    found |= self.ports(parent)
                elif parent in self.cells:
                    found.add(self.domain(parent))
                else:
                    found.add(parent)
            if len(found) != 1 or "loop" in found:
                fail(f"clock cell {name} hangs from {', '.join(sorted(found))}")
            result = found.pop()
        self.domains[name] = result
        return result

    def column(self, name):
        domain = self.domains[name]
        cell = self.netlist.cells[name]
        if domain == "core root" or TRUNK.match(name):
            return "trunk"
        if domain != "core":
            return "other_clocks"
        if GATE_CELL.search(cell):
            return "gates"
        if TAP.match(name) or TAP_PAD.match(name):
            return "taps"
        match = LOCAL.match(name)
        if match:
            return "leaf" if match.group(1) == "0" else "mid"
        if LEAF_PAD.match(name):
            return "delay"
        if MOVED_LEAF.match(name):
            return "leaf"
        if BUFFER_CELL.search(cell):
            # A buffer that timing repair put on a clock net goes by what it drives
            self.repair.append(name)
            net = self.netlist.output_net(name)
            kinds = {self.power[load]["class"] for load, _ in self.netlist.loads[net] if load in self.power}
            return "leaf" if kinds & {"register", "sram"} else "mid"
        fail(f"clock cell {name} ({cell}) in the core tree cannot be classified")

    def pads_in_front(self, name):
        """Leaf delay cells that drive this cell alone, nearest first, and the
        first driver beyond them."""
        pads = []
        net = self.inputs[name][0]
        driver = self.netlist.driver.get(net)
        while driver in self.cells and LEAF_PAD.match(driver) and len(self.netlist.loads[net]) == 1:
            pads.append(driver)
            net = self.inputs[driver][0]
            driver = self.netlist.driver.get(net)
        return pads, (driver if driver in self.cells else None), net


# ===========================================================================
# Sinks
# ===========================================================================

def sink_units(network, power):
    """Units of the registers and SRAMs below each clock cell."""
    netlist = network.netlist
    memo = {}

    def below(name):
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        net = netlist.output_net(name)
        for load, pin in netlist.loads.get(net, []):
            row = power[load]
            if load in network.cells and net in network.inputs[load]:
                found |= below(load)
            elif (row["class"] == "register" and pin in REGISTER_CLOCK_PINS) or \
                 (row["class"] == "sram" and pin in SRAM_CLOCK_PINS):
                found.add(row["unit"])
        memo[name] = found
        return found

    return {name: below(name) for name in network.cells}


def find_sinks(network, power):
    """Clock pin, driver and nearest gate of every register and SRAM."""
    netlist = network.netlist
    sinks = {}
    for name, row in power.items():
        if row["class"] not in ("register", "sram"):
            continue
        pins = REGISTER_CLOCK_PINS if row["class"] == "register" else SRAM_CLOCK_PINS
        pin = net = None
        for candidate in pins:
            net = netlist.net(name, candidate)
            if net:
                pin = candidate
                break
        driver = netlist.driver.get(net) if net else None
        gate = None
        cell = driver
        while cell in network.cells:
            if GATE_CELL.search(netlist.cells[cell]):
                gate = cell
                break
            parents = network.parents[cell]
            cell = parents[0] if len(parents) == 1 else None
        clocked = driver in network.cells or (net is not None and net in netlist.inputs)
        sinks[name] = {"pin": pin, "net": net, "driver": driver, "gate": gate, "clocked": clocked}
    return sinks


def register_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    *scopes, last = name.split(".")
    scopes = [re.sub(r"\[\d+\]", "[*]", scope) for scope in scopes]
    return ".".join(scopes + [re.sub(r"\[[^\]]*\]", "", last)])


def common_group(groups):
    counts = Counter(groups)
    if len(counts) == 1:
        return next(iter(counts))
    first, last = min(counts), max(counts)
    size = 0
    while size < min(len(first), len(last)) and first[size] == last[size]:
        size += 1
    return f"{first[:size]}* ({len(counts)} groups)"


def unit_label(units):
    if not units:
        return None
    return next(iter(units)) if len(units) == 1 else "shared"


# ===========================================================================
# Tables
# ===========================================================================

def check_instances(netlist, power):
    physical = {name for name, row in power.items() if row["class"] == "physical"}
    listed = set(power) - physical
    missing = sorted(listed - set(netlist.cells))
    if missing:
        fail(f"{len(missing)} instances of the power file are not in the netlist, {missing[0]} first")
    missing = sorted(set(netlist.cells) - listed)
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in the power file, {missing[0]} first")
    for name in listed:
        if netlist.cells[name] != power[name]["cell"]:
            fail(f"{name} is {netlist.cells[name]} in the netlist and {power[name]['cell']} in the power file")
    return physical


def unit_table(network, power, summary, physical):
    fed = sink_units(network, power)
    units = {}
    moved = defaultdict(lambda: [0, 0.0])
    for name, row in power.items():
        unit = row["unit"]
        if name in network.cells:
            unit = unit_label(fed[name]) or unit
            if unit != row["unit"] and not (unit == "shared" and row["unit"] == "clock tree"):
                moved[(row["unit"], unit)][0] += 1
                moved[(row["unit"], unit)][1] += mw(row["total"])
        elif unit == "clock tree":
            fail(f"{name} is in the unit clock tree but no clock cell")
        units[name] = unit

    srams = [name for name, row in power.items() if row["class"] == "sram"]
    if len(srams) != summary["srams"]:
        fail(f"the power file holds {len(srams)} SRAMs, the summary {summary['srams']}")
    table = defaultdict(lambda: dict.fromkeys([key for key, _ in COLUMNS], 0.0))
    for name, row in power.items():
        line = table[units[name]]
        kind = row["class"]
        if kind == "clock":
            line[network.columns[name]] += mw(row["total"])
        elif kind == "register":
            line["register_clock"] += mw(row["clock_pin"])
            line["register_data"] += mw(row["total"] - row["clock_pin"])
        elif kind == "sram":
            line["sram"] += mw(row["total"]) + summary["sram_extra"]
        elif kind in ("logic", "physical"):
            line["logic"] += mw(row["total"])
        else:
            fail(f"{name} has the unknown class {kind}")

    order = [unit for unit in summary["units"] if unit in table and unit not in ("clock tree", "shared")]
    order += sorted(unit for unit in table if unit not in order and unit != "shared")
    order += ["shared"] if "shared" in table else []
    sums = {key: sum(line[key] for line in table.values()) for key, _ in COLUMNS}

    by_report = defaultdict(float)
    for name, row in power.items():
        by_report[row["unit"]] += mw(row["total"]) + (summary["sram_extra"] if row["class"] == "sram" else 0.0)
    checks = [
        ("Table 1 total", "summary total", sum(sums.values()), summary["total"]),
        ("clock columns", "Clock group", sum(sums[key] for key in CLOCK_COLUMNS), summary["groups"]["Clock"]),
        ("register columns", "Sequential group", sums["register_clock"] + sums["register_data"],
         summary["groups"]["Sequential"]),
        ("SRAM column", "Macro group with the SRAMs' extra", sums["sram"], summary["groups"]["Macro"]),
        ("combinational column less fill", "Combinational group",
         sums["logic"] - mw(sum(power[name]["total"] for name in physical)), summary["groups"]["Combinational"]),
    ]
    for unit, value in summary["units"].items():
        checks.append((f"power file, unit {unit}", "summary", by_report.get(unit, 0.0), value))
    reconciled = []
    for unit in order:
        ours = sum(table[unit].values())
        report = summary["units"].get(unit, 0.0)
        if unit == "shared":
            report += summary["units"].get("clock tree", 0.0)
        shift = sum(value for (source, target), (_, value) in moved.items() if target == unit) - \
            sum(value for (source, target), (_, value) in moved.items() if source == unit)
        reconciled.append((unit, report, shift, ours))
        checks.append((f"Table 1 row {unit}", "summary row and moved cells", ours, report + shift))
    for label, against, ours, theirs in checks:
        if abs(ours - theirs) > TOLERANCE_MW:
            fail(f"{label} gives {ours:.3f} mW against {theirs:.3f} mW in the {against}")
    return {"table": table, "order": order, "sums": sums, "checks": checks,
            "moved": dict(moved), "reconciled": reconciled, "units": units}


def front_of(network, power, name):
    """Delay cells in front of a cell in full, and its first other driver
    shared by that driver's loads."""
    pads, driver, net = network.pads_in_front(name)
    watts = sum(power[pad]["total"] for pad in pads)
    if driver:
        watts += power[driver]["total"] / len(network.netlist.loads[net])
    return watts, len(pads)


def enable_owners(network, gate_enable):
    """Enables of the gates below each clock cell, with None for any other load."""
    netlist = network.netlist
    memo = {}

    def below(name):
        if name in memo:
            return memo[name]
        if name in gate_enable:
            memo[name] = {gate_enable[name]}
            return memo[name]
        found = set()
        for load, _ in netlist.loads[netlist.output_net(name)]:
            found |= below(load) if load in network.cells else {None}
        memo[name] = found
        return found

    for name in network.cells:
        below(name)
    return memo


def gate_table(args, network, power, sinks, toggles):
    netlist = network.netlist
    members = defaultdict(list)
    for name in network.cells:
        if GATE_CELL.search(netlist.cells[name]):
            members[base_gate(name)].append(name)
    behind = defaultdict(list)
    for name, sink in sinks.items():
        if sink["gate"]:
            behind[base_gate(sink["gate"])].append(name)
    gate_enable = {}
    for gate, cells in members.items():
        for cell in cells:
            gate_enable[cell] = netlist.enable_source(cell)
    owners = enable_owners(network, gate_enable)

    gates = []
    for gate, cells in members.items():
        clock_toggles = output_toggles = 0
        for cell in cells:
            pins = toggles.get(cell, {})
            if "CLK" not in pins or "GCLK" not in pins:
                fail(f"{args.activity} has no CLK and GCLK toggles of {cell}")
            clock_toggles += pins["CLK"][0]
            output_toggles += pins["GCLK"][0]
        if clock_toggles == 0:
            fail(f"the clock input of {gate} never toggles in {args.activity}")
        closed = 1.0 - output_toggles / clock_toggles
        front_watts = 0.0
        pads = 0
        for cell in cells:
            watts, count = front_of(network, power, cell)
            front_watts += watts
            pads += count
        loads = behind.get(gate, [])
        registers = [name for name in loads if power[name]["class"] == "register"]
        macros = sorted(name for name in loads if power[name]["class"] == "sram")
        enables = {gate_enable[cell] for cell in cells}
        if len(enables) != 1:
            fail(f"the copies of {gate} have {len(enables)} different enables")
        copies_mw = mw(sum(power[cell]["total"] for cell in cells))
        gates.append({
            "gate": gate, "unit": unit_label({power[name]["unit"] for name in loads}) or "none",
            "domain": network.domains[cells[0]],
            "group": common_group(map(register_group, registers)) if registers else ", ".join(macros) or "none",
            "registers": len(registers), "srams": len(macros), "cells": len(cells), "pads": pads,
            "clock_toggles": clock_toggles, "closed": closed, "enable": enables.pop(),
            "copies_mw": copies_mw, "front_mw": mw(front_watts),
            "switching_mw": mw(sum(power[cell]["switching"] for cell in cells)),
            "stoppable": closed * (copies_mw + mw(front_watts)),
            "kind": "lane" if ".u_gate.u_cell" in gate else ("SRAM" if macros else "synthesis"),
        })
    gates.sort(key=lambda item: (-item["stoppable"], item["gate"]))

    by_enable = defaultdict(list)
    for item in gates:
        by_enable[item["enable"]].append(item)
    enables = []
    for enable, items in by_enable.items():
        own = [name for name, found in owners.items()
               if found == {enable} and name not in gate_enable and network.columns[name] != "other_clocks"]
        enables.append({
            "enable": enable, "gates": len(items), "cells": sum(item["cells"] for item in items),
            "registers": sum(item["registers"] for item in items),
            "units": sorted({item["unit"] for item in items}),
            "closed": weighted_closed(items),
            "copies_mw": sum(item["copies_mw"] for item in items),
            "front_mw": sum(item["front_mw"] for item in items),
            "stoppable": sum(item["stoppable"] for item in items),
            "own": len(own),
            "own_mw": mw(sum(power[name]["total"] for name in own)),
        })
    enables.sort(key=lambda item: (-item["stoppable"], item["enable"]))
    mixed = mixed_buffers(network, power, owners, gate_enable)
    return gates, enables, mixed


def weighted_closed(items):
    clock = sum(item["clock_toggles"] for item in items)
    return sum(item["closed"] * item["clock_toggles"] for item in items) / clock if clock else 0.0


def mixed_buffers(network, power, owners, gate_enable):
    """Mid and leaf buffers over gates of more than one enable, or over
    gates and registers together."""
    count, watts = 0, 0.0
    for name, found in owners.items():
        if name in gate_enable or network.columns[name] not in ("mid", "leaf"):
            continue
        enables = found - {None}
        if len(enables) > 1 or (enables and None in found):
            count += 1
            watts += power[name]["total"]
    return count, mw(watts)


def unit_sums(gates):
    units = defaultdict(list)
    for item in gates:
        units[item["unit"]].append(item)
    rows = []
    for unit, items in units.items():
        rows.append({
            "unit": unit, "gates": len(items), "cells": sum(item["cells"] for item in items),
            "registers": sum(item["registers"] for item in items), "closed": weighted_closed(items),
            "copies_mw": sum(item["copies_mw"] for item in items),
            "front_mw": sum(item["front_mw"] for item in items),
            "stoppable": sum(item["stoppable"] for item in items),
        })
    rows.sort(key=lambda item: (-item["stoppable"], item["unit"]))
    return rows


def free_table(args, network, power, sinks, toggles):
    netlist = network.netlist
    groups = defaultdict(lambda: {"registers": 0, "clock_mw": 0.0, "front_mw": 0.0, "changes": [],
                                  "high": [], "domains": set()})
    unclocked = Counter()
    for name, sink in sinks.items():
        row = power[name]
        if row["class"] != "register" or sink["gate"]:
            continue
        if not sink["clocked"]:
            unclocked[row["unit"]] += 1
            continue
        driver = sink["driver"]
        item = groups[(row["unit"], register_group(name))]
        item["registers"] += 1
        item["clock_mw"] += mw(row["clock_pin"])
        domain = network.domains[driver] if driver in network.cells else sink["net"]
        item["domains"].add("core" if domain in ("core", "core root") else domain)
        if driver in network.cells:
            pads, _, _ = network.pads_in_front(driver)
            watts = power[driver]["total"] + sum(power[pad]["total"] for pad in pads)
            item["front_mw"] += mw(watts / len(netlist.loads[sink["net"]]))
        pins = toggles.get(name, {})
        output = "Q" if "Q" in pins else "Q_N"
        if sink["pin"] not in pins or output not in pins:
            fail(f"{args.activity} has no clock and output toggles of {name}")
        edges = pins[sink["pin"]][0] / 2.0
        if edges == 0:
            fail(f"the clock pin of {name} never toggles in {args.activity}")
        item["changes"].append(pins[output][0] / edges)
        item["high"].append(pins[output][1])
    rows = []
    for (unit, group), item in groups.items():
        changes = item["changes"]
        rows.append({
            "unit": unit, "group": group, "domain": ", ".join(sorted(item["domains"])),
            "registers": item["registers"], "clock_mw": item["clock_mw"], "front_mw": item["front_mw"],
            "mean": sum(changes) / len(changes), "most": max(changes),
            "high": sum(item["high"]) / len(item["high"]),
        })
    rows.sort(key=lambda item: (-(item["clock_mw"] + item["front_mw"]), item["unit"], item["group"]))
    return rows, unclocked


def build(args):
    netlist = Netlist(args.netlist)
    power = read_power(args.power)
    summary = read_summary(args.summary)
    toggles, duration = read_saif(args.activity, summary["scope"])
    if duration != summary["duration"]:
        fail(f"{args.activity} lasts {duration} ps, the summary says {summary['duration']} ps")
    physical = check_instances(netlist, power)

    # cells whose inputs toggle while their outputs stand still
    still = []
    for name, pins in netlist.pins.items():
        record = toggles.get(name, {})
        outputs = [record[pin][0] for pin in pins if pin in OUTPUT_PINS and pin in record]
        inputs = [record[pin][0] for pin in pins if pin not in OUTPUT_PINS and pin in record]
        if outputs and not any(outputs) and any(inputs):
            still.append(name)
    switching = [name for name in still if power[name]["switching"] != 0.0]

    network = ClockNetwork(netlist, power)
    sinks = find_sinks(network, power)
    units = unit_table(network, power, summary, physical)
    gates, enables, mixed = gate_table(args, network, power, sinks, toggles)
    free, unclocked = free_table(args, network, power, sinks, toggles)
    return {
        "netlist": netlist, "power": power, "summary": summary, "network": network,
        "sinks": sinks, "units": units, "gates": gates, "enables": enables, "mixed": mixed,
        "gate_units": unit_sums(gates), "free": free, "unclocked": unclocked,
        "still": len(still), "still_switching": len(switching),
    }


# ===========================================================================
# Totals
# ===========================================================================

def select(gates, test):
    items = [item for item in gates if test(item)]
    return {
        "gates": len(items), "cells": sum(item["cells"] for item in items),
        "registers": sum(item["registers"] for item in items), "closed": weighted_closed(items),
        "copies_mw": sum(item["copies_mw"] for item in items),
        "front_mw": sum(item["front_mw"] for item in items),
        "stoppable": sum(item["stoppable"] for item in items),
        "enables": {item["enable"] for item in items},
        "pads": sum(item["pads"] for item in items),
        "recounted_mw": sum(item["closed"] * item["switching_mw"] for item in items),
    }


def limits(result):
    gates = result["gates"]
    everything = select(gates, lambda item: True)
    count, watts = result["mixed"]
    return (
        "A SAIF holds toggle counts over the run, not cycles, so the tables cannot tell in "
        "which cycles gates of different enables are closed together. That decides whether "
        "a buffer over several enables can stop, and "
        f"{count} mid and leaf buffers ({watts:.2f} mW) serve gates of more than one enable "
        "or gates and registers together. For gates of one enable the netlist answers, since "
        "they open together. The change share of Table 3 is that of single bits. The share "
        "of cycles in which any bit of a group changes needs a dump of every cycle "
        "(runs/register_activity.py). Stoppable is an upper bound, because a gate moved up "
        "the tree still toggles with its clock and drives a tree of its own. The power of "
        "the gate cells also holds the switching of their output nets, which already stops "
        f"while they are closed, so Stoppable counts {everything['recounted_mw']:.2f} mW "
        "twice over all gates. All figures are at the typical corner and from one seed of "
        "the HF workload.")


# ===========================================================================
# Output
# ===========================================================================


def table_block(header, rows, right):
    return rst_table(header, rows, right) + [""]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def figure(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def write_rst(args, result, command):
    summary = result["summary"]
    network = result["network"]
    units = result["units"]
    gates = result["gates"]
    period = summary["edges"]["ref_hf"][1]
    cycles = summary["edges"]["ref_hf"][0]
    inputs = [("netlist", args.netlist), ("power file", args.power), ("activity", args.activity),
              ("summary", args.summary)]

    out = [f".. Generated by {command}"]
    out += ["   from " + ", ".join(f"{what} {path}" for what, path in inputs) + "."]
    out += ["   Edit the generator or its inputs, not this file.", ""]
    heading = "Power by unit, clock tree level and clock gate"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]

    # inputs and attribution
    out += title("1. Inputs and attribution", "=")
    out += paragraph(
        f"The figures are those of the project's power report on layout {summary['layout']} "
        f"at the typical corner, with parasitics {summary['parasitics']}. The activity is the "
        f"gate-level SAIF of the locked bench ({summary['bench']}), over the window "
        f"{summary['window']}, which holds {cycles:,} rising edges of ref_hf at {period:.3f} ns. "
        f"The report's total is {summary['total']:.3f} mW, of which {summary['srams']} SRAMs "
        f"add {summary['sram_extra']:.1f} mW each beyond Liberty.")
    if result["still_switching"] == 0:
        agreement = (
            f"The power file agrees: none of the {result['still']:,} cells whose inputs toggle "
            "while their outputs stand still (registers that hold, gates that stay closed) "
            "carries switching power.")
    else:
        agreement = (
            f"The power file does not quite agree: {result['still_switching']:,} of the "
            f"{result['still']:,} cells whose inputs toggle while their outputs stand still "
            "carry switching power.")
    out += paragraph(
        "Each instance of the power file carries the internal, switching and leakage power of "
        "the timer. The switching power of a net, wire and pin loads together, is counted in "
        "the cell that drives it, since the report asks the timer for the power of each "
        f"instance and the timer takes switching power at output pins only. {agreement} The "
        "class of an instance is that of the report: clock when every output is on a clock "
        "net, register, SRAM, logic, or physical for fill and tap cells. The report names the "
        "unit of a cell by its instance name, and a clock cell of no named unit by the units "
        "that its loads reach.")
    out += paragraph(
        "The tree cells are assigned here by the registers and SRAMs whose clock pins they "
        "reach through other clock cells. A cell that reaches one unit goes to that unit, and "
        "one that reaches more than one goes to the row shared. The shared row also holds the "
        "logic that the report leaves without a unit.")

    # Table 1
    out += title("2. Power by unit and tree level", "=")
    out += paragraph(
        f"Table 1 lists the power of each unit by tree level, in mW at {period:.3f} ns and the "
        "typical corner. Each figure is total power, leakage included.")
    legend = [
        ["Trunk", "the core clock's root cells (reference buffers and muxes) and the trunk inverters"],
        ["Taps", "the taps, their splits and the latency delay cells in front of them"],
        ["Mid", "buffers of level 1 and up in the local trees"],
        ["Leaf", "buffers of level 0, which drive registers"],
        ["Delay", "the leaf delay cells in front of leaf buffers and gate copies"],
        ["Gates", "clock gates of the core clock, originals and copies"],
        ["Reg clk", "the internal power of the register clock pins"],
        ["Reg data", "the rest of the register power"],
        ["Comb", "combinational cells, with fill and tap leakage"],
        ["SRAM", f"Liberty power and {summary['sram_extra']:.1f} mW a macro"],
        ["Other clk", "the trees and gates of hclk and of the reference clocks"],
    ]
    out += paragraph("The columns hold the following cells.")
    out += table_block(["Column", "Cells"], legend, set())
    if network.repair:
        examples = ", ".join(sorted(network.repair)[:5])
        out += paragraph(f"{len(network.repair)} buffers on core clock nets follow none of the "
                         "tree's names, such as those of timing repair. They are counted as leaf "
                         f"buffers where they drive registers and as mid buffers otherwise "
                         f"({examples}).")
    out += paragraph("Table 1. Power by unit and tree level (mW).")
    header = ["Unit"] + [label for _, label in COLUMNS] + ["Total"]
    rows = []
    for unit in units["order"]:
        values = units["table"][unit]
        rows.append([unit] + [figure(values[key]) for key, _ in COLUMNS] + [figure(sum(values.values()))])
    sums = units["sums"]
    rows.append(["total"] + [figure(sums[key]) for key, _ in COLUMNS] + [figure(sum(sums.values()))])
    out += table_block(header, rows, set(range(1, len(header))))

    moves = [f"{count} ({watts:.3f} mW) from {source} to {target}"
             for (source, target), (count, watts) in sorted(units["moved"].items())]
    moved = (" Moved carries the clock cells whose unit differs from the report's: "
             + ", ".join(moves) + ".") if moves else ""
    out += paragraph(
        "The row totals are compared below with the report's units. The report's rows clock "
        f"tree and shared are compared with the row shared.{moved}")
    rows = [[unit, figure(report), figure(shift), figure(ours)] for unit, report, shift, ours in units["reconciled"]]
    out += table_block(["Unit", "Report", "Moved", "Table 1"], rows, {1, 2, 3})

    # Table 2
    out += title("3. Clock gates", "=")
    out += paragraph(
        "Table 2 lists every clock gate with its copies as one row. Cells counts the gate and "
        "its copies. Regs counts the registers whose nearest gate up the tree is one of them, "
        "and Group names them by instance name with bit and index parts dropped. Closed "
        "is one less the sum of the toggle counts of the GCLK pins over the sum of those of "
        "the CLK pins, from the SAIF records of the gate cells. Copies is the total power of "
        "the gate cells. Front is the power in front of them: every leaf delay cell that "
        "drives one gate cell alone, and the next driver's power divided by the number of its "
        "loads. Stoppable is Closed times the sum of Copies and Front.")
    out += paragraph(
        "Kind is synthesis for the gates that synthesis inferred, lane for the lanes' own "
        "gates and SRAM for a gate in front of a single SRAM macro. Clock is core for the "
        "core clock and the port name otherwise.")
    out += paragraph(f"Table 2. Clock gates by stoppable power ({len(gates)} gates, mW).")
    header = ["Gate", "Kind", "Clock", "Unit", "Group", "Regs", "Cells", "Closed", "Copies", "Front",
              "Stoppable"]
    rows = [[item["gate"], item["kind"], item["domain"], item["unit"], item["group"],
             f"{item['registers']:,}", item["cells"], f"{item['closed']:.4f}", figure(item["copies_mw"]),
             figure(item["front_mw"]), figure(item["stoppable"])] for item in gates]
    out += table_block(header, rows, {5, 6, 7, 8, 9, 10})

    out += paragraph("Table 2 is summed by unit below. Closed is weighted by the toggles of the "
                     "clock inputs.")
    rows = [[item["unit"], item["gates"], f"{item['cells']:,}", f"{item['registers']:,}",
             f"{item['closed']:.4f}", figure(item["copies_mw"]), figure(item["front_mw"]),
             figure(item["stoppable"])] for item in result["gate_units"]]
    total = select(gates, lambda item: True)
    rows.append(["total", total["gates"], f"{total['cells']:,}", f"{total['registers']:,}",
                 f"{total['closed']:.4f}", figure(total["copies_mw"]), figure(total["front_mw"]),
                 figure(total["stoppable"])])
    out += table_block(["Unit", "Gates", "Cells", "Regs", "Closed", "Copies", "Front", "Stoppable"],
                       rows, set(range(1, 8)))

    enables = result["enables"]
    out += paragraph(
        "Gates whose enables trace back to one source cell through buffers and inverters open "
        "in the same cycles. The enables are listed below by stoppable power, the first "
        f"{TOP_ENABLES} of {len(enables)}. Own counts the tree cells whose every load, "
        "through other clock cells, is a gate of that enable, and Own mW is their power.")
    rows = [[item["enable"], ", ".join(item["units"]), item["gates"], f"{item['cells']:,}",
             f"{item['registers']:,}", f"{item['closed']:.4f}", figure(item["stoppable"]), item["own"],
             figure(item["own_mw"])] for item in enables[:TOP_ENABLES]]
    out += table_block(["Enable source", "Unit", "Gates", "Cells", "Regs", "Closed", "Stoppable", "Own",
                        "Own mW"], rows, set(range(2, 9)))

    # Table 3
    free = result["free"]
    out += title("4. Registers behind no gate", "=")
    out += paragraph(
        "Table 3 lists the registers behind no clock gate, by unit and group. Clock pins is "
        "the internal power of their clock pins. Front is their share of the cell that drives "
        "each clock net, with any leaf delay cells in front of that cell, split evenly over "
        "the loads of the net. For each bit, the toggle count of its output over the clock "
        "edges at its clock pin gives the share of cycles in which it changes. Mean and Max "
        "are the mean and the largest of those shares over the group.")
    unclocked = result["unclocked"]
    if unclocked:
        listed = ", ".join(f"{count} in {unit}" for unit, count in sorted(unclocked.items()))
        out += paragraph(f"Registers with no clock from a port or a clock cell are left out ({listed}).")
    out += paragraph(f"Table 3. Registers behind no gate ({len(free)} groups, mW).")
    rows = [[item["unit"], item["group"], item["domain"], item["registers"], figure(item["clock_mw"]),
             figure(item["front_mw"]), f"{item['mean']:.4f}", f"{item['most']:.4f}"] for item in free]
    count = sum(item["registers"] for item in free)
    rows.append(["total", "", "", f"{count:,}", figure(sum(item["clock_mw"] for item in free)),
                 figure(sum(item["front_mw"] for item in free)), "", ""])
    out += table_block(["Unit", "Group", "Clock", "Regs", "Clock pins", "Front", "Mean", "Max"], rows,
                       {3, 4, 5, 6, 7})

    # limits
    out += title("5. Limits of the tables", "=")
    out += paragraph(limits(result))

    # checks
    out += title("6. Checks", "=")
    out += paragraph(
        "The generator stops on a missing input, a netlist line it cannot parse, an instance "
        "in only one of netlist and power file (fill and tap cells apart, which the netlist "
        "lacks), a clock cell of the core tree it cannot classify, and any sum below that "
        f"misses its reference by more than {TOLERANCE_MW} mW.")
    rows = [[label, against, figure(ours), figure(theirs)] for label, against, ours, theirs in units["checks"]]
    out += table_block(["Figure", "Against", "Table", "Reference"], rows, {2, 3})

    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")


def print_summary(result):
    sums = result["units"]["sums"]
    print("Table 1 columns (mW): " + ", ".join(f"{label} {sums[key]:.3f}" for key, label in COLUMNS) +
          f", total {sum(sums.values()):.3f}")
    print(f"{'Gate':<34} {'Unit':<16} {'Regs':>5} {'Cells':>5} {'Closed':>7} {'Stop mW':>8}")
    for item in result["gates"][:TOP_GATES]:
        print(f"{item['gate']:<34} {item['unit']:<16} {item['registers']:>5} {item['cells']:>5} "
              f"{item['closed']:>7.4f} {item['stoppable']:>8.3f}")
    for item in result["gate_units"]:
        print(f"unit {item['unit']:<20} {item['gates']:>4} gates {item['cells']:>5} cells "
              f"{item['registers']:>6} regs closed {item['closed']:.4f} stoppable {item['stoppable']:.3f} mW")


# ===========================================================================
# Main
# ===========================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--out", required=True)

if __name__ == "__main__":
    args = parser.parse_args()
    result = build(args)
    command = "python3 runs/power_table.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    write_rst(args, result, command)
    print_summary(result)
