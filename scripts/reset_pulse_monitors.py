#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_pulse_monitors.py  Pulse monitors and reset targets from a netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
PREFIX = "sky130_fd_sc_hd__"

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
PASS_CELLS = re.compile(r"^(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
INVERTING = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)_\d+$")
GATE_CELL = re.compile(r"^s?dlclkp_\d+$")
MACRO_CELL = re.compile(r"^sky130_sram_\w+$")

# Registers whose pins the bench times the reset against, by RTL name
TARGETS = {
    "tap_wr":           "u_core_regs.tap_wr",
    "seed_wr":          "u_core_regs.seed_wr",
    "scale0":           "u_core_regs.scale_shift[0]",
    "window0":          "u_core_regs.window_addr[0]",
    "reg_req":          "u_cdc.reg_req",
    "request_seen":     "u_cdc.u_request_sync.q",
    "acknowledge":      "u_cdc.acknowledge",
    "acknowledge_seen": "u_cdc.u_acknowledge_sync.q",
    "result_error":     "u_cdc.result_error",
    "active_bank":      "u_tap_store.active_bank",
    "tap_rd":           "u_mf_sequencer.issue_pipe[1]",
    "seeds_cs":         "u_beamformer.u_focus_recursion.seeds_cs",
    "seeds_we":         "u_beamformer.u_focus_recursion.seeds_we",
    "mode_write":       "u_ahb_regs.mode_write",
    "live_lf":          "u_clock_root.live_lf",
    "core_reset":       "u_clock_root.u_core_reset.second",
    "bus_reset":        "u_cdc.u_bus_reset_sync.second",
}

MACROS = ["u_taps0", "u_taps1", "u_seeds"]


def fail(message):
    print(f"reset_pulse_monitors: {message}", file=sys.stderr)
    sys.exit(1)


# ===========================================================================
# Netlist
# ===========================================================================

def read_netlist(path):
    if not Path(path).is_file():
        fail(f"no netlist at {path}")
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+umpqua_rlp\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module umpqua_rlp in {path}")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)?\s*\)")
    cells = {}
    for match in statement.finditer(body.group(1)):
        kind, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if kind in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net:
                connections[pin] = net.strip()
        cells[name.lstrip("\\")] = (kind, connections)
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def short_kind(kind):
    return kind[len(PREFIX):] if kind.startswith(PREFIX) else kind


def net_maps(cells):
    drivers = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


# ===========================================================================
# Liberty
# ===========================================================================

def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in Liberty")


def table_at(group, slew):
    index = re.search(r'index_1\s*\(\s*"([^"]+)"', group)
    values = re.search(r'values\s*\(\s*"([^"]+)"', group)
    if not values:
        return None
    numbers = [float(v) for v in values.group(1).split(",")]
    if not index or len(numbers) == 1:
        return numbers[0]
    points = [float(v) for v in index.group(1).split(",")]
    if slew <= points[0]:
        return numbers[0]
    for k in range(1, len(points)):
        if slew <= points[k]:
            share = (slew - points[k - 1]) / (points[k] - points[k - 1])
            return numbers[k - 1] + share * (numbers[k] - numbers[k - 1])
    return numbers[-1]


def pulse_widths(path, kinds, slew):
    """Min pulse width (high, low) in ns of every pin of the named cells."""
    text = Path(path).read_text()
    widths = {}
    for kind in kinds:
        found = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(kind), text)
        if not found:
            continue
        cell = text[found.start():block_end(text, found.start()) + 1]
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', cell):
            body = cell[pin.start():block_end(cell, pin.start()) + 1]
            high = low = 0.0
            for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
                group = body[timing.start():block_end(body, timing.start()) + 1]
                if not re.search(r'timing_type\s*:\s*"?min_pulse_width"?', group):
                    continue
                for edge, part in (("rise", r"rise_constraint"), ("fall", r"fall_constraint")):
                    constraint = re.search(part + r"\s*\([^)]*\)\s*\{", group)
                    if not constraint:
                        continue
                    table = group[constraint.start():block_end(group, constraint.start()) + 1]
                    value = table_at(table, slew)
                    if value is None:
                        continue
                    if edge == "rise":
                        high = max(high, value)
                    else:
                        low = max(low, value)
            if high or low:
                widths[(kind, pin.group(1))] = (high, low)
    return widths


