#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# register_activity.py  Register activity and clock power per group
# ---------------------------------------------------------------------------
"""Usage:
  register_activity.py monitor --netlist FILE --vcd FILE --out FILE
  register_activity.py table --netlist FILE --dump FILE --power FILE
                             [--registers FILE] [--eco FILE] [--activity FILE]
                             --out FILE
"""

import argparse
import os
import re
import shlex
import sys
import textwrap
from collections import defaultdict

# ===========================================================================
# Units
# ===========================================================================

# longest prefix wins
UNITS = [
    ("g_lane", "mac lanes and sequencer"),
    ("u_mf_sequencer", "mac lanes and sequencer"),
    ("g_history", "history"),
    ("u_taps0", "taps"),
    ("u_taps1", "taps"),
    ("u_tap_store", "taps"),
    ("u_delay_even", "delay line"),
    ("u_delay_odd", "delay line"),
    ("u_beamformer.u_delay_writer", "delay line"),
    ("u_beamformer.u_focus_engine", "focusing engine"),
    ("u_beamformer.u_focus_recursion", "recursion"),
    ("u_seeds", "recursion"),
    ("u_beamformer.u_beam_out", "beam output"),
    ("u_beamformer", "beamformer control"),
    ("u_ahb_regs", "AHB registers and cdc"),
    ("u_cdc", "AHB registers and cdc"),
    ("u_core_regs", "AHB registers and cdc"),
    ("u_clock_root", "clock root"),
    ("u_sample_in", "sample input"),
]

# clock ports reached from a clock pin, and the clock of the dump that counts
# the cycles of that domain
DOMAINS = {
    ("ref_hf", "ref_lf"): ("core", "core_clk"),
    ("hclk",): ("hclk", "hclk"),
    ("ref_hf",): ("ref_hf", "ref_hf"),
    ("ref_lf",): ("ref_lf", "ref_lf"),
}
TEST_PORTS = {"scan_clk", "test_mode"}

SEQUENTIAL = re.compile(r"__(s?e?df[a-z]+|dl[rx][a-z]+)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")

TOP_GROUPS = 20
HOLD_LIMIT = 0.9


def fail(message):
    program = os.path.splitext(os.path.basename(sys.argv[0]))[0] or "register_activity"
    sys.exit(f"{program}: {message}")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def unit_of(name):
    best = None
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, unit)
    if best:
        return best[1]
    return "other (" + re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) + ")"


def group_of(name):
    *scopes, last = name.split(".")
    scopes = [re.sub(r"\[\d+\]", "[*]", scope) for scope in scopes]
    return ".".join(scopes + [re.sub(r"\[\d+\]", "", last)])


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# ===========================================================================
# Netlist
# ===========================================================================

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        header = re.search(r"^\s*module\s+\S+\s*\([^;]*\);", text, re.M)
        if not header:
            fail(f"no module header in {path}")
        body = text[header.end():]
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
            for port in match.group(3).split(","):
                self.ports.add(plain(port))
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(name)
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        if not self.cells:
            fail(f"no cell instances found in {path}")
        self.registers = {name for name, (cell, _) in self.cells.items() if SEQUENTIAL.search(cell)}
        self.gates = {name for name, (cell, _) in self.cells.items() if CLOCK_GATE.search(cell)}
        if not self.registers:
            fail(f"no registers found in {path}")
        self.memo = {}

    def port_of(self, net):
        base = plain(net).split("[")[0]
        return base if base in self.ports else None

    def trace(self, net):
        """Clock ports and the nearest clock gate behind a clock net."""
        if net in self.memo:
            return self.memo[net]
        # a loop in the clock path ends here
        self.memo[net] = (frozenset(), None)
        port = self.port_of(net)
        if port:
            result = (frozenset([port]), None)
        elif net not in self.driver:
            fail(f"clock net {net} has no driver in the netlist")
        else:
            name, _ = self.driver[net]
            cell, connections = self.cells[name]
            if name in self.registers:
                result = (frozenset(), None)
            elif name in self.gates:
                ports, _ = self.trace(connections["CLK"])
                result = (ports, name)
            else:
                ports, gate = set(), None
                for pin, source in connections.items():
                    if pin in OUTPUT_PINS or not source or source.startswith(("1'", "{")):
                        continue
                    more, behind = self.trace(source)
                    ports |= more
                    gate = gate or behind
                result = (frozenset(ports), gate)
        self.memo[net] = result
        return result

    def clock_pin(self, name):
        _, connections = self.cells[name]
        for pin in CLOCK_PINS:
            if pin in connections:
                return pin
        fail(f"register {name} has no clock pin")

    def domain(self, name, pin):
        ports, gate = self.trace(self.cells[name][1][pin])
        key = tuple(sorted(ports - TEST_PORTS))
        if key not in DOMAINS:
            fail(f"{name} is clocked from {', '.join(sorted(ports)) or 'no port'}, which is no known domain")
        return DOMAINS[key], gate


