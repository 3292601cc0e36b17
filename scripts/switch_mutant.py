#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# switch_mutant.py  Netlist with the clock mux interlock cut
# ---------------------------------------------------------------------------

import re
import sys

SELECT = r"\u_clock_root.live_lf$"
FIRST_STAGES = (r"\u_clock_root.u_hf_sync.first$", r"\u_clock_root.u_lf_sync.first$")


def instance_span(text, prefix):
    start = text.find(" " + prefix)
    if start < 0 or text.find(" " + prefix, start + 1) >= 0:
        sys.exit(f"switch_mutant: no single instance {prefix}*")
    return start, text.index(";", start)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/switch_mutant.py NETLIST MUTANT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Live select output
    start, end = instance_span(text, SELECT)
    select = re.search(r"\.Q\((\S+ ?)\)", text[start:end])
    if not select:
        sys.exit("switch_mutant: the live select has no Q net")
    select_net = select.group(1)

    # Each enable synchronizer then samples the select alone, so neither
    # side waits for the other enable to be off.
    for prefix in FIRST_STAGES:
        start, end = instance_span(text, prefix)
        pin = re.search(r"\.D\(([^()]*)\)", text[start:end])
        if not pin:
            sys.exit(f"switch_mutant: {prefix}* has no D pin")
        print(f"{prefix[1:]}*: D from {pin.group(1).strip()} to {select_net.strip()}")
        text = text[:start + pin.start(1)] + select_net + text[start + pin.end(1):]

    with open(sys.argv[2], "w") as mutant:
        mutant.write(text)


if __name__ == "__main__":
    main()