# ===========================================================================
# Clock points
# ===========================================================================

def sinks_of(net, loads, cells):
    """Pins reached from a net through buffers and inverters, with polarity."""
    found = []
    seen = set()
    stack = [(net, False)]
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            kind = short_kind(cells[name][0])
            if PASS_CELLS.match(kind):
                output = cells[name][1].get("X", cells[name][1].get("Y"))
                if output:
                    stack.append((output, inverted ^ bool(INVERTING.match(kind))))
            else:
                found.append((name, cells[name][0], pin, inverted))
    return found


def gate_of(net, drivers, cells):
    """Clock gate that drives a net through buffers, if any."""
    for _ in range(20):
        if net not in drivers:
            return None
        name, pin = drivers[net]
        kind = short_kind(cells[name][0])
        if GATE_CELL.match(kind):
            return name
        if not PASS_CELLS.match(kind):
            return None
        net = cells[name][1].get("A")
        if net is None:
            return None
    return None


def escaped(scope, name):
    return f"{scope}.\\{name} " if not re.fullmatch(r"\w+", name) else f"{scope}.{name}"


def main():
    parser = argparse.ArgumentParser(description="Write the pulse monitors and reset targets of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--macro-lib-dir", required=True)
    parser.add_argument("--slew", type=float, default=0.75)
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    drivers, loads = net_maps(cells)
    gates = sorted(n for n, (k, _) in cells.items() if GATE_CELL.match(short_kind(k)))
    macros = sorted(n for n, (k, _) in cells.items() if MACRO_CELL.match(k))
    if not gates:
        fail(f"no clock gate cell in {args.netlist}")
    if not macros:
        fail(f"no SRAM macro in {args.netlist}")

    # Liberty widths
    cell_lib = Path(args.cell_lib_dir) / f"{PREFIX}{CORNERS[args.corner]}.lib"
    if not cell_lib.is_file():
        fail(f"no Liberty at {cell_lib}")
    kinds = sorted({k for k, _ in cells.values() if k.startswith(PREFIX)})
    widths = pulse_widths(cell_lib, kinds, args.slew)
    macro_kinds = sorted({cells[m][0] for m in macros})
    for kind in macro_kinds:
        library = Path(args.macro_lib_dir) / f"{kind}_TT_1p8V_25C.lib"
        if not library.is_file():
            fail(f"no Liberty at {library}")
        macro_widths = pulse_widths(library, [kind], args.slew)
        if (kind, "clk0") not in macro_widths:
            fail(f"no min_pulse_width on clk0 in {library}")
        widths.update(macro_widths)
    if not any(k.startswith(PREFIX) for k, _ in widths):
        fail(f"no min_pulse_width read from {cell_lib}")

    # Points and their limits
    points = []
    unknown_sinks = set()
    spare = [g for g in gates if "GCLK" not in cells[g][1]]
    for gate in gates:
        net = cells[gate][1].get("GCLK")
        if net is None:
            continue
        high = low = 0.0
        sinks = sinks_of(net, loads, cells)
        for name, kind, pin, inverted in sinks:
            width = widths.get((kind, pin))
            if width is None:
                unknown_sinks.add(f"{short_kind(kind)}/{pin}")
                continue
            sink_high, sink_low = width if not inverted else (width[1], width[0])
            high, low = max(high, sink_high), max(low, sink_low)
        points.append((gate, "GCLK", high, low, len(sinks)))
    for macro in macros:
        high, low = widths[(cells[macro][0], "clk0")]
        points.append((macro, "clk0", high, low, 1))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    scope = args.scope

    with open(out / "reset_monitors.svh", "w") as file:
        file.write(f"// Generated by scripts/reset_pulse_monitors.py from {args.netlist}, corner {args.corner}\n")
        file.write(f"// ({CORNERS[args.corner]}, min_pulse_width of the sink pins at {args.slew} ns slew,\n")
        file.write("// macros from their typical Liberty)\n\n")
        file.write(f"localparam int PULSE_POINTS = {len(points)};\n\n")
        file.write("string pulse_names [PULSE_POINTS] = '{\n")
        file.write(",\n".join(f'  "{name}/{pin}"' for name, pin, *_ in points))
        file.write("\n};\n\n")
        for label, column in (("pulse_high_fs", 2), ("pulse_low_fs", 3)):
            file.write(f"int {label} [PULSE_POINTS] = '{{\n")
            file.write(",\n".join(f"  {round(p[column] * 1e6)}" for p in points))
            file.write("\n};\n\n")
        for index, (name, pin, *_ ) in enumerate(points):
            file.write(f"always @({escaped(scope, name)}.{pin}) pulse_edge({index}, {escaped(scope, name)}.{pin});\n")

    with open(out / "reset_targets.svh", "w") as file:
        file.write(f"// Generated by scripts/reset_pulse_monitors.py from {args.netlist}\n\n")
        for key, rtl in TARGETS.items():
            matches = [n for n in cells if n.startswith(rtl + "$_")]
            if len(matches) != 1:
                fail(f"{len(matches)} registers named {rtl}$_* in {args.netlist}, exactly 1 needed")
            name = matches[0]
            pins = cells[name][1]
            for pin, suffix in (("D", "d"), ("CLK", "clk"), ("Q", "q")):
                if pin not in pins:
                    fail(f"register {name} has no pin {pin}")
                file.write(f"wire target_{key}_{suffix} = {escaped(scope, name)}.{pin};\n")
            gate = gate_of(pins["CLK"], drivers, cells)
            if gate:
                file.write(f"wire target_{key}_gate_en = {escaped(scope, gate)}.GATE;\n")
                file.write(f"wire target_{key}_gate_clk = {escaped(scope, gate)}.CLK;\n")
            file.write(f'localparam string TARGET_{key.upper()} = "{name}{" behind " + gate if gate else ""}";\n')
        for macro in MACROS:
            name = f"{macro}.u_macro"
            if name not in cells:
                fail(f"no macro {name} in {args.netlist}")
            gate = gate_of(cells[name][1].get("clk0", ""), drivers, cells)
            if not gate:
                fail(f"no clock gate drives {name}/clk0")
            for pin in ("csb0", "web0", "clk0"):
                file.write(f"wire {macro[2:]}_{pin} = {escaped(scope, name)}.{pin};\n")
            file.write(f"wire {macro[2:]}_gate_en = {escaped(scope, gate)}.GATE;\n")
            file.write(f"wire {macro[2:]}_gate_clk = {escaped(scope, gate)}.CLK;\n")
            file.write(f'localparam string {macro[2:].upper()}_GATE = "{gate}";\n')

    gate_points = [p for p in points if p[1] == "GCLK"]
    print(f"points {len(points)}: {len(gate_points)} clock gates, {len(macros)} macros")
    print(f"gate limits high {min(p[2] for p in gate_points):.4f} to {max(p[2] for p in gate_points):.4f} ns, "
          f"low {min(p[3] for p in gate_points):.4f} to {max(p[3] for p in gate_points):.4f} ns "
          f"({CORNERS[args.corner]}, slew {args.slew} ns)")
    for macro in macros:
        print(f"macro {macro} {cells[macro][0]} clk0 {widths[(cells[macro][0], 'clk0')][0]:.4f} ns")
    if spare:
        print(f"gates with GCLK open, not monitored: {len(spare)} ({', '.join(spare[:3])} ...)")
    unreached = [p[0] for p in gate_points if p[4] == 0]
    if unreached:
        print(f"gates with no sink: {len(unreached)} ({', '.join(unreached[:5])})")
    if unknown_sinks:
        print(f"sink pins without min_pulse_width: {', '.join(sorted(unknown_sinks))}")


if __name__ == "__main__":
    main()
