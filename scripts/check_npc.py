#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_npc.py  Abutting cells against nitride poly cut spacing
# ---------------------------------------------------------------------------
"""Usage: check_npc.py --def FILE --gds FILE --lef FILE [--lef FILE ...]"""

import argparse
import re
import sys

import klayout.db as kdb

# ===========================================================================
# Rule
# ===========================================================================

NPC_LAYER = (95, 20)
NPC_SPACE_NM = 270
MIRRORED_X = {"FN", "S"}


def fail(message):
    print(f"NPC CHECK FAILED: {message}")
    sys.exit(1)


# ===========================================================================
# Inputs
# ===========================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

widths = {}
for lef in args.lef:
    text = open(lef).read()
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            widths[match.group(1)] = round(float(size.group(1)) * 1000)

text = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not section:
    fail(f"{args.def_file} has no units or no COMPONENTS section")
scale = 1000 / int(units.group(1))

placed = []
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s*(.*?);", re.S)
for match in pattern.finditer(section.group(2)):
    location = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
    if location:
        x, y, orient = location.groups()
        placed.append((round(int(x) * scale), round(int(y) * scale), orient, match.group(2), match.group(1)))
if not placed or len(placed) != int(section.group(1)):
    fail(f"read {len(placed)} placed components of {section.group(1)}")

# ===========================================================================
# Abutting neighbours
# ===========================================================================

rows = {}
for entry in placed:
    rows.setdefault(entry[1], []).append(entry)

layout = kdb.Layout()
layout.read(args.gds)
npc = layout.layer(*NPC_LAYER)
shapes = {}


def npc_of(master, orient):
    key = (master, orient in MIRRORED_X)
    if key not in shapes:
        cell = layout.cell(master)
        if cell is None or master not in widths:
            fail(f"no layout or no size for {master}")
        region = kdb.Region(cell.begin_shapes_rec(npc))
        if key[1]:
            region = region.transformed(kdb.Trans(kdb.Trans.M90)).moved(widths[master], 0)
        shapes[key] = region
    return shapes[key]


pairs = {}
abutting = 0
for y, cells in rows.items():
    cells.sort()
    for left, right in zip(cells, cells[1:]):
        if left[3] not in widths:
            if layout.cell(left[3]) is None:
                continue
            fail(f"no size for {left[3]}")
        if left[0] + widths[left[3]] != right[0]:
            continue
        abutting += 1
        key = (left[3], left[2] in MIRRORED_X, right[3], right[2] in MIRRORED_X)
        pairs.setdefault(key, []).append((left[4], right[4], left[0], y))

# ===========================================================================
# Pairs against the rule
# ===========================================================================

violations = []
for key, places in sorted(pairs.items()):
    left_master, left_mirror, right_master, right_mirror = key
    first = npc_of(left_master, "FN" if left_mirror else "N")
    second = npc_of(right_master, "FN" if right_mirror else "N")
    if first.is_empty() or second.is_empty():
        continue
    merged = (first + second.moved(widths[left_master], 0)).merged()
    if merged.space_check(NPC_SPACE_NM).count() > 0:
        violations.extend((left_master, right_master) + place for place in places)

print(f"components {len(placed)}, abutting pairs {abutting}, master pairs {len(pairs)}")
for left_master, right_master, left_name, right_name, x, y in violations[:20]:
    print(f"  {left_name} ({left_master}) | {right_name} ({right_master}) at "
          f"({x / 1000:.3f}, {y / 1000:.3f})")
if violations:
    fail(f"{len(violations)} abutting pairs closer than {NPC_SPACE_NM / 1000} um on NPC")
print("NPC CHECK PASSED")
