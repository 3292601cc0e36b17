#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bench_sim.sh  Every testbench run in poppy, four states
# ---------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

# Runs come from design.json, or from the file DESIGN_JSON names. Arguments
# select runs by test name.
design=${DESIGN_JSON:-design.json}
work=build/bench/poppy
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

if ! command -v poppy > /dev/null; then
  echo "BENCH FAIL: poppy not found" >&2
  exit 1
fi

# one field of the design description, a list printed one item a line
field() {
  python3 - "$design" "$@" <<'PY'
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(value) if isinstance(value, list) else value)
PY
}

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  field files
  ls tb/models/*.v
  field bench files
} > "$work/files.f"

top=$(field bench top)
period=$(field clocks 0 period_ns)
mapfile -t runs < <(field bench plusargs)

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && [[ " $* " != *" $test "* ]]; then
    continue
  fi
  log=$work/$name.log
  status=0
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --threads 4 --cache "$work/cache" \
    $run +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^poppy:' "$log" | tail -n 1)
  printf '%-32s %-12s exit %d  %5.1f s\n' "$name" "$last" "$status" "$seconds"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "BENCH FAIL: $failed runs failed, logs in $work"
  exit 1
fi
echo "BENCH PASS"
