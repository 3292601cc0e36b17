#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_base_layers.py  Base layers of two GDS files compared by XOR
# ---------------------------------------------------------------------------
"""Usage: compare_base_layers.py --reference A.gds --candidate B.gds [--top NAME] [--report FILE]"""

import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

THREADS = 4
SHOWN_BOXES = 3

# ===========================================================================
# Layer classes
# ===========================================================================

# Every purpose of a base layer is compared, not only drawing. Pin and
# label purposes make no mask, but LVS takes the cell ports from them and
# they come with the same cell layouts as the drawn shapes, so a metal-only
# change leaves them as they were. Texts enter the XOR as 2 nm squares: a
# moved label is found, a renamed one in place is not.
BASE_LAYERS = {
    "dnwell":   "deep n-well under isolated p-wells",
    "nwell":    "n-well of the p-channel devices",
    "pwell":    "drawn p-well, with the p-well pins and labels of the cells",
    "pwelliso": "isolated p-well inside deep n-well",
    "hvi":      "thick gate oxide of the high-voltage devices",
    "vhvi":     "very-high-voltage device marker",
    "diff":     "active area of every transistor and diode",
    "tap":      "well and substrate taps",
    "fom":      "field oxide fill, drawn with diff",
    "poly":     "transistor gates and poly wires",
    "npc":      "nitride cut for the licon1 contacts on poly",
    "licon1":   "contacts from diff, tap and poly to li1",
    "li1":      "local interconnect, made before mcon",
    "nsdm":     "n+ source and drain implant",
    "psdm":     "p+ source and drain implant",
    "lvtn":     "low-threshold implant",
    "hvtp":     "high-threshold p-channel implant",
    "hvtr":     "high-threshold implant of the SRAM devices",
    "hvntm":    "n-tip implant of the high-voltage devices",
    "ldntm":    "lightly doped n-tip implant",
    "tunm":     "tunnel oxide implant",
    "ncm":      "n-core implant",
    "rpm":      "poly resistor implant",
    "urpm":     "high-value poly resistor implant",
    "npn":      "bipolar npn device marker",
    "pnp":      "bipolar pnp device marker",
    "areaid":   "front-end marks for DRC and LVS, such as cell area and diodes",
    "text":     "cell names that the kit layouts carry with their devices",
    "cfom":     "field oxide mask, with its add and drop shapes",
    "cp1m":     "poly mask, with its add and drop shapes",
    "cnwm":     "n-well mask",
    "cdnm":     "deep n-well mask",
    "clvtnm":   "low-threshold implant mask",
    "chvtpm":   "high-threshold p-channel implant mask",
    "chvtrm":   "high-threshold implant mask of the SRAM devices",
    "chvntm":   "high-voltage n-tip implant mask",
    "cldntm":   "lightly doped n-tip implant mask",
    "clvom":    "thin gate oxide mask",
    "ctunm":    "tunnel implant mask",
    "conom":    "oxide-nitride-oxide mask",
    "cnsdm":    "n+ implant mask",
    "cpsdm":    "p+ implant mask",
    "cntm":     "n-tip implant mask",
    "cncm":     "n-core implant mask",
    "cnpc":     "nitride poly cut mask",
    "crpm":     "poly resistor implant mask",
    "clicm1":   "licon1 mask",
    "cli1m":    "li1 mask",
}

# Known layers that a metal-only change may touch, not compared
UPPER_LAYERS = {
    "mcon":       "li1 to met1 contact, the lowest layer a metal change may use",
    "met1":       "routing",
    "via":        "met1 to met2",
    "met2":       "routing",
    "via2":       "met2 to met3",
    "met3":       "routing",
    "via3":       "met3 to met4",
    "met4":       "routing",
    "via4":       "met4 to met5",
    "met5":       "power grid",
    "prBoundary": "die area and cell outlines",
    "boundary":   "cell boundaries of the kit layouts",
}

# ===========================================================================
# Report
# ===========================================================================

lines = []
report_path = None


def emit(line=""):
    print(line, flush=True)
    lines.append(line)


def write_report():
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")


def stop(messages):
    for message in messages:
        emit(f"ERROR {message}")
    emit("BASE LAYERS NOT COMPARED")
    write_report()
    sys.exit(2)


# ===========================================================================
# Kit layer table
# ===========================================================================

def read_kit_layers(path):
    """Return {layer name: {(layer, datatype): full name}} from a .lyp file"""
    table = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        number = re.match(r"\s*(\d+)/(\d+)", source)
        if not number:
            continue
        full_name = name.split(" - ")[0].strip()
        layer_name = full_name.split(".")[0]
        table.setdefault(layer_name, {})[(int(number.group(1)), int(number.group(2)))] = full_name
    return table


def classify(table):
    errors = []
    classes = {}
    for group, names in (("base", BASE_LAYERS), ("upper", UPPER_LAYERS)):
        for layer_name in names:
            if layer_name not in table:
                errors.append(f"{group} layer {layer_name} is not in the kit layer table")
                continue
            for number, full_name in table[layer_name].items():
                previous = classes.get(number)
                if previous and previous[0] != group:
                    errors.append(f"{number[0]}/{number[1]} is both {previous[1]} and {full_name}")
                classes[number] = (group, full_name if not previous else f"{previous[1]}|{full_name}")
    if errors:
        stop(errors)
    return classes


# ===========================================================================
# Layout access
# ===========================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        stop([f"{path} does not exist"])
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop([f"{path} is not readable: {error}"])
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop([f"{path} has no cell {top_name}"])
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop([f"{path} has {len(tops)} top cells, give --top"])
        top = tops[0]
    return layout, top


