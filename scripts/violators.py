#!/usr/bin/env python3
"""Bins the setup violators of scripts/violators.tcl by class.

Reads the paths report that violators.tcl writes (report_checks with
input pins and fanout, one path an endpoint) and prints, in reStructured
text, one row per class: unit, start and end register groups, count,
worst slack, logic depth, the wire's share of the data delay, the largest
fanout on the path, and the kind (register, half-cycle, port, crossing,
gate enable). With --excerpt N it also prints the report lines of the
worst path of the N worst classes.

A report that holds no path, a path block that does not parse, or a count
that differs from the figures file fails with exit status 1.
"""

import argparse
import re
import sys

UNITS = [
    ("u_beamformer.u_focus_recursion.", "focus_recursion"),
    ("u_beamformer.u_focus_engine.", "focus_engine"),
    ("u_beamformer.u_beam_out.", "beam_out"),
    ("u_beamformer.u_delay_writer.", "delay_writer"),
    ("u_beamformer.u_rotation.", "rotation_table"),
    ("u_beamformer.", "beamformer"),
    ("g_lane[", "mac_lane"),
    ("u_sequencer.", "mf_sequencer"),
    ("u_sample_in.", "sample_in"),
    ("u_core_regs.", "core_regs"),
    ("u_ahb_regs.", "ahb_regs"),
    ("u_cdc.", "cdc"),
    ("u_clock_root.", "clock_root"),
    ("u_delay_even.", "delay bank"),
    ("u_delay_odd.", "delay bank"),
    ("g_history[", "history bank"),
    ("u_taps", "tap bank"),
    ("u_seeds", "seed bank"),
]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if "/" not in name and "." not in name:
        return "port"
    return name.split(".")[0]


def group_of(name):
    """Register group: the name without indices, cell suffix or pin."""
    base = name.split("/")[0]
    base = re.sub(r"\$_[A-Za-z0-9_]+$", "", base)
    base = re.sub(r"\[\d+\]", "[*]", base)
    for prefix, _ in UNITS:
        if base.startswith(prefix) and prefix.endswith("."):
            base = base[len(prefix):]
            break
    base = re.sub(r"^g_lane\[\*\]\.u_lane\.", "", base)
    return base