def rtl_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def gate_signal(gate):
    """Enable of an instantiated clock_gate, as the dump names it."""
    return gate[: -len(".u_cell")] + ".en" if gate.endswith(".u_cell") else None


# ===========================================================================
# Monitor
# ===========================================================================

def write_monitor(args):
    netlist = Netlist(args.netlist)
    names = sorted(rtl_name(instance) for instance in netlist.registers)
    gates = sorted(filter(None, (gate_signal(gate) for gate in netlist.gates)))

    scope = args.scope
    lines = [
        "// " + "-" * 75,
        "// register_dump.sv  Registers, clocks and gate enables to a VCD",
        "// " + "-" * 75,
        "",
        "module register_dump;",
        "",
        "  // Clocks",
        f"  wire core_clk = {scope}.core_clk;",
        f"  wire hclk     = {scope}.hclk;",
        f"  wire ref_hf   = {scope}.ref_hf;",
        f"  wire ref_lf   = {scope}.ref_lf;",
        "",
        "  // Gate enables",
    ]
    for signal in gates:
        lines.append(f"  wire \\{signal} = {scope}.{signal};")
    # One wire a bit, since the last index is a bit of a vector or an entry of
    # an unpacked array, and the netlist does not tell which.
    lines += ["", "  // Registers"]
    for name in names:
        lines.append(f"  wire \\{name} = {scope}.{name};")
    lines += [
        "",
        "  initial begin",
        f"    wait ({args.start} === 1'b1);",
        f'    $dumpfile("{args.vcd}");',
        "    $dumpvars(1, register_dump);",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"register_activity: {len(names)} register bits, {len(gates)} gate enables in {args.out}")


# ===========================================================================
# Register list
# ===========================================================================

def read_eco(paths, registers):
    """Power-file names of registers that an ECO built from spare cells."""
    layout = {}
    for path in paths or []:
        for line in read_text(path, "ECO file").splitlines():
            words = line.split()
            if len(words) == 4 and words[0] == "connect" and words[2] == "Q":
                net = words[3].replace("\\", "")
                if net in registers:
                    layout[net] = words[1]
    return layout


