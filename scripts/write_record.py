#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# write_record.py  Run record of the main sign-off figures
# ---------------------------------------------------------------------------
"""Usage: write_record.py REPORT.json [REPORT.json ...] --out runs/signoff.csv

Takes each figure from the first report that holds it, and fails when a
figure is missing from all of them.
"""

import argparse
import csv
import json
import sys

# ===========================================================================
# Figures
# ===========================================================================

FIGURES = [
    "bench_hf_mac_cycles",
    "bench_lf_mac_cycles",
    "cell_area_um2",
    "core_area_um2",
    "die_area_um2",
    "excepted_endpoints",
    "exceptions",
    "hold_slack_ns",
    "max_delays_ns",
    "period_ns",
    "power_mw",
    "setup_slack_ns",
    "synth_cells",
    "timed_endpoints",
    "wire_length_um",
]

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

reports = []
for path in args.reports:
    with open(path) as handle:
        reports.append(json.load(handle))
name = reports[0].get("name")
if not name or any(report.get("name") != name for report in reports):
    sys.exit("write_record: the reports do not name one design")

rows = []
for figure in FIGURES:
    values = [report["figures"][figure] for report in reports if figure in report.get("figures", {})]
    if not values:
        sys.exit(f"write_record: no report holds {figure}")
    rows.append((name, figure, f"{values[0]:.6g}"))

# ===========================================================================
# Output
# ===========================================================================

with open(args.out, "w", newline="") as handle:
    writer = csv.writer(handle, lineterminator="\n")
    writer.writerow(["name", "figure", "value"])
    writer.writerows(rows)
print(f"write_record: {len(rows)} figures to {args.out}")
