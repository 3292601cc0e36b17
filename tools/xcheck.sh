#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# xcheck.sh  Four-state reset check of the RTL in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

# An RTL folder other than rtl/ can be given, to try a modified copy.
rtl_dir=${1:-rtl}
work=build/xcheck
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

if ! command -v poppy > /dev/null; then
  echo "XCHECK FAIL: poppy not found" >&2
  exit 1
fi

# RTL as design.json lists it, the SRAM models, and the kit's cell models
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
    | sed "s#^rtl/#$rtl_dir/#"
  ls tb/models/*.v
  echo "tb/xcheck_tb.sv"
} > "$work/files.f"

# Four states are poppy's default, so every register starts at X.
status=0
poppy sim -f "$work/files.f" --top xcheck_tb --timescale 1ns/1ps --seed 1 \
  > "$work/xcheck.log" 2>&1 || status=$?

grep -E '^ERROR' "$work/xcheck.log" | head -20 || true
if [ "$status" -ne 0 ] || [ "$(grep -c '^XCHECK PASS' "$work/xcheck.log")" -ne 1 ]; then
  echo "XCHECK FAIL (exit $status, log in $work/xcheck.log)"
  exit 1
fi
echo "XCHECK PASS"