def parse(text):
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        start_kind = " ".join(lines[0:2])
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((?:VIOLATED|MET)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if not (match and slack and group):
            raise ValueError("a path block does not parse: " + lines[0])
        end = match.group(1)
        end_text = block[match.start():block.find("Path Group")]
        # Data path: from the first line after the launch clock's last pin
        # to "data arrival time"
        body = block[:block.find("data arrival time")]
        rows = []
        for line in body.splitlines():
            row = re.match(r"^\s*([\d.\s-]+?)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$", line)
            if not row:
                continue
            numbers = row.group(1).split()
            # Output pins: fanout, cap, slew, delay, time. Input pins and
            # ports: slew, delay, time (a port may add cap).
            if len(numbers) == 5:
                rows.append((int(numbers[0]), float(numbers[3]), row.group(3), "output"))
            elif len(numbers) in (3, 4):
                rows.append((None, float(numbers[-2]), row.group(3), "input"))
            else:
                raise ValueError("a path line does not parse: " + line.strip())
        # The data path starts at the start register's output (or the port)
        first = 0
        for index, row in enumerate(rows):
            if row[2].startswith(start + "/") or row[2] == start:
                first = index
        data = rows[first:]
        if not data:
            raise ValueError("no data path for " + start)
        cell = wire = 0.0
        depth = 0
        fanout = 0
        for index, row in enumerate(data):
            if index == 0 or row[3] == "output":
                cell += row[1]
                depth += index > 0
            else:
                wire += row[1]
            if row[0] is not None:
                fanout = max(fanout, row[0])
        half = "falling" in start_kind or "falling" in end_text
        launch = re.search(r"clocked by (\S+)\)", start_kind)
        capture = re.search(r"clocked by (\S+)\)", end_text)
        launch = launch.group(1) if launch else "none"
        capture = capture.group(1) if capture else group.group(1)
        kind = "register"
        if "(input port" in start_kind or "(output port" in end_text:
            kind = "port"
        elif launch != capture and launch != "none":
            kind = "crossing"
        elif "/GATE" in data[-1][2] or "sdlclkp" in end:
            kind = "gate enable"
        if half:
            kind = "half-cycle " + kind
        paths.append({
            "slack": float(slack.group(1)), "start": start, "end": end,
            "unit": unit_of(end), "start_group": group_of(start), "end_group": group_of(end),
            "depth": depth, "share": wire / (cell + wire) if cell + wire > 0 else 0.0,
            "fanout": fanout, "kind": kind, "text": "Startpoint: " + block,
        })
    return paths


def print_table(head, rows):
    """Prints a simple reStructuredText table."""
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) if rows else len(head[i])
              for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", help="the figures file of violators.tcl")
    parser.add_argument("--excerpt", type=int, default=0)
    parser.add_argument("--title", default="")
    parser.add_argument("--ports", help="the strip outputs' file of violators.tcl")
    args = parser.parse_args()

    figures = dict(line.rstrip("\n").split("\t", 1) for line in open(args.figures) if "\t" in line)
    for key in ("mode", "corner", "endpoints", "report"):
        if key not in figures:
            sys.exit("violators: figures file has no " + key)
    try:
        paths = parse(open(figures["report"]).read())
    except (OSError, ValueError) as error:
        sys.exit("violators: " + str(error))
    if len(paths) != int(figures["endpoints"]):
        sys.exit("violators: the report holds %d paths, the timer counted %s" % (len(paths), figures["endpoints"]))

    classes = {}
    for path in paths:
        key = (path["unit"], path["start_group"], path["end_group"], path["kind"])
        classes.setdefault(key, []).append(path)
    rows = sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1]))

    head = ["unit", "start group", "end group", "kind", "count", "worst (ns)", "depth", "wire share", "fanout"]
    table = []
    for (unit, start, end, kind), members in rows:
        worst = min(members, key=lambda p: p["slack"])
        table.append([unit, start, end, kind, str(len(members)), "%.3f" % worst["slack"],
                      "%d-%d" % (min(p["depth"] for p in members), max(p["depth"] for p in members)),
                      "%.0f%%" % (100 * worst["share"]), str(max(p["fanout"] for p in members))])
    if args.title:
        print(args.title)
        print("-" * len(args.title))
        print()
    print("%s endpoints under %s ns, mode %s, corner %s." % (figures["endpoints"], figures.get("threshold", "?"),
                                                             figures["mode"], figures["corner"]))
    print()
    print_table(head, table)
    if args.ports:
        try:
            lines = [line.rstrip("\n").split("\t") for line in open(args.ports) if line.strip()]
        except OSError as error:
            sys.exit("violators: " + str(error))
        if not lines or lines[0] != ["port", "launch", "insertion", "clock_to_pin", "slack"] or len(lines) < 2:
            sys.exit("violators: %s is not a ports file of violators.tcl" % args.ports)
        ports = sorted(lines[1:], key=lambda row: float(row[4]))
        print()
        print("Strip outputs, worst first: launch insertion and clock-to-pin time (ns), and")
        print("the slack against the output budget.")
        print()
        print_table(["port", "launch register", "insertion", "clock to pin", "slack"], ports)
    for (unit, start, end, kind), members in rows[:args.excerpt]:
        worst = min(members, key=lambda p: p["slack"])
        print()
        print("Worst path of %s, %s to %s (%s)::" % (unit, start, end, kind))
        print()
        lines = worst["text"].splitlines()
        body = lines[:next(i for i, l in enumerate(lines) if "data arrival time" in l) + 1]
        cells = [l for l in body if re.search(r"\(\S+\)\s*$", l) and re.match(r"^\s+\d+\s", l)]
        keep = set(cells[:3] + cells[-2:])
        for line in lines:
            if (line in keep or re.search(r"Startpoint|Endpoint|clock network delay|library setup|"
                                          r"data arrival time|slack \(|external delay", line)):
                print("   " + line.rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
