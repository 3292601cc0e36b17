#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh  Continuous-integration steps with a closing count
# ---------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci/logs

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
  grep -E '^(PASS|FAIL|SIGNOFF|figures)|note: survivor' "$log" | sed 's/^/      /' || true
}

# Tools that the steps need
for command in signoff make python3 openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "FAIL  tools: $command not found"
    failed=$((failed + 1))
  fi
done

# Bench and mutants run beside the flow, which needs few cores of its own
rm -f build/ci/function.rc
( make ci-function > build/ci/logs/function.log 2>&1; echo $? > build/ci/function.rc ) &
function_pid=$!

step reset_check make ci-reset-check
step reset_test make reset-test
step first_last make first-last
step rtl_mutants make rtl-mutants
step flow make ci-flow THREADS=6
step equivalence make ci-equivalence THREADS=6
step early make ci-early
step floorplan make ci-floorplan THREADS=4
step scan_shift make ci-scan-shift THREADS=4
step reset_crossings make ci-reset-crossings THREADS=4

wait $function_pid
if [ "$(cat build/ci/function.rc 2>/dev/null)" = "0" ]; then
  passed=$((passed + 1))
  echo "PASS  function"
else
  failed=$((failed + 1))
  failed_steps+=("function")
  echo "FAIL  function, last lines of build/ci/logs/function.log:"
  tail -25 build/ci/logs/function.log | sed 's/^/      /'
fi
grep -E '^(PASS|FAIL|SIGNOFF|figures)|note: survivor' build/ci/logs/function.log | sed 's/^/      /' || true

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
  exit 1
fi
