#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# first_last.sh  First and last element testbench runs in poppy
# ---------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

work=${FIRST_LAST_DIR:-build/first_last}
cases=("$@")
[ "${#cases[@]}" -gt 0 ] || cases=(c0_e0 c0_e7 c0_e8 c0_e15 c1_e0 c1_e7 c1_e8 c1_e15)

if ! command -v poppy > /dev/null; then
  echo "FIRST LAST FAIL: poppy not found"
  exit 1
fi
mkdir -p "$work"

# One run a case, each judged by the last line of its log
status=0
for run in "${cases[@]}"; do
  poppy sim -f tests/focus/first_last_tb.f --top first_last_tb --timescale 1ns/1ps --threads 3 \
    --cache "$work/cache" "+case=$run" > "$work/$run.log" 2>&1 || status=1
  last=$(grep -v '^poppy:' "$work/$run.log" | tail -n 1)
  echo "$run $last"
  [ "$last" = "BENCH PASS" ] || status=1
done

if [ "$status" -ne 0 ]; then
  echo "FIRST LAST FAIL: logs in $work"
  exit 1
fi
echo "FIRST LAST PASS: ${#cases[@]} cases"