def read_record(path, netlist):
    registers = {}
    fates = defaultdict(int)
    header = None
    for number, line in enumerate(read_text(path, "register record").splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            if "source" in line and "fate" in line:
                header = line.lstrip("# ").split("\t")
            continue
        fields = line.split("\t")
        if header is None or len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line")
        row = dict(zip(header, fields))
        fates[row["fate"]] += 1
        if row["fate"] != "kept":
            continue
        # A kept module is written as a path with a slash before the local name.
        instance = row["instance"].replace("/", ".")
        if instance not in netlist.registers:
            fail(f"{path}:{number}: {instance} is no register of the netlist")
        gate = None
        match = re.match(r"behind the clock gate (\S+)", row["detail"])
        if match:
            gate = match.group(1).replace("/", ".")
        registers[instance] = (row["source"].replace("/", "."), gate)
    if not registers:
        fail(f"{path} keeps no registers")
    return registers, dict(fates)


def register_list(args, netlist):
    record, fates = None, None
    if args.registers:
        record, fates = read_record(args.registers, netlist)
    rows = []
    for instance in sorted(netlist.registers):
        if record is not None and instance not in record:
            fail(f"{instance} is a register of the netlist, but not kept in {args.registers}")
        name = record[instance][0] if record else rtl_name(instance)
        pin = netlist.clock_pin(instance)
        (domain, clock), gate = netlist.domain(instance, pin)
        if record and record[instance][1] and record[instance][1] != gate:
            fail(f"{args.registers} puts {instance} behind {record[instance][1]}, the netlist behind {gate}")
        rows.append({
            "instance": instance, "name": name, "pin": pin, "domain": domain,
            "clock": clock, "gate": gate, "unit": unit_of(name), "group": group_of(name),
        })
    return rows, fates


# ===========================================================================
# Dump
# ===========================================================================

class Dump:
    """Cycles of each clock, new-value cycles of each signal group, and the
    cycles in which each gate enable is low, from one pass over a VCD."""

    def __init__(self, path, groups, gates):
        self.path = path
        self.groups = groups
        self.gates = gates
        self.read()

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read the dump {self.path}: {error.strerror}")
        names = {}
        scale = None
        tokens = []
        number = 0
        with handle:
            for line in handle:
                number += 1
                tokens += line.split()
                if "$enddefinitions" in line:
                    break
            else:
                fail(f"{self.path}: no $enddefinitions")
            position = 0
            while position < len(tokens):
                word = tokens[position]
                block = []
                position += 1
                while position < len(tokens) and tokens[position] != "$end":
                    block.append(tokens[position])
                    position += 1
                position += 1
                if word == "$var":
                    if len(block) < 4:
                        fail(f"{self.path}: unparsed $var {' '.join(block)}")
                    names.setdefault(block[2], []).append(plain(block[3]))
                elif word == "$timescale":
                    match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(block))
                    if not match:
                        fail(f"{self.path}: unparsed $timescale {' '.join(block)}")
                    unit = {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
                    scale = int(match.group(1)) * unit[match.group(2)]
                elif word not in ("$scope", "$upscope", "$date", "$version", "$comment", "$enddefinitions"):
                    fail(f"{self.path}: unparsed header word {word}")
            if scale is None:
                fail(f"{self.path}: no $timescale")
            self.scale = scale
            self.body(handle, names, number)

    def body(self, handle, names, number):
        signals = {name for aliases in names.values() for name in aliases}
        clocks = {group["clock"] for group in self.groups.values()}
        clocks |= {gate["clock"] for gate in self.gates.values()}
        for clock in sorted(clocks):
            if clock not in signals:
                fail(f"{self.path}: the clock {clock} is not in the dump")
        for gate in self.gates.values():
            if gate["signal"] not in signals:
                fail(f"{self.path}: the gate enable {gate['signal']} is not in the dump")
        by_entry = {}
        for key, group in self.groups.items():
            for entry in group["entries"]:
                by_entry[entry] = key
        missing = sorted(set(by_entry) - signals)
        if missing:
            fail(f"{self.path}: {len(missing)} registers are not in the dump, {missing[0]} first")

        # what each code stands for
        clock_codes, gate_codes, entry_codes = {}, {}, {}
        gates_by_signal = defaultdict(list)
        for key, gate in self.gates.items():
            gates_by_signal[gate["signal"]].append(key)
        for code, aliases in names.items():
            for name in aliases:
                if name in clocks:
                    clock_codes.setdefault(code, []).append(name)
                if name in gates_by_signal:
                    gate_codes.setdefault(code, []).extend(gates_by_signal[name])
                if name in by_entry:
                    entry_codes.setdefault(code, []).append(by_entry[name])

        gates_on = defaultdict(list)
        for key, gate in self.gates.items():
            gates_on[gate["clock"]].append(key)

        group_clock = {key: group["clock"] for key, group in self.groups.items()}
        value = {}
        cycles = dict.fromkeys(clocks, 0)
        first_edge, last_edge = {}, {}
        seen = dict.fromkeys(self.groups, 0)
        new = dict.fromkeys(self.groups, 0)
        low = dict.fromkeys(self.gates, 0)
        unknown = dict.fromkeys(self.gates, 0)
        gate_value = dict.fromkeys(self.gates, "x")
        edges, pending = [], []
        initial = False
        time = None
        start = end = None

        def settle():
            # Edges first, with the enables as they were before this time
            # step, then the values that the edges wrote.
            for code, bits in edges:
                old = value.get(code)
                value[code] = bits
                if initial or old != "0" or bits != "1":
                    continue
                for clock in clock_codes[code]:
                    cycles[clock] += 1
                    first_edge.setdefault(clock, time)
                    last_edge[clock] = time
                    for key in gates_on[clock]:
                        if gate_value[key] == "0":
                            low[key] += 1
                        elif gate_value[key] != "1":
                            unknown[key] += 1
            for code, bits in pending:
                old = value.get(code)
                if old == bits:
                    continue
                value[code] = bits
                if code in gate_codes:
                    for key in gate_codes[code]:
                        gate_value[key] = bits if len(bits) == 1 else "x"
                if initial or code not in entry_codes:
                    continue
                for key in entry_codes[code]:
                    cycle = cycles[group_clock[key]]
                    if cycle and seen[key] != cycle:
                        seen[key] = cycle
                        new[key] += 1
            edges.clear()
            pending.clear()

        for line in handle:
            number += 1
            head = line[:1]
            if head in "01xzXZ" and head:
                code = line[1:].rstrip()
                if code not in names:
                    fail(f"{self.path}:{number}: unparsed line")
                (edges if code in clock_codes else pending).append((code, head.lower()))
            elif head == "#":
                settle()
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{self.path}:{number}: unparsed line")
                if start is None:
                    start = time
                end = time
            elif head in "bB" and head:
                parts = line[1:].split()
                if len(parts) != 2 or parts[1] not in names:
                    fail(f"{self.path}:{number}: unparsed line")
                bits = parts[0].lower().lstrip("0") or "0"
                pending.append((parts[1], bits))
            else:
                line = line.strip()
                if not line:
                    continue
                if line == "$dumpvars":
                    initial = True
                elif line == "$end":
                    settle()
                    initial = False
                elif line in ("$dumpoff", "$dumpon", "$dumpall"):
                    fail(f"{self.path}:{number}: {line} is not taken, the window must be unbroken")
                else:
                    fail(f"{self.path}:{number}: unparsed line")
        settle()
        if start is None:
            fail(f"{self.path}: no value changes")

        for clock in clocks:
            if cycles[clock] < 2:
                fail(f"{self.path}: the clock {clock} has no cycles in the dump")
        self.cycles = cycles
        self.frequency = {
            clock: (cycles[clock] - 1) / ((last_edge[clock] - first_edge[clock]) * self.scale)
            for clock in clocks
        }
        self.window = (start * self.scale, end * self.scale)
        self.new = {key: new[key] / cycles[self.groups[key]["clock"]] for key in self.groups}
        self.low = {key: low[key] / cycles[self.gates[key]["clock"]] for key in self.gates}
        self.unknown = {key: unknown[key] for key in self.gates if unknown[key]}


# ===========================================================================
# Power and activity
# ===========================================================================

def read_power(path):
    lines = read_text(path, "power file").splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ("instance", "total_w"):
        if column not in header:
            fail(f"{path}: no column {column}")
    clock_columns = [column for column in header if "clock" in column.lower()]
    column = clock_columns[0] if clock_columns else "total_w"
    index = header.index(column)
    cell_index = header.index("cell") if "cell" in header else None
    power, cells = {}, {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: unparsed line")
        # cells other than registers have no clock part
        value = fields[index] if fields[index] != "" else fields[header.index("total_w")]
        try:
            power[fields[0]] = float(value)
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if cell_index is not None:
            cells[fields[0]] = fields[cell_index]
    return power, cells, column


ACTIVITY_TCL = re.compile(r'^set\s+"?::\w+::activity\((.+)\)"?\s+\{(\S+)\s+(\S+)\}$')


SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
SAIF_CLOCK_PIN = re.compile(r"^\s*\((CLK|CLK_N) \(T0 \d+\).*\(TC (\d+)\)\)\s*$")


def read_saif(path):
    """Toggle rate of each register clock pin in a SAIF of make power."""
    text = read_text(path, "SAIF file")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE 1ps\)", text)
    if not duration or not timescale:
        fail(f"{path}: no DURATION or no TIMESCALE of 1ps")
    seconds = int(duration.group(1)) * 1e-12
    rates = {}
    instance = None
    for line in text.splitlines():
        match = SAIF_INSTANCE.match(line)
        if match:
            instance = match.group(1).replace("\\", "")
            continue
        match = SAIF_CLOCK_PIN.match(line)
        if match and instance:
            rates[f"{instance}.{match.group(1)}"] = int(match.group(2)) / seconds
    if not rates:
        fail(f"{path} holds no clock pins")
    return rates


def read_activity(path):
    """Toggle rate of each pin, from the sign-off activity set, a SAIF of
    make power or a TSV of pin and rate."""
    if path.endswith(".saif"):
        return read_saif(path)
    rates = {}
    for number, line in enumerate(read_text(path, "activity file").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = ACTIVITY_TCL.match(line)
        if match:
            pin, rate = match.group(1).replace("\\", ""), match.group(2)
        else:
            fields = line.split("\t")
            if len(fields) < 2:
                fail(f"{path}:{number}: unparsed line")
            pin, rate = fields[0], fields[1]
        try:
            rates[pin] = float(rate)
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if not rates:
        fail(f"{path} holds no pins")
    return rates


# ===========================================================================
# Table
# ===========================================================================

def make_table(args):
    netlist = Netlist(args.netlist)
    rows, fates = register_list(args, netlist)
    names = {row["name"] for row in rows}
    layout = read_eco(args.eco, names)
    power, cells, power_column = read_power(args.power)

    # groups and gates
    groups = {}
    for row in rows:
        key = (row["unit"], row["group"])
        group = groups.setdefault(key, {
            "unit": row["unit"], "group": row["group"], "domain": row["domain"],
            "clock": row["clock"], "entries": set(), "rows": [],
        })
        if group["clock"] != row["clock"]:
            fail(f"group {row['group']} spans the clocks {group['clock']} and {row['clock']}")
        group["entries"].add(row["name"])
        group["rows"].append(row)
    gates = {}
    for gate in sorted(netlist.gates):
        (domain, clock), _ = netlist.domain(gate, "CLK")
        signal = gate_signal(gate)
        if signal and not args.activity:
            gates[gate] = {"signal": signal, "clock": clock, "domain": domain}

    for row in rows:
        if row["gate"] and not args.activity and row["gate"] not in gates:
            fail(f"{row['instance']} is behind the inferred gate {row['gate']}, which needs --activity")

    dump = Dump(args.dump, groups, gates)

    # power and gating of each register
    rates = read_activity(args.activity) if args.activity else None
    for row in rows:
        instance = layout.get(row["name"], row["instance"])
        if instance not in power:
            fail(f"{args.power} has no row for {row['instance']}")
        row["power"] = power.pop(instance)
        if rates is not None:
            pin = f"{instance}.{row['pin']}"
            if pin not in rates:
                fail(f"{args.activity} has no rate for {pin}")
            clocked = rates[pin] / (2 * dump.frequency[row["clock"]])
            row["gated"] = min(1.0, max(0.0, 1.0 - clocked))
        else:
            row["gated"] = dump.low[row["gate"]] if row["gate"] else 0.0

    table = []
    for key, group in groups.items():
        bits = len(group["rows"])
        table.append({
            "unit": group["unit"], "group": group["group"], "domain": group["domain"],
            "bits": bits, "new": dump.new[key], "holds": 1.0 - dump.new[key],
            "gated": sum(row["gated"] for row in group["rows"]) / bits,
            "power": sum(row["power"] for row in group["rows"]) * 1e3,
        })
    table.sort(key=lambda item: (-item["power"], item["unit"], item["group"]))

    units = {}
    for item in table:
        unit = units.setdefault(item["unit"], {"unit": item["unit"], "bits": 0, "power": 0.0,
                                               "holds": 0.0, "gated": 0.0})
        unit["bits"] += item["bits"]
        unit["power"] += item["power"]
        unit["holds"] += item["holds"] * item["bits"]
        unit["gated"] += item["gated"] * item["bits"]
    for unit in units.values():
        unit["holds"] /= unit["bits"]
        unit["gated"] /= unit["bits"]
    unit_table = sorted(units.values(), key=lambda unit: -unit["power"])

    # layout cells outside the register list
    extra = defaultdict(lambda: [0, 0.0])
    for instance, watts in power.items():
        cell = cells.get(instance, "")
        if SEQUENTIAL.search(cell):
            kind = "unused spare registers" if instance.startswith("spare_") else "other registers and latches"
            if "lockup" in instance:
                kind = "scan lockup latches"
        elif CLOCK_GATE.search(cell):
            kind = "unused spare clock gates" if instance.startswith("spare_") else "clock gate cells"
        else:
            continue
        extra[kind][0] += 1
        extra[kind][1] += watts * 1e3

    gate_rows = []
    for gate in sorted(netlist.gates):
        behind = [row for row in rows if row["gate"] == gate]
        share = dump.low.get(gate)
        if args.activity and behind:
            share = sum(row["gated"] for row in behind) / len(behind)
        gate_rows.append((gate, len(behind), share))

    return {
        "table": table, "units": unit_table, "extra": dict(extra), "gates": gate_rows,
        "dump": dump, "fates": fates, "power_column": power_column, "eco": layout,
        "bits": len(rows), "power": sum(row["power"] for row in rows) * 1e3,
    }


# ===========================================================================
# Output
# ===========================================================================

def rst_table(header, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for index, cell in enumerate(cells):
            cell = str(cell)
            text.append(cell.rjust(widths[index]) if index in right else cell.ljust(widths[index]))
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def share(value):
    return "--" if value is None else f"{value:.4f}"


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def title(text, rule):
    return [text, rule * len(text), ""]


def write_rst(args, result, command):
    dump = result["dump"]
    table = result["table"]
    start, end = dump.window
    inputs = [("netlist", args.netlist), ("register record", args.registers),
              ("dump", args.dump), ("power file", args.power), ("activity", args.activity)]
    inputs += [("ECO", path) for path in args.eco or []]
    column = result["power_column"]
    power_head = "Power mW"

    out = [f".. Generated by {command}"]
    out += ["   from " + ", ".join(f"{what} {path}" for what, path in inputs if path) + "."]
    out += ["   Edit the generator or its inputs, not this file.", ""]
    heading = "Register activity on the HF workload"
    out += ["=" * len(heading), heading, "=" * len(heading), ""]

    out += title("1. Registers by group", "=")
    out += paragraph(
        f"The {result['bits']:,} registers of the netlist are grouped by unit and RTL "
        "register name, with bit and entry indices dropped and instance indices shown "
        "as [*]. The dump is written by tools/register_dump.sh, which runs the locked "
        "testbench on the RTL with test=hf_workload and seed=1. Its window runs from "
        f"the release of rst_n at "
        f"{start * 1e6:.3f} us to the end of the run at {end * 1e6:.3f} us, which is "
        f"{dump.cycles['core_clk']:,} core clock cycles at "
        f"{dump.frequency['core_clk'] / 1e6:.2f} MHz and "
        f"{dump.cycles.get('hclk', 0):,} hclk cycles.")
    out += paragraph(
        "New is the share of cycles in which at least one bit of the group takes a "
        "new value, and holds is one less that share. Each group is counted on the "
        "cycles of its own clock (column Clock), so the bus-side groups are counted "
        "on hclk cycles. The clock core is the output of the clock root, and ref_hf "
        "and ref_lf are the reference clocks that the mux synchronizers run on.")
    if args.activity:
        out += paragraph(
            "Gated is the share of cycles in which the clock pin of a register does not "
            "toggle, one less its toggle rate over twice the clock frequency, averaged "
            "over the bits of the group.")
    else:
        out += paragraph(
            "Gated is the share of cycles in which the enable of the instantiated clock "
            "gate in front of a register is low at the rising clock edge, averaged over "
            "the bits of the group. It is 0 for registers behind no gate.")
    if column == "total_w":
        out += paragraph(
            "The power file has no clock column, so the power column is the sum of "
            "total_w over the register cells of the group, internal, switching and "
            "leakage power together.")
    else:
        out += paragraph(f"The power column is the sum of {column} over the register "
                         "cells of the group.")
    if result["eco"]:
        pairs = ", ".join(f"{name} ({cell})" for name, cell in sorted(result["eco"].items()))
        out += paragraph(f"The registers that the ECO built from spare cells take the "
                         f"power of those cells: {pairs}.")
    if result["fates"]:
        fates = ", ".join(f"{count:,} {fate}" for fate, count in sorted(result["fates"].items()))
        out += paragraph(f"The register record lists {fates}.")

    out += paragraph("The groups are listed below by power.")
    header = ["Unit", "Group", "Clock", "Bits", "New", "Holds", "Gated", power_head]
    rows = [[item["unit"], item["group"], item["domain"], f"{item['bits']:,}", share(item["new"]),
             share(item["holds"]), share(item["gated"]), f"{item['power']:.3f}"] for item in table]
    rows.append(["total", "", "", f"{result['bits']:,}", "", "", "", f"{result['power']:.3f}"])
    out += rst_table(header, rows, {3, 4, 5, 6, 7}) + [""]

    out += title("2. Units", "=")
    out += paragraph("The unit subtotals below give holds and gated as averages over "
                     "the bits of the unit.")
    header = ["Unit", "Bits", "Holds", "Gated", power_head]
    rows = [[unit["unit"], f"{unit['bits']:,}", share(unit["holds"]), share(unit["gated"]),
             f"{unit['power']:.3f}"] for unit in result["units"]]
    out += rst_table(header, rows, {1, 2, 3, 4}) + [""]

    held = [item for item in table if item["holds"] > HOLD_LIMIT]
    out += title("3. Registers that hold", "=")
    out += paragraph(
        f"{len(held)} groups hold in more than {HOLD_LIMIT:.0%} of their cycles. They "
        f"contain {sum(item['bits'] for item in held):,} bits and take "
        f"{sum(item['power'] for item in held):.3f} mW of the "
        f"{result['power']:.3f} mW of all registers.")

    out += title("4. Clock gates", "=")
    out += paragraph("The clock gates of the netlist are listed below with the registers "
                     "behind each and the share of cycles in which each is gated. A gate "
                     "with no register behind it gates an SRAM macro.")
    header = ["Gate", "Registers", "Gated"]
    rows = [[gate, f"{count:,}", share(value)] for gate, count, value in result["gates"]]
    out += rst_table(header, rows, {1, 2}) + [""]

    if result["extra"]:
        out += title("5. Other sequential cells", "=")
        out += paragraph("The power file also holds the sequential cells below, which "
                         "belong to no group.")
        header = ["Cells", "Count", power_head]
        rows = [[kind, f"{count:,}", f"{watts:.3f}"] for kind, (count, watts) in sorted(result["extra"].items())]
        out += rst_table(header, rows, {1, 2}) + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")


def print_summary(result):
    table = result["table"]
    print(f"{'Unit':<24} {'Group':<44} {'Bits':>6} {'New':>7} {'Holds':>7} {'Gated':>7} {'mW':>7}")
    for item in table[:TOP_GROUPS]:
        print(f"{item['unit']:<24} {item['group']:<44} {item['bits']:>6} {item['new']:>7.4f} "
              f"{item['holds']:>7.4f} {item['gated']:>7.4f} {item['power']:>7.3f}")
    held = [item for item in table if item["holds"] > HOLD_LIMIT]
    print(f"{result['bits']} bits, {result['power']:.3f} mW in {len(table)} groups; "
          f"{sum(item['bits'] for item in held)} bits in {len(held)} groups hold in more than "
          f"{HOLD_LIMIT:.0%} of cycles, {sum(item['power'] for item in held):.3f} mW")
    if result["dump"].unknown:
        for gate, count in result["dump"].unknown.items():
            print(f"note: enable of {gate} unknown at {count} edges")


# ===========================================================================
# Main
# ===========================================================================

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

monitor = commands.add_parser("monitor")
monitor.add_argument("--netlist", required=True)
monitor.add_argument("--vcd", required=True)
monitor.add_argument("--out", required=True)
monitor.add_argument("--scope", default="umpqua_rlp_tb.dut")
monitor.add_argument("--start", default="umpqua_rlp_tb.rst_n")

table = commands.add_parser("table")
table.add_argument("--netlist", required=True)
table.add_argument("--dump", required=True)
table.add_argument("--power", required=True)
table.add_argument("--registers")
table.add_argument("--eco", action="append")
table.add_argument("--activity")
table.add_argument("--out", required=True)

if __name__ == "__main__":
    args = parser.parse_args()
    if args.command == "monitor":
        write_monitor(args)
    else:
        result = make_table(args)
        command = "runs/register_activity.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
        write_rst(args, result, command)
        print_summary(result)
