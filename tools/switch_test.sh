#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# switch_test.sh  Core clock switch test of a netlist in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

usage="usage: tools/switch_test.sh [NETLIST [SEED [unit|zero]]]"
netlist=${1:-build/flow/synth/umpqua_rlp.v}
seed=${2:-1}
delays=${3:-unit}

if [ ! -f "$netlist" ]; then
  echo "SWITCH FAIL: no netlist at $netlist" >&2
  exit 1
fi
netlist=$(realpath "$netlist")
cd "$(dirname "$0")/.."

if ! [[ "$seed" =~ ^[0-9]+$ ]]; then
  echo "$usage" >&2
  exit 2
fi

# Cell models
# The kit puts UNIT_DELAY on its flops and latches only. Gates have no
# delay in either model.
case "$delays" in
  unit)
    unit_delay="#1"
    cells="sky130_fd_sc_hd functional models with UNIT_DELAY=#1 (1 ns on flops and latches, 0 ns on gates), no SDF"
    ;;
  zero)
    unit_delay=""
    cells="sky130_fd_sc_hd functional models with UNIT_DELAY empty (0 ns on every cell), no SDF"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

if ! command -v poppy > /dev/null; then
  echo "SWITCH FAIL: poppy not found" >&2
  exit 1
fi

# Work folder
# The netlist is copied first, because synthesis may rewrite it during the
# run.
name=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
work=build/switch/${name}_seed${seed}_${delays}
library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY=$unit_delay"
  echo "-v $library/primitives.v"
  echo "-v $library/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  echo "$work/netlist.v"
  echo "tb/switch_tb.sv"
} > "$work/files.f"

# Run
log=$work/switch.log
echo "netlist $netlist"
echo "sha256  $(sha256sum "$work/netlist.v" | cut -d' ' -f1)"
status=0
start=$(date +%s.%N)
poppy sim -f "$work/files.f" --top switch_tb --timescale 1ns/1ps -nospecify \
  --seed "$seed" --threads 2 --build-threads 2 --cache build/switch/cache \
  "+seed=$seed" "+cells=$cells" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" -ne 0 ]; then
  grep -v 'warning:' "$log" | tail -n 5
fi
grep -E '^ERROR' "$log" | head -20 || true
grep -E '^SWITCH ' "$log" | grep -vE '^SWITCH (PASS|FAIL)$' || true
printf 'run time %.1f s, poppy exit %d, log in %s\n' "$seconds" "$status" "$log"

# Verdict
# The figures are checked again here, so that a run that stopped early or
# printed nothing cannot pass.
field() {
  awk -v key="$1" 'index($0, "SWITCH " key " ") == 1 { sub("SWITCH " key " *", ""); print $1; found = 1 }
                   END { if (!found) print "none" }' "$log"
}

at_least() {
  [[ "$1" =~ ^[0-9]+$ ]] && [ "$1" -ge "$2" ]
}

shortest_high=$(field "shortest high")
shortest_low=$(field "shortest low")
to_lf=$(field "switches HF to LF")
to_hf=$(field "switches LF to HF")
highs=$(field "high times")
lows=$(field "low times")

reasons=()
[ "$status" -eq 0 ] || reasons+=("poppy exit $status")
[ "$(grep -c '^SWITCH PASS$' "$log")" -eq 1 ] || reasons+=("the bench did not pass")
at_least "$highs" 1 && at_least "$lows" 1 || reasons+=("no high or low time measured")
at_least "$to_lf" 20 && at_least "$to_hf" 20 || reasons+=("$to_lf switches to LF and $to_hf to HF, 20 each way needed")
for width in "$shortest_high" "$shortest_low"; do
  if ! awk -v width="$width" 'BEGIN { exit !(width ~ /^[0-9.]+$/ && width + 0 >= 6.100) }'; then
    reasons+=("shortest high $shortest_high ns and low $shortest_low ns against 6.100 ns")
    break
  fi
done

if [ "${#reasons[@]}" -ne 0 ]; then
  for reason in "${reasons[@]}"; do
    echo "SWITCH FAIL: $reason"
  done
  exit 1
fi
echo "SWITCH PASS"
