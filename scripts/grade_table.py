#!/usr/bin/env python3
"""Timing of a speed grade, one row per mode and corner.

Reads the figure files of scripts/grade_timing.tcl (named MODE_CORNER.tsv)
and prints a reStructuredText table. Exits 1 if a file is missing or
unparsed, if its period is not the grade's, or if any slack is negative
or any endpoint misses.
"""

import argparse
import os
import sys

COLUMNS = [
    ("setup_all", "setup"), ("setup_registers", "reg-reg"),
    ("setup_strip_inputs", "strip in"), ("setup_strip_outputs", "strip out"),
    ("hold_all", "hold"), ("hold_strip_inputs", "hold in"),
    ("hold_strip_outputs", "hold out"), ("setup_misses", "setup misses"),
    ("hold_misses", "hold misses"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = []
    failures = []
    for path in args.files:
        name = os.path.basename(path)[:-len(".tsv")]
        try:
            figures = dict(line.rstrip("\n").split("\t") for line in open(path) if line.strip())
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (path, error))
            continue
        missing = [key for key, _ in COLUMNS + [("period_hf", "")] if key not in figures]
        if missing:
            failures.append("%s: no %s" % (path, ", ".join(missing)))
            continue
        if abs(float(figures["period_hf"]) - args.period) > 0.0005:
            failures.append("%s: period %s, not %.3f" % (path, figures["period_hf"], args.period))
        for key, _ in COLUMNS:
            value = figures[key]
            if value == "none":
                continue
            number = float(value)
            if (key.endswith("misses") and number > 0) or (not key.endswith("misses") and number < 0):
                failures.append("%s: %s %s" % (name, key, value))
        rows.append([name.replace("_", " ")] + [figures[key] for key, _ in COLUMNS])

    head = ["mode, corner"] + [title for _, title in COLUMNS]
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) if rows else len(head[i])
              for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    print("ref_hf at %.3f ns, slack in ns." % args.period)
    print()
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(head, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    if failures:
        for failure in failures:
            print("GRADE FAIL: " + failure)
        return 1
    print()
    print("GRADE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
