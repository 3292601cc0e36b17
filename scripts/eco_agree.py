#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_agree.py  ECO check verdict against sign-off on the edited layout
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import shutil
import sys
import tomllib

# Agreement bands. Both sides extract with the same rules and time with the
# same constraints, so figures on one pin differ only by rounding and by
# the grounded coupling of neighbours that the router left in place.
SLEW_TOLERANCE_NS = 0.010
LOAD_TOLERANCE_PF = 0.001
SLACK_TOLERANCE_NS = 0.010

ELECTRICAL = {"slew": "max_slew", "capacitance": "max_capacitance", "fanout": "max_fanout"}
ECO_QUANTITY = {"slew": "slew", "load": "capacitance"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{what}: '{text}' is not finite")
    return value


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# ===========================================================================
# Layout folder for sign-off
# ===========================================================================

# The edited layout waits in check/ when the check stops it, and is moved
# up beside the ECO's other outputs when it passes
def edited_layout(eco_dir, name):
    waiting = os.path.join(eco_dir, "check", name)
    return waiting if os.path.exists(waiting) else os.path.join(eco_dir, name)


def layout_paths(node):
    if isinstance(node, str):
        if node.startswith("$layout/"):
            yield node[len("$layout/"):]
    elif isinstance(node, dict):
        for value in node.values():
            yield from layout_paths(value)
    elif isinstance(node, list):
        for value in node:
            yield from layout_paths(value)


def make_layout(arguments):
    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    wanted = sorted(set(layout_paths({"files": config.get("files", {}), "macro": config.get("macro", [])})))
    if not wanted:
        raise Unreadable(f"{arguments.config} names no file under $layout")

    edited = {
        config["files"].get("def", "").removeprefix("$layout/"): edited_layout(arguments.eco, "final.def"),
        config["files"].get("odb", "").removeprefix("$layout/"): edited_layout(arguments.eco, "final.odb"),
        config["files"].get("gds", "").removeprefix("$layout/"): os.path.join(arguments.eco, "final.gds"),
    }
    edited.pop("", None)

    if os.path.lexists(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for relative in wanted:
        if relative in edited:
            source = edited[relative]
        elif os.path.exists(os.path.join(arguments.eco, relative)):
            source = os.path.join(arguments.eco, relative)
        else:
            source = os.path.join(arguments.base, relative)

        # The GDS of an edit that the check stopped is never written. The
        # electrical and slack checks read the DEF, so it is left out.
        if not os.path.exists(source):
            if relative == config["files"].get("gds", "").removeprefix("$layout/"):
                print(f"left out   {relative} (no {source})")
                continue
            raise Unreadable(f"no {source} for $layout/{relative}")
        target = os.path.join(arguments.out, relative)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        os.symlink(os.path.abspath(source), target)
        print(f"linked     {relative} -> {os.path.abspath(source)}")
    return 0


# ===========================================================================
# ECO check
# ===========================================================================

FAILURE_FORMS = [
    ("slew", re.compile(r"^(?P<net>\S+) (?P<mode>\S+): slew (?P<value>\S+) ns at (?P<pin>\S+), limit (?P<limit>\S+) ns$")),
    ("load", re.compile(r"^(?P<net>\S+): load (?P<value>\S+) pF on (?P<pin>\S+), limit (?P<limit>\S+) pF$")),
    ("slack", re.compile(r"^(?P<net>\S+) (?P<mode>\S+): (?P<type>setup|hold) slack (?P<value>\S+) ns$")),
]


def read_eco_report(path):
    lines = read_text(path).rstrip("\n").split("\n")
    verdict = lines[-1]
    if verdict not in ("PASS", "FAIL"):
        raise Unreadable(f"{path} ends without a verdict: '{verdict}'")
    corner = None
    modes = None
    for line in lines:
        found = re.match(r"^library:\s+sky130_\w+?__(\w+), ", line)
        if found:
            corner = found.group(1)
        found = re.match(r"^modes:\s+(.*?), constraints/", line)
        if found:
            modes = found.group(1).split()
    if corner is None or not modes:
        raise Unreadable(f"{path} names no library corner or modes")

    failures = []
    for line in lines:
        if not line.startswith("FAIL  "):
            continue
        text = line[len("FAIL  "):]
        for kind, form in FAILURE_FORMS:
            found = form.match(text)
            if found:
                failure = {key: value for key, value in found.groupdict().items() if value is not None}
                failure["kind"] = failure.pop("type", kind)
                failure["net"] = plain(failure["net"])
                failure["value"] = number(failure["value"], path)
                if "pin" in failure:
                    failure["pin"] = plain(failure["pin"])
                break
        else:
            failure = {"kind": "other", "text": text}
        failures.append(failure)
    if verdict == "FAIL" and not failures:
        raise Unreadable(f"{path} fails with no FAIL line")
    if verdict == "PASS" and failures:
        raise Unreadable(f"{path} passes with FAIL lines")
    return {"verdict": verdict, "corner": corner, "modes": modes, "failures": failures}


def read_figures(path, mode, corner_name):
    lines = read_text(path).rstrip("\n").split("\n")
    if len(lines) < 5 or lines[0] != f"mode\t{mode}" or lines[1] != f"corner\t{corner_name}":
        raise Unreadable(f"{path} is not for mode {mode} at the {corner_name} corner")
    columns = lines[3].split("\t")
    records = lines[4:-1]
    if lines[-1] != f"end\t{len(records)}":
        raise Unreadable(f"{path} is cut short")
    rows = []
    for record in records:
        values = record.split("\t")
        if len(values) != len(columns):
            raise Unreadable(f"unparsed line in {path}: {record}")
        row = dict(zip(columns, values))
        for key in ("net", "driver", "slew_pin", "setup_start", "setup_end", "hold_start", "hold_end"):
            row[key] = plain(row[key])
        rows.append(row)
    return rows


def read_eco(eco_dir):
    check_dir = os.path.join(eco_dir, "check")
    nets = []
    for line in read_text(os.path.join(check_dir, "nets.txt")).split("\n"):
        if not line.strip():
            continue
        found = re.match(r"^(edited|moved) (\S+)$", line)
        if not found:
            raise Unreadable(f"unparsed line in {check_dir}/nets.txt: {line}")
        nets.append(plain(found.group(2)))
    if not nets:
        raise Unreadable(f"{check_dir}/nets.txt holds no nets")

    corners = {}
    for corner_name in ("slow", "fast"):
        report = read_eco_report(os.path.join(eco_dir, "reports", f"eco_check_{corner_name}.rpt"))
        report["figures"] = {}
        for mode in report["modes"]:
            rows = read_figures(os.path.join(check_dir, f"{mode}_{corner_name}.tsv"), mode, corner_name)
            if len(rows) != len(nets):
                raise Unreadable(f"{mode}_{corner_name}.tsv holds {len(rows)} nets of {len(nets)}")
            report["figures"][mode] = rows
        corners[report["corner"]] = report
    verdict = "PASS" if all(report["verdict"] == "PASS" for report in corners.values()) else "FAIL"
    return {"nets": nets, "corners": corners, "verdict": verdict}


# Pins of the touched nets, from the NETS section of the edited DEF
def touched_pins(def_path, nets):
    wanted = set(nets)
    pins = {}
    current = None
    in_nets = False
    if not os.path.isfile(def_path):
        raise Unreadable(f"missing {def_path}")
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                current = name if name in wanted else None
                if current is not None:
                    pins[current] = set()
                head = stripped
            elif current is None:
                continue
            else:
                head = stripped
            if current is None:
                continue
            head = head.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[current].add(plain(pin) if inst == "PIN" else f"{plain(inst)}/{plain(pin)}")
            if "+" in stripped or stripped.endswith(";"):
                current = None
    missing = wanted - set(pins)
    if not in_nets or missing:
        raise Unreadable(f"{def_path}: no NETS entry for {', '.join(sorted(missing)) or 'any net'}")
    return pins


# ===========================================================================
# Sign-off
# ===========================================================================

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$")


def read_limit_report(path):
    pins = {}
    for line in read_text(path).split("\n"):
        stripped = line.strip()
        if (not stripped or stripped in ("max slew", "max capacitance", "max fanout")
                or stripped.startswith("Pin ") or re.fullmatch(r"-+", stripped)):
            continue
        found = ROW.match(stripped)
        if not found:
            raise Unreadable(f"unparsed line in {path}: {stripped}")
        pin, limit, value, _, state = found.groups()
        pins[plain(pin)] = {"limit": number(limit, path), "value": number(value, path),
                            "violated": state == "VIOLATED"}
    return pins


def read_slacks(path):
    slacks = {}
    for line in read_text(path).split("\n"):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7 or fields[1] not in ("max", "min"):
            raise Unreadable(f"unparsed line in {path}: {line}")
        side, kind, value, end, start = fields[1], fields[2], fields[4], plain(fields[5]), plain(fields[6])
        value = number(value, path)
        key = (side, end)
        if key not in slacks or value < slacks[key]["value"]:
            slacks[key] = {"kind": kind, "value": value, "start": start}
    if not slacks:
        raise Unreadable(f"{path} holds no slack rows")
    return slacks


def read_signoff(out_dir):
    path = os.path.join(out_dir, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    checks = report.get("checks", {})
    result = {"dir": out_dir, "checks": {}, "scenes": {}}
    for check in ("electrical", "slack"):
        entry = checks.get(check)
        if entry is None or entry.get("status") not in ("pass", "fail") or not entry.get("items"):
            raise Unreadable(f"{path}: check {check} did not run to a verdict")
        items = {}
        for item in entry["items"]:
            items[item["name"]] = item
            if item.get("status") not in ("pass", "fail"):
                raise Unreadable(f"{path}: {check} item {item['name']} is {item.get('status')}")
            parts = item["name"].split("/")
            if len(parts) == 3:
                result["scenes"].setdefault((parts[1], parts[2]), {})
        result["checks"][check] = {"status": entry["status"], "items": items}

    for (mode, corner), scene in result["scenes"].items():
        timing_dir = os.path.join(out_dir, "timing", mode, corner)
        for quantity, stem in ELECTRICAL.items():
            scene[quantity] = read_limit_report(os.path.join(timing_dir, f"{stem}.rpt"))
        scene["slacks"] = read_slacks(os.path.join(timing_dir, "sta.tsv"))
        check_items(result, mode, corner, scene, path)
    return result


# The items' own worst figures must be found again in the reports, so that
# a change of report format stops the comparison
def check_items(result, mode, corner, scene, path):
    for quantity in ELECTRICAL:
        item = result["checks"]["electrical"]["items"].get(f"{quantity}/{mode}/{corner}")
        if item is None:
            raise Unreadable(f"{path}: no item {quantity}/{mode}/{corner}")
        found = re.match(r"^(\d+) pins over; worst (\S+) (\S+)", item["text"])
        if not found:
            raise Unreadable(f"{path}: unparsed item text '{item['text']}'")
        over, pin, value = int(found.group(1)), plain(found.group(2)), number(found.group(3), path)
        if (over > 0) != (item["status"] == "fail"):
            raise Unreadable(f"{path}: {item['name']} is {item['status']} with {over} pins over")
        # Sign-off counts no antenna diode in a fanout, and the timer's
        # report does, so only the pin is looked for there
        listed = scene[quantity].get(pin)
        if listed is None or (quantity != "fanout"
                              and not math.isclose(listed["value"], value, rel_tol=2e-3, abs_tol=2e-4)):
            raise Unreadable(f"{path}: worst pin {pin} of {item['name']} is not in its report as {value}")
        violated = sum(1 for entry in scene[quantity].values() if entry["violated"])
        if violated < over:
            raise Unreadable(f"{path}: {item['name']} has {over} pins over, its report lists {violated}")

    for kind in ("setup", "hold"):
        item = result["checks"]["slack"]["items"].get(f"{kind}/{mode}/{corner}")
        if item is None:
            continue
        found = re.match(r"^(\S+) ns", item["text"])
        if not found:
            raise Unreadable(f"{path}: unparsed item text '{item['text']}'")
        value = number(found.group(1), path)
        worst = min((entry["value"] for entry in scene["slacks"].values() if entry["kind"] == kind),
                    default=None)
        if worst is None or not math.isclose(worst, value, rel_tol=2e-3, abs_tol=2e-4):
            raise Unreadable(f"{path}: {item['name']} gives {value} ns, sta.tsv {worst}")


# ===========================================================================
# Comparison
# ===========================================================================

class Judge:
    def __init__(self):
        self.lines = []
        self.disagreements = []

    def row(self, text, agrees=True, reason=""):
        self.lines.append(f"{'  ' if agrees else '! '}{text}")
        if not agrees:
            self.disagreements.append(reason or text)


def within(first, second, tolerance):
    return abs(first - second) <= tolerance + 1e-9


def new_violations(edited, base, quantity, mode, corner):
    item_name = f"{quantity}/{mode}/{corner}"
    if edited["checks"]["electrical"]["items"][item_name]["status"] != "fail":
        return {}
    tolerance = {"slew": SLEW_TOLERANCE_NS, "capacitance": LOAD_TOLERANCE_PF * 1000, "fanout": 0}[quantity]
    before = base["scenes"].get((mode, corner), {}).get(quantity, {})
    found = {}
    for pin, entry in edited["scenes"][(mode, corner)][quantity].items():
        if not entry["violated"]:
            continue
        old = before.get(pin)
        if old is None or not old["violated"] or entry["value"] > old["value"] + tolerance:
            found[pin] = entry
    return found


def new_slack_failures(edited, base, mode, corner):
    before = base["scenes"].get((mode, corner), {}).get("slacks", {})
    found = {}
    for key, entry in edited["scenes"][(mode, corner)]["slacks"].items():
        if entry["value"] >= 0:
            continue
        old = before.get(key)
        if old is None or old["value"] >= 0 or entry["value"] < old["value"] - SLACK_TOLERANCE_NS:
            found[key] = entry
    return found


def compare(arguments):
    eco = read_eco(arguments.eco)
    edited = read_signoff(arguments.signoff)
    base = read_signoff(arguments.base_signoff)
    pins = touched_pins(edited_layout(arguments.eco, "final.def"), eco["nets"])
    pin_net = {pin: net for net, members in pins.items() for pin in members}
    judge = Judge()

    for corner in eco["corners"]:
        for mode in eco["corners"][corner]["modes"]:
            if (mode, corner) not in edited["scenes"]:
                raise Unreadable(f"sign-off did not time mode {mode} at {corner}")

    # Sign-off violations that the base does not have
    new = {}
    for (mode, corner) in sorted(edited["scenes"]):
        for quantity in ELECTRICAL:
            for pin, entry in new_violations(edited, base, quantity, mode, corner).items():
                new[(quantity, mode, corner, pin)] = entry
        for (side, end), entry in new_slack_failures(edited, base, mode, corner).items():
            new[(side, mode, corner, end)] = entry

    # Items that failed without the base failing them, and no new pin or
    # endpoint to show for it
    located = {(key[0] if key[0] in ELECTRICAL else "slack", key[1], key[2]) for key in new}
    for check in ("electrical", "slack"):
        for name, item in sorted(edited["checks"][check]["items"].items()):
            base_item = base["checks"][check]["items"].get(name)
            if item["status"] != "fail" or (base_item and base_item["status"] == "fail"):
                continue
            parts = name.split("/")
            group = parts[0] if check == "electrical" else "slack"
            if len(parts) != 3 or (group, parts[1], parts[2]) not in located:
                judge.row(f"sign-off item {name} fails, with no new pin or endpoint behind it", False)

    # Verdicts
    signoff_verdict = "FAIL" if new or judge.disagreements else "PASS"
    judge.row(f"ECO check verdict {eco['verdict']}, sign-off against its base {signoff_verdict}",
              eco["verdict"] == signoff_verdict, "verdicts differ")

    # Each failure of the ECO check in sign-off's figures
    judge.lines.append("")
    judge.lines.append("Failures of the ECO check, with sign-off's figure on the same pin or endpoint")
    judge.lines.append(f"  {'net':34} {'what':6} {'mode':5} {'corner':13} {'eco':>9} {'sign-off':>9}  pin or endpoint")
    explained = set()
    unmatched = []
    for corner, report in eco["corners"].items():
        for failure in report["failures"]:
            kind = failure["kind"]
            if kind == "other":
                unmatched.append(f"{corner:13} {failure['text']}")
                continue
            modes = [failure["mode"]] if "mode" in failure else report["modes"]
            for mode in modes:
                scene = edited["scenes"][(mode, corner)]
                if kind in ECO_QUANTITY:
                    quantity = ECO_QUANTITY[kind]
                    key = (quantity, mode, corner, failure["pin"])
                    entry = scene[quantity].get(failure["pin"])
                    figure = None if entry is None else entry["value"] / (1000 if quantity == "capacitance" else 1)
                    tolerance = SLEW_TOLERANCE_NS if kind == "slew" else LOAD_TOLERANCE_PF
                    agrees = key in new and figure is not None and within(figure, failure["value"], tolerance)
                    where = failure["pin"]
                else:
                    side = "max" if kind == "setup" else "min"
                    end = eco_end(report, mode, failure["net"], kind)
                    key = (side, mode, corner, end)
                    entry = scene["slacks"].get((side, end))
                    figure = None if entry is None else entry["value"]
                    agrees = key in new and figure is not None and figure <= failure["value"] + SLACK_TOLERANCE_NS
                    where = end
                if agrees:
                    explained.add(key)
                shown = "-" if figure is None else f"{figure:.4f}"
                judge.row(f"{failure['net']:34} {kind:6} {mode:5} {corner:13} {failure['value']:9.4f} {shown:>9}  {where}",
                          agrees, f"{kind} of {failure['net']} in {mode} at {corner}")

    # Failures that neither the electrical nor the slack check judges, such
    # as a net with no constrained path, are listed and not compared
    if unmatched:
        judge.lines.append("")
        judge.lines.append("Failures of the ECO check outside sign-off's electrical and slack checks, not compared")
        judge.lines.extend(f"  {line}" for line in unmatched)

    # Each new sign-off violation must be one that the ECO check failed
    judge.lines.append("")
    judge.lines.append("Sign-off violations that the base does not have (slew and slack in ns, capacitance in pF)")
    judge.lines.append(f"  {'pin or endpoint':50} {'what':12} {'mode':5} {'corner':13} {'value':>9}  net")
    # A corner that the ECO check does not time (typical) is explained by a
    # failure of the same net, or the same endpoint, at any corner
    failed_nets = set()
    failed_ends = set()
    worst_failed = {}
    for corner, report in eco["corners"].items():
        for failure in report["failures"]:
            if failure["kind"] in ECO_QUANTITY:
                quantity = ECO_QUANTITY[failure["kind"]]
                failed_nets.add((failure["net"], quantity))
                for mode in [failure["mode"]] if "mode" in failure else report["modes"]:
                    worst_failed[(failure["net"], quantity, mode, corner)] = failure["value"]
            elif failure["kind"] in ("setup", "hold"):
                side = "max" if failure["kind"] == "setup" else "min"
                failed_ends.add((side, eco_end(report, failure["mode"], failure["net"], failure["kind"])))
                scene_key = (side, failure["mode"], corner)
                worst_failed[scene_key] = min(failure["value"], worst_failed.get(scene_key, failure["value"]))

    # Sign-off sees every pin and endpoint, the ECO check only the pins of
    # the touched nets. A violation beyond them (the open output of a
    # loaded cell, or an endpoint the check did not fail) is listed as
    # outside. It still fails sign-off's verdict, so an ECO check that
    # passes beside it disagrees there.
    outside = 0
    for key in sorted(new):
        what, mode, corner, where = key
        entry = new[key]
        untimed = corner not in eco["corners"]
        figure = entry["value"] / (1000 if what == "capacitance" else 1)
        if what in ELECTRICAL:
            # The ECO check names the worst pin of a net, and sign-off every
            # pin over the limit, so other pins of a failed net must lie at
            # or below that worst figure
            net = pin_net.get(where)
            worst = worst_failed.get((net, what, mode, corner))
            tolerance = LOAD_TOLERANCE_PF if what == "capacitance" else SLEW_TOLERANCE_NS
            agrees = (key in explained or (untimed and (net, what) in failed_nets)
                      or (worst is not None and figure <= worst + tolerance))
            beyond = net is None
        else:
            # The check gives the worst path through a net, and sign-off the
            # worst at each endpoint, so an endpoint behind a failed net
            # lies at or above the check's figure
            net = "-"
            worst = worst_failed.get((what, mode, corner))
            agrees = (key in explained or (untimed and (what, where) in failed_ends)
                      or (worst is not None and entry["value"] >= worst - SLACK_TOLERANCE_NS))
            beyond = not agrees
            what = "setup" if what == "max" else "hold"
        if beyond:
            outside += 1
            judge.lines.append(f"~ {where:50} {what:12} {mode:5} {corner:13} {figure:9.4f}  "
                               "outside the touched nets")
            continue
        judge.row(f"{where:50} {what:12} {mode:5} {corner:13} {figure:9.4f}  {net}",
                  agrees, f"sign-off {what} at {where} in {mode} at {corner}")

    # Slack figures of every data net, against the endpoint in sign-off
    judge.lines.append("")
    judge.lines.append("Slack of the touched nets' worst paths, against sign-off at the same endpoint")
    judge.lines.append(f"  {'net':34} {'type':5} {'mode':5} {'corner':13} {'eco':>9} {'sign-off':>9}  path")
    compared = 0
    for corner, report in eco["corners"].items():
        for mode, rows in report["figures"].items():
            scene = edited["scenes"][(mode, corner)]
            for row in rows:
                for kind, side in (("setup", "max"), ("hold", "min")):
                    try:
                        value = float(row[kind])
                    except ValueError:
                        continue
                    end = row[f"{kind}_end"]
                    entry = scene["slacks"].get((side, end))
                    if entry is None:
                        judge.row(f"{row['net']:34} {kind:5} {mode:5} {corner:13} {value:9.4f} {'-':>9}  no sign-off slack at {end}",
                                  False)
                        continue
                    same = entry["start"] == row[f"{kind}_start"]
                    if same:
                        agrees = within(entry["value"], value, SLACK_TOLERANCE_NS)
                    else:
                        agrees = entry["value"] <= value + SLACK_TOLERANCE_NS
                    compared += 1
                    path = f"{row[kind + '_start']} -> {end}" + ("" if same else f" (sign-off from {entry['start']})")
                    judge.row(f"{row['net']:34} {kind:5} {mode:5} {corner:13} {value:9.4f} {entry['value']:9.4f}  {path}",
                              agrees, f"{kind} slack of {row['net']} in {mode} at {corner}")

    # Worst pins of sign-off's items that lie on the touched nets
    judge.lines.append("")
    judge.lines.append("Worst pins of sign-off's electrical items on the touched nets")
    for corner, report in eco["corners"].items():
        for mode, rows in report["figures"].items():
            by_net = {row["net"]: row for row in rows}
            for quantity in ("slew", "capacitance"):
                item = edited["checks"]["electrical"]["items"][f"{quantity}/{mode}/{corner}"]
                pin = plain(item["text"].split()[4])
                net = pin_net.get(pin)
                if net is None or net not in by_net:
                    continue
                row = by_net[net]
                figure = edited["scenes"][(mode, corner)][quantity][pin]["value"]
                if quantity == "slew" and row["slew_pin"] == pin:
                    value, agrees = float(row["slew"]), within(figure, float(row["slew"]), SLEW_TOLERANCE_NS)
                elif quantity == "capacitance" and row["driver"] == pin and row["load"] != "-":
                    value = float(row["load"])
                    agrees = within(figure / 1000, value, LOAD_TOLERANCE_PF)
                    figure /= 1000
                else:
                    continue
                judge.row(f"{net:34} {quantity:11} {mode:5} {corner:13} {value:9.4f} {figure:9.4f}  {pin}",
                          agrees, f"worst {quantity} pin {pin} in {mode} at {corner}")

    header = [
        "ECO check against sign-off on the edited layout",
        "",
        f"ECO folder:       {arguments.eco} ({len(eco['nets'])} touched nets, verdict {eco['verdict']})",
        f"sign-off, edited: {arguments.signoff} (electrical {edited['checks']['electrical']['status']}, "
        f"slack {edited['checks']['slack']['status']})",
        f"sign-off, base:   {arguments.base_signoff} (electrical {base['checks']['electrical']['status']}, "
        f"slack {base['checks']['slack']['status']})",
        f"tolerance:        slew {SLEW_TOLERANCE_NS} ns, load {LOAD_TOLERANCE_PF} pF, slack {SLACK_TOLERANCE_NS} ns",
        f"slacks compared:  {compared}",
        f"outside the nets: {outside} new sign-off violations (~), which the ECO check does not see",
        "",
    ]
    verdict = "AGREE" if not judge.disagreements else f"DISAGREE ({len(judge.disagreements)})"
    text = "\n".join(header + judge.lines + ["", verdict]) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if not judge.disagreements else 1


def eco_end(report, mode, net, kind):
    for row in report["figures"][mode]:
        if row["net"] == net:
            return row[f"{kind}_end"]
    raise Unreadable(f"no figures for {net} in mode {mode}")


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="layout folder of the edited layout for sign-off")
    layout.add_argument("--config", default="signoff/umpqua_rlp.toml")
    layout.add_argument("--eco", required=True, help="ECO_DIR of the trial")
    layout.add_argument("--base", required=True, help="layout folder of the base")
    layout.add_argument("--out", required=True)

    agree = commands.add_parser("compare", help="ECO check against sign-off's electrical and slack checks")
    agree.add_argument("--eco", required=True, help="ECO_DIR of the trial")
    agree.add_argument("--signoff", required=True, help="sign-off --out of the edited layout")
    agree.add_argument("--base-signoff", required=True, help="sign-off --out of the base layout")
    agree.add_argument("--report")

    arguments = parser.parse_args()
    try:
        return make_layout(arguments) if arguments.command == "layout" else compare(arguments)
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ECO AGREE ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
