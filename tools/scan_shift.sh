#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a layout in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

usage="usage: tools/scan_shift.sh [LAYOUT.odb|NETLIST.v [CHAIN_FILE [SEED [zero|unit]]]]"
candidate=${1:-build/flow/7_detail.odb}
chain_file=${2:-build/flow/reports/scan_chains.txt}
seed=${3:-1}
delays=${4:-zero}

cd "$(dirname "$0")/.."

if ! [[ "$seed" =~ ^[0-9]+$ ]]; then
  echo "$usage" >&2
  exit 2
fi
for input in "$candidate" "$chain_file"; do
  if [ ! -f "$input" ]; then
    echo "SCAN FAIL: no file at $input" >&2
    exit 1
  fi
done
for command in poppy laypnr; do
  if ! command -v "$command" > /dev/null; then
    echo "SCAN FAIL: $command not found" >&2
    exit 1
  fi
done

# Cell models
# The kit puts UNIT_DELAY on its flops and latches only. Gates have no
# delay in either model, and no SDF is read.
case "$delays" in
  zero)
    unit_delay=""
    cells="sky130_fd_sc_hd functional models with UNIT_DELAY empty (0 ns on every cell), no SDF, specify off"
    ;;
  unit)
    unit_delay="#1"
    cells="sky130_fd_sc_hd functional models with UNIT_DELAY=#1 (1 ns on flops and latches, 0 ns on gates), no SDF, specify off"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

# ===========================================================================
# Netlist
# ===========================================================================

name=${candidate#build/}
name=${name%.*}
work=build/scan/shift/${name//\//_}_seed${seed}_${delays}
mkdir -p "$work"

case $candidate in
  *.odb)
    NETLIST_DB=$candidate NETLIST_FILE=$work/netlist.v \
      laypnr -exit -no_init -no_splash -threads 2 -log "$work/netlist.log" \
      flow/netlist.tcl > /dev/null || { tail -20 "$work/netlist.log"; exit 1; }
    ;;
  *.v)
    cp "$candidate" "$work/netlist.v"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac
cp "$chain_file" "$work/scan_chains.txt"

# Chain lengths, one plusarg a chain
lengths=$(awk '$1 == "chain" && $3 == "length" { printf "+length%d=%d\n", $2, $4 }' "$work/scan_chains.txt")
if [ "$(echo "$lengths" | grep -c '^+length[0-7]=[1-9]')" -ne 8 ]; then
  echo "SCAN FAIL: $chain_file does not give the lengths of eight chains" >&2
  exit 1
fi

library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY=$unit_delay"
  echo "-v $library/primitives.v"
  echo "-v $library/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  echo "$work/netlist.v"
  echo "tb/scan_shift_tb.sv"
} > "$work/files.f"

# ===========================================================================
# Run
# ===========================================================================

log=$work/shift.log
echo "netlist $candidate ($work/netlist.v)"
echo "sha256  $(sha256sum "$work/netlist.v" | cut -d' ' -f1)"
echo "chains  $chain_file"
echo "timing  none: $cells"
status=0
start=$(date +%s.%N)
poppy sim -f "$work/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --seed "$seed" --threads 2 --build-threads 2 --cache build/scan/cache \
  "+seed=$seed" "+netlist=$candidate" "+cells=$cells" $lengths > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" -ne 0 ]; then
  grep -vE 'warning:|^SCAN |^ERROR [0-9]' "$log" | tail -n 5
fi
grep -E '^ERROR' "$log" | grep -vE ': chain [0-7]: ' | head -10 || true
grep -E '^ERROR .*: chain [0-7]: ' "$log" || true
grep -E '^SCAN ' "$log" | grep -vE '^SCAN (PASS|FAIL)$' || true
printf 'run time %.1f s, poppy exit %d, log in %s\n' "$seconds" "$status" "$log"

# ===========================================================================
# Verdict
# ===========================================================================

# The bench's figures are read back here, so that a run that stopped early
# or printed nothing cannot pass.
reasons=()
[ "$status" -eq 0 ] || reasons+=("poppy exit $status")
[ "$(grep -c '^SCAN PASS$' "$log")" -eq 1 ] || reasons+=("the bench did not pass")
chain_lines=$(grep -cE '^SCAN chain [0-7] .* mismatches 0, unknown 0$' "$log" || true)
[ "$chain_lines" -eq 8 ] || reasons+=("$chain_lines of 8 chains shifted clean")
expected_bits=$(awk '$1 == "chain" && $3 == "length" && $4 > longest { longest = $4 }
                     END { print 8 * 2 * (longest + 1) }' "$work/scan_chains.txt")
checked_bits=$(awk '/^SCAN bits checked/ { print $4 }' "$log")
[ "${checked_bits:-0}" -eq "$expected_bits" ] || reasons+=("${checked_bits:-no} bits checked of $expected_bits")

if [ "${#reasons[@]}" -ne 0 ]; then
  for reason in "${reasons[@]}"; do
    echo "SCAN FAIL: $reason"
  done
  exit 1
fi
echo "SCAN PASS"
