#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power_sim.sh  Gate-level switching activity of a netlist in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

usage="usage: tools/power_sim.sh NETLIST.v|LAYOUT.odb TEST SEED PERIOD_NS OUT_DIR"
if [ $# -ne 5 ]; then
  echo "$usage" >&2
  exit 2
fi
candidate=$1
test_name=$2
seed=$3
period=$4
out_dir=$5

cd "$(dirname "$0")/.."

if ! [[ "$seed" =~ ^[0-9]+$ && "$period" =~ ^[0-9]+(\.[0-9]+)?$ && "$test_name" =~ ^[a-z_]+$ ]]; then
  echo "$usage" >&2
  exit 2
fi
if [ ! -f "$candidate" ]; then
  echo "ACTIVITY FAIL: no file at $candidate" >&2
  exit 1
fi
for command in poppy laypnr; do
  if ! command -v "$command" > /dev/null; then
    echo "ACTIVITY FAIL: $command not found" >&2
    exit 1
  fi
done

# ===========================================================================
# Bench and window
# ===========================================================================

# The workloads run on the locked bench from its first edge to its $finish.
# The idle case has a bench of its own, which configures the block before
# the window opens and leaves every port still inside it.
window=()
if [ "$test_name" = idle ]; then
  top=umpqua_rlp_idle_tb
  bench_files=(tb/rlp_model.sv tests/power/idle_tb.sv)
  window=("+activity_from_ns=${POWER_FROM_NS:-100000}" "+activity_to_ns=${POWER_TO_NS:-200000}")
else
  top=umpqua_rlp_tb
  bench_files=(tb/rlp_model.sv tb/umpqua_rlp_tb.sv)
  if ! grep -q "\"+test=$test_name " design.json; then
    echo "ACTIVITY FAIL: $test_name is not a run of the locked bench in design.json" >&2
    exit 1
  fi
  [ -z "${POWER_FROM_NS:-}" ] || window+=("+activity_from_ns=$POWER_FROM_NS")
  [ -z "${POWER_TO_NS:-}" ] || window+=("+activity_to_ns=$POWER_TO_NS")
fi
scope=TOP/$top/dut

# Start state of registers and memories without reset. Zeros by default,
# as in the sign-off activity run, or random from the seed.
case ${POWER_START:-zero} in
  random) start_state=2 ;;
  zero)   start_state=0 ;;
  *)
    echo "ACTIVITY FAIL: POWER_START is random or zero, not $POWER_START" >&2
    exit 2
    ;;
esac

# ===========================================================================
# Netlist
# ===========================================================================

mkdir -p "$out_dir"
work=$(cd "$out_dir" && pwd)
case $candidate in
  *.odb)
    NETLIST_DB=$candidate NETLIST_FILE=$work/netlist.v \
      laypnr -exit -no_init -no_splash -threads 1 -log "$work/netlist.log" \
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

# ===========================================================================
# Build
# ===========================================================================

# The cells are traced down to their pins, so that the SAIF names each
# instance with its pins as the timer reads them. Synthesis names nets and
# cells with a leading underscore, which the trace leaves out unless told.
library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$work/obj"
build_log=$work/build.log
poppy verilate --cc --exe --build -j 4 --timing --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --trace-saif --trace-underscore \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --prefix Vbench --Mdir "$work/obj" -o bench \
  "$library/primitives.v" "$library/sky130_fd_sc_hd.v" tb/models/*.v \
  "$work/netlist.v" "${bench_files[@]}" tools/power_harness.cpp \
  > "$build_log" 2>&1 || { grep -v 'warning' "$build_log" | tail -20; echo "ACTIVITY FAIL: build"; exit 1; }

# ===========================================================================
# Run
# ===========================================================================

saif=$work/activity.saif
log=$work/run.log
rm -f "$saif"
echo "netlist $candidate"
echo "sha256  $(sha256sum "$work/netlist.v" | cut -d' ' -f1)"
echo "bench   $top +test=$test_name +seed=$seed +period_ns=$period ${window[*]}"
echo "start   ${POWER_START:-zero}"
status=0
start=$(date +%s.%N)
"$work/obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+"$start_state" \
  +test="$test_name" +seed="$seed" +period_ns="$period" \
  +activity_file="$saif" "${window[@]}" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E '^(ERROR|ACTIVITY|FIGURE|SUMMARY)' "$log" | head -20 || true
printf 'run time %.1f s, exit %d, log in %s\n' "$seconds" "$status" "$log"

# ===========================================================================
# Verdict
# ===========================================================================

# Clock edges inside the window, from the toggle counts of the block's ports
clock_line() {
  awk -v port="$1" '
    /^\(DURATION / { duration = $2 + 0 }
    /^ *\(INSTANCE / { inside = ($2 == "dut") }
    inside && $1 == "(" port {
      for (i = 1; i < NF; i++) if ($i == "(TC") count = $(i + 1) + 0
    }
    END {
      if (count == "") print port " not found"
      else printf "%s %d rising edges, %.4f ns a cycle\n", port, count / 2, duration / 1000 / (count / 2)
    }' "$saif"
}

reasons=()
[ "$status" -eq 0 ] || reasons+=("bench exit $status")
[ "$(grep -v '^-' "$log" | grep -v '^ACTIVITY window' | tail -n 1)" = "BENCH PASS" ] || reasons+=("the bench did not pass")
window_line=$(grep -E '^ACTIVITY window ' "$log" || true)
[ -n "$window_line" ] || reasons+=("no activity window in the log")
if [ ! -s "$saif" ]; then
  reasons+=("no SAIF written")
else
  duration=$(awk '/^\(DURATION / { sub(/\)/, "", $2); print $2; exit }' "$saif")
  [[ "${duration:-0}" =~ ^[1-9][0-9]*$ ]] || reasons+=("SAIF duration ${duration:-missing}")
  grep -q "^ *(INSTANCE dut$" "$saif" || reasons+=("no dut scope in the SAIF")
  cells=$(grep -c '^ *(INSTANCE ' "$saif" || true)
  netlist_cells=$(grep -cE '^ (sky130_fd_sc_hd__|sky130_sram_)' "$work/netlist.v" || true)
  [ "$cells" -ge "$netlist_cells" ] || reasons+=("$cells instances traced against $netlist_cells cells in the netlist")
fi

if [ "${#reasons[@]}" -ne 0 ]; then
  for reason in "${reasons[@]}"; do
    echo "ACTIVITY FAIL: $reason"
  done
  exit 1
fi

{
  echo "netlist  $candidate"
  echo "sha256   $(sha256sum "$work/netlist.v" | cut -d' ' -f1)"
  echo "bench    $top +test=$test_name +seed=$seed +period_ns=$period ${window[*]}"
  echo "start    ${POWER_START:-zero}"
  echo "scope    $scope"
  echo "window   ${window_line#ACTIVITY window }"
  echo "duration $duration ps"
  for port in ref_hf ref_lf hclk; do
    echo "clock    $(clock_line $port)"
  done
} > "$work/activity.txt"
echo "$scope" > "$work/activity.scope"
cat "$work/activity.txt"
echo "ACTIVITY PASS"
