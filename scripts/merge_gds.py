#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# merge_gds.py  Routed DEF and cell layouts merged into GDS
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# sky130 GDS layer numbers of li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of cells")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def main():
    args = parse_arguments()
    errors = []

    # LEF paths are given in full, since relative ones would count from the
    # DEF's folder and the vias would be lost with only a warning
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False

    # DEF with LEF abstracts
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Abstracts are emptied so that the GDS files fill them by name. The
    # vias that the DEF reader builds keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path)

    # Only the top cell and what it places are kept
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    for cell in merged.each_cell():
        if cell.cell_index() != merged_top.cell_index() and cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")
    top_cells = [cell.name for cell in merged.top_cells()]
    if top_cells != [args.top]:
        errors.append(f"top cells are {top_cells}, not {args.top} alone")

    # Pin shapes of the top are copied to drawing, or wires of a parent
    # level can stop short of them
    copied = 0
    for layer_index in list(merged.layer_indexes()):
        info = merged.get_info(layer_index)
        if info.layer in METAL_LAYERS and info.datatype == PIN_DATATYPE:
            pins = db.Region(merged_top.shapes(layer_index))
            drawing = merged.layer(info.layer, DRAWING_DATATYPE)
            merged_top.shapes(drawing).insert(pins)
            copied += pins.count()
    if copied == 0:
        errors.append("no pin shapes found in the top cell")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(1)

    merged.write(args.out)
    print(f"{args.out}: {merged.cells()} cells, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
