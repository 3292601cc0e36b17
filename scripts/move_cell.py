#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# move_cell.py  DEF with one logic cell moved by one site
# ---------------------------------------------------------------------------
"""Usage: move_cell.py DEF_IN DEF_OUT [--instance NAME]"""

import argparse
import re
import sys

# Masters that hold no logic
PHYSICAL_ONLY = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|conb)_")


def fail(message):
    sys.exit(f"move_cell: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--instance", help="instance to move, else the first placed logic cell")
args = parser.parse_args()

with open(args.def_in) as source:
    text = source.read()

# Site width
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
row = re.search(r"^ROW\s+\S+\s+unithd\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not units or not row or not section:
    fail(f"{args.def_in} has no units, unithd row or COMPONENTS section")
site = int(row.group(1))

# Instance to move
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*[^;]*;", re.M | re.S)
chosen = None
for match in component.finditer(text, section.start(1), section.end(1)):
    name, master = match.group(1), match.group(2)
    if args.instance:
        if name == args.instance:
            chosen = match
            break
    elif master.startswith("sky130_fd_sc_hd__") and not PHYSICAL_ONLY.search(master):
        chosen = match
        break
if chosen is None:
    fail(f"no placed {args.instance or 'logic cell'} in {args.def_in}")
if PHYSICAL_ONLY.search(chosen.group(2)):
    fail(f"{chosen.group(1)} is a {chosen.group(2)}, not a logic cell")

x, y = int(chosen.group(3)), int(chosen.group(4))
start, end = chosen.span(3)
with open(args.def_out, "w") as target:
    target.write(text[:start] + str(x + site) + text[end:])

print(f"moved {chosen.group(1)} ({chosen.group(2)}) from ({x} {y}) to ({x + site} {y}), one site of {site / int(units.group(1)):g} um")
