#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bypass_lockup_latches.py  Scan lockup latches bypassed in a routed netlist
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|bufbuf)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")


class Unreadable(Exception):
    pass


# ===========================================================================
# Liberty
# ===========================================================================

def read_liberty(paths):
    directions = {}
    latches = set()
    gates = set()
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                pin = None
                continue
            if cell and re.match(r"\s*latch\s*\(", line):
                latches.add(cell)
            if cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gates.add(cell)
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
    if not directions:
        raise Unreadable("no Liberty cells read")
    return directions, latches - gates


# ===========================================================================
# Netlist
# ===========================================================================

class Statement:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.kind = tokens[0] if tokens[0] in DECLARATIONS else "instance"
        if self.kind == "instance":
            self.cell = tokens[0]
            self.name = tokens[1]
            self.connections = connections(tokens[2:])


def split_statements(text):
    statements = []
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if start is None:
            start = match.start()
        tokens.append(token)
        if token in (";", "endmodule"):
            statements.append(Statement(tokens, text[start:match.end()]))
            tokens = []
            start = None
    if tokens:
        raise Unreadable(f"netlist ends inside a statement: {' '.join(tokens[:6])}")
    return statements


def connections(tokens):
    if tokens[:1] != ["("] or tokens[-2:] != [")", ";"]:
        raise Unreadable(f"instance connections not read: {' '.join(tokens[:6])}")
    result = {}
    index = 1
    while index < len(tokens) - 2:
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise Unreadable(f"connection not read at {' '.join(tokens[index:index + 4])}")
        depth = 0
        end = index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        result[tokens[index + 1]] = nets(tokens[index + 3:end])
        index = end + 1
    return result


# Bits of declared buses are kept as name[index], escaped names whole
def nets(tokens):
    found = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if re.match(r"\\|[A-Za-z_]", token):
            if tokens[index + 1:index + 2] == ["["]:
                found.append(token + "[" + tokens[index + 2] + "]")
                index += 4
                continue
            found.append(token)
        index += 1
    return found


def base(net):
    return net if net.startswith("\\") else net.split("[")[0]


def rewrite(text, renamed):
    pieces = []
    last = 0
    matches = list(TOKEN.finditer(text))
    for index, match in enumerate(matches):
        token = match.group(0)
        following = matches[index + 1].group(0) if index + 1 < len(matches) else ""
        if token in renamed and following != "[":
            replacement = renamed[token]
            if replacement.startswith("\\") and not token.startswith("\\"):
                replacement += " "
            pieces += [text[last:match.start()], replacement]
            last = match.end()
    pieces.append(text[last:])
    return "".join(pieces)


def single(instance, pin):
    found = instance.connections.get(pin, [])
    if len(found) != 1:
        raise Unreadable(f"{instance.name} pin {pin} has {len(found)} nets")
    return found[0]


# ===========================================================================
# Bypass
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-output", action="append", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions, latches = read_liberty(arguments.liberty)
    statements = split_statements(open(arguments.netlist).read())
    if [s.kind for s in statements].count("module") != 1:
        raise Unreadable("the netlist must hold exactly one module")
    instances = {s.name: s for s in statements if s.kind == "instance"}

    def outputs(instance):
        pins = directions.get(instance.cell)
        if pins is None:
            raise Unreadable(f"no Liberty cell {instance.cell} ({instance.name})")
        return [pin for pin, direction in pins.items() if direction == "output"]

    drivers = {}
    fanout = collections.defaultdict(list)
    for instance in instances.values():
        driven = outputs(instance)
        for pin, found in instance.connections.items():
            for net in found:
                if pin in driven:
                    drivers[net] = instance
                else:
                    fanout[net].append((instance, pin))

    ports = set()
    for statement in statements:
        if statement.kind in ("output", "inout"):
            ports.update(t for t in statement.tokens[1:] if re.match(r"\\|[A-Za-z_]", t))
        if statement.kind == "assign":
            ports.update(base(n) for n in nets(statement.tokens[1:]))

    def source(net):
        inversions = 0
        while net in drivers:
            instance = drivers[net]
            if INVERTER.search(instance.cell):
                inversions += 1
            elif not BUFFER.search(instance.cell):
                break
            net = single(instance, "A")
        return net, inversions % 2

    # A latch goes only where every load, through buffers and inverters, is
    # the scan data pin of a flop whose scan enable follows the port uninverted
    def scan_only(net):
        if base(net) in ports and base(net) not in arguments.scan_output:
            return False
        for instance, pin in fanout[net]:
            if BUFFER.search(instance.cell) or INVERTER.search(instance.cell):
                if not all(scan_only(n) for p in outputs(instance) for n in instance.connections.get(p, [])):
                    return False
            elif pin != "SCD" or source(single(instance, "SCE")) != (arguments.scan_enable, 0):
                return False
        return True

    renamed = {}
    report = []
    for name, instance in instances.items():
        if instance.cell not in latches:
            continue
        used = [pin for pin in outputs(instance) if instance.connections.get(pin)]
        if used != ["Q"] or base(single(instance, "Q")) in ports or not scan_only(single(instance, "Q")):
            report.append(f"kept\t{name}\t{instance.cell}")
            continue
        renamed[single(instance, "Q")] = single(instance, "D")
        report.append(f"bypassed\t{name}\t{instance.cell}\t{single(instance, 'D')}")

    # Netlist without them
    bypassed = {line.split("\t")[1] for line in report if line.startswith("bypassed")}
    lines = []
    for statement in statements:
        if statement.kind == "instance" and statement.name in bypassed:
            continue
        if statement.kind == "wire" and len(statement.tokens) == 3 and statement.tokens[1] in renamed:
            continue
        lines.append(rewrite(statement.text, renamed) if statement.kind == "instance" else statement.text)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kept = len(report) - len(bypassed)
    summary = f"lockup latches: {len(bypassed)} bypassed, {kept} kept"
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report + [summary]) + "\n")
    print(summary)


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError) as error:
        sys.exit(f"bypass_lockup_latches: {error}")