def used_layers(layout, top):
    """Return {(layer, datatype): layer index} of layers with shapes under top"""
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    used = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in cells):
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def prune(layout, top, kept_layers):
    """Delete every cell that holds no shapes on kept_layers below it"""
    under = set(top.called_cells())
    holds = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        holds[cell_index] = (any(not cell.shapes(index).is_empty() for index in kept_layers)
                             or any(holds[child] for child in cell.each_child_cell()))
    idle = [index for index, held in holds.items() if index != top.cell_index() and (index not in under or not held)]
    if idle:
        layout.delete_cells(idle)


def flat_shape_counts(layout, top):
    """Return {layer index: number of shapes}, as if top were flattened"""
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for cell_index, count in placements.items():
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            counts[index] = counts.get(index, 0) + count * cell.shapes(index).size()
    return counts


def format_box(box, dbu):
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


# ===========================================================================
# Compare
# ===========================================================================

def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="GDS before the change (A)")
    parser.add_argument("--candidate", required=True, help="GDS after the change (B)")
    parser.add_argument("--top", help="top cell, else the only top cell of each file")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()
    global report_path
    report_path = args.report

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        stop(["PDK_ROOT is not set"])
    kit_file = os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
    try:
        table = read_kit_layers(kit_file)
    except (OSError, ElementTree.ParseError) as error:
        stop([f"kit layer table {kit_file} is not readable: {error}"])
    classes = classify(table)

    emit(f"reference (A)  {args.reference}")
    emit(f"candidate (B)  {args.candidate}")
    emit(f"kit layers     {kit_file}")
    reference, reference_top = read_layout(args.reference, args.top)
    candidate, candidate_top = read_layout(args.candidate, args.top or reference_top.name)
    if reference.dbu != candidate.dbu:
        stop([f"database units differ: {reference.dbu} and {candidate.dbu} um"])
    dbu = reference.dbu
    emit(f"top cell       {reference_top.name}")

    # Every layer in either file must be known
    reference_layers = used_layers(reference, reference_top)
    candidate_layers = used_layers(candidate, candidate_top)
    unknown = []
    for number in sorted(set(reference_layers) | set(candidate_layers)):
        if number not in classes:
            files = "A" * (number in reference_layers) + "B" * (number in candidate_layers)
            unknown.append(f"layer {number[0]}/{number[1]} in {'/'.join(files)} is neither a base nor an upper layer")
    if unknown:
        stop(unknown)

    # A file without active area holds abstracts at most
    active = [number for number, entry in classes.items() if entry[1] == "diff.drawing"]
    empty = [path for path, layers in ((args.reference, reference_layers), (args.candidate, candidate_layers))
             if not any(number in layers for number in active)]
    if empty:
        stop([f"{path} has no diff.drawing shapes under {reference_top.name}" for path in empty])

    base_numbers = sorted(number for number in set(reference_layers) | set(candidate_layers)
                          if classes[number][0] == "base")
    upper_numbers = sorted(number for number in set(reference_layers) | set(candidate_layers)
                           if classes[number][0] == "upper")

    # Cells without base shapes, most of them the router's vias, are deleted
    # first, because the deep XOR spends time on every instance in the top
    # whether it holds base shapes or not
    for layout, top, layers in ((reference, reference_top, reference_layers),
                                (candidate, candidate_top, candidate_layers)):
        prune(layout, top, [layers[number] for number in base_numbers if number in layers])
    reference_counts = flat_shape_counts(reference, reference_top)
    candidate_counts = flat_shape_counts(candidate, candidate_top)

    store = kdb.DeepShapeStore()
    store.threads = THREADS
    store.text_enlargement = 1

    emit()
    emit(f"{'layer':<22} {'GDS':>7} {'shapes A':>10} {'shapes B':>10} {'XOR um2':>12} {'polygons':>9}  first boxes (um)")
    differing = 0
    for number in base_numbers:
        name = classes[number][1]
        regions = []
        counts = []
        for layout, top, layers, shape_counts in ((reference, reference_top, reference_layers, reference_counts),
                                                  (candidate, candidate_top, candidate_layers, candidate_counts)):
            index = layers.get(number)
            if index is None:
                regions.append(kdb.Region())
                counts.append(0)
            else:
                regions.append(kdb.Region(top.begin_shapes_rec(index), store))
                counts.append(shape_counts[index])

        xor = regions[0] ^ regions[1]
        polygons = 0
        area = 0.0
        shown = ""
        if not xor.is_empty():
            differing += 1
            xor = xor.merged()
            xor.flatten()
            polygons = xor.count()
            area = xor.area() * dbu * dbu
            boxes = sorted((polygon.bbox() for polygon in itertools.islice(xor.each(), 1000)),
                           key=lambda box: (box.left, box.bottom))
            shown = " ".join(format_box(box, dbu) for box in boxes[:SHOWN_BOXES])
        emit(f"{name:<22} {number[0]:>3}/{number[1]:<3} {counts[0]:>10} {counts[1]:>10} {area:>12.3f} {polygons:>9}  {shown}".rstrip())

    absent = sum(1 for number, entry in classes.items() if entry[0] == "base" and number not in base_numbers)
    emit(f"{absent} further base layer numbers of the kit are in neither file")
    emit("upper layers, not compared: " + " ".join(f"{classes[number][1]}={number[0]}/{number[1]}"
                                                   for number in upper_numbers))

    emit(f"run time {time.time() - started:.1f} s")
    if differing:
        emit(f"{differing} base layers differ")
        emit("BASE LAYERS DIFFER")
    else:
        emit("BASE LAYERS MATCH")
    write_report()
    sys.exit(1 if differing else 0)


if __name__ == "__main__":
    # A crash would otherwise exit 1 and read as a difference
    try:
        main()
    except Exception as error:
        stop([f"{type(error).__name__}: {error}"])
