#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_test.sh  RTL reset testbench runs in poppy, four states
# ---------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

work=${RESET_TEST_DIR:-build/reset_test}
list=tests/reset/reset_rtl_tb.f
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# seed and ref_hf period of each run, 98.304 and 81.92 MHz in turn
runs=("1 10.172" "2 12.207" "3 10.172" "4 12.207")
min_assertions=200
activities="tap_read tap_write seed_read seed_write register mode"

give_up() {
  echo "$1" >&2
  echo "RESET TEST FAIL"
  exit 1
}

command -v poppy > /dev/null || give_up "poppy not found"
[ -f "$list" ] || give_up "missing file list $list"
[ -d "$cells" ] || give_up "missing cell models in $cells"

# Every listed source must exist, and the RTL must be design.json's list.
missing=0
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "missing source $file" >&2
    missing=1
  fi
done < <(grep -v -e '^//' -e '^[[:space:]]*$' -e '^[+-]' "$list")
[ "$missing" -eq 0 ] || give_up "sources missing from $list"

listed=$(grep '^rtl/' "$list")
described=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || give_up "design.json unreadable"
[ "$listed" = "$described" ] || give_up "RTL in $list differs from design.json"

mkdir -p "$work"
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  echo "-f $list"
} > "$work/files.f"

# One run at a time. With one thread each for simulation and build, a run
# still keeps about two cores busy.
for run in "${runs[@]}"; do
  read -r seed period <<< "$run"
  log=$work/seed$seed.log
  rm -f "$log" "$work/seed$seed.status"
  start=$(date +%s.%N)
  status=0
  poppy sim -f "$work/files.f" --top reset_rtl_tb --timescale 1ns/1ps --threads 1 --build-threads 1 \
    --cache "$work/cache" +seed="$seed" +period_ns="$period" > "$log" 2>&1 || status=$?
  echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$work/seed$seed.status"
done

# Verdicts
failed=0
total=0
for run in "${runs[@]}"; do
  read -r seed period <<< "$run"
  log=$work/seed$seed.log
  problem=
  if [ ! -f "$work/seed$seed.status" ] || [ ! -f "$log" ]; then
    problem="no log"
    read -r status seconds <<< "- 0"
  else
    read -r status seconds < "$work/seed$seed.status"
    last=$(grep -v '^poppy:' "$log" | tail -n 1)
    verdicts=$(grep -c -x -e 'BENCH PASS' -e 'BENCH FAIL' "$log")
    assertions=$(sed -n 's/^SUMMARY .* assertions=\([0-9]*\) .*/\1/p' "$log")
    for activity in $activities; do
      grep -q "^ACTIVITY $activity " "$log" || problem="no summary line for $activity"
    done
    if [ -z "$assertions" ]; then
      problem="no SUMMARY line"
    elif [ "$verdicts" -ne 1 ] || { [ "$last" != "BENCH PASS" ] && [ "$last" != "BENCH FAIL" ]; }; then
      problem="no single verdict at the end"
    elif [ "$last" != "BENCH PASS" ]; then
      problem="BENCH FAIL"
    elif [ "$status" -ne 0 ]; then
      problem="exit $status"
    fi
    total=$((total + ${assertions:-0}))
  fi
  printf 'seed %-2s ref_hf %-7s ns  %-12s exit %-3s %5.1f s  assertions %s\n' "$seed" "$period" \
    "${problem:-BENCH PASS}" "$status" "$seconds" "${assertions:-?}"
  if [ -n "$problem" ]; then
    grep '^ERROR' "$log" 2> /dev/null | head -5
    failed=$((failed + 1))
  fi
done

if [ "$total" -lt "$min_assertions" ]; then
  echo "only $total resets asserted, at least $min_assertions are needed"
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "$failed problems, logs in $work"
  echo "RESET TEST FAIL"
  exit 1
fi
echo "${#runs[@]} runs, $total resets, logs in $work"
echo "RESET TEST PASS"
