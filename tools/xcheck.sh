#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# xcheck.sh  Four-state reset check of the RTL in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

# An RTL folder other than rtl/ can be given, to try a modified copy, or a
# netlist (.v) or layout database (.odb) to check in place of the RTL.
rtl_dir=${1:-rtl}
work=build/xcheck
netlist=
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

if ! command -v poppy > /dev/null; then
  echo "XCHECK FAIL: poppy not found" >&2
  exit 1
fi

case "$rtl_dir" in
  *.odb)
    netlist=$work/layout.v
    NETLIST_DB=$rtl_dir NETLIST_FILE=$netlist \
      laypnr -exit -no_init -no_splash -threads 2 -log "$work/netlist.log" \
      flow/netlist.tcl > /dev/null || { tail -20 "$work/netlist.log"; exit 1; }
    ;;
  *.v)
    netlist=$rtl_dir
    ;;
esac

# RTL as design.json lists it, or the netlist; the SRAM models, and the
# kit's cell models
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  if [ -n "$netlist" ]; then
    echo "$netlist"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
      | sed "s#^rtl/#$rtl_dir/#"
  fi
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
echo "XCHECK PASS on ${netlist:-the RTL in $rtl_dir/}"
