#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_timed.sh  Timed reset phases of a routed netlist in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

usage="usage: [RESET_WORK=DIR] [RESET_JOBS=N] [RESET_THREADS=N] [RESET_PLUSARGS='+...'] tools/reset_timed.sh NETLIST slow|fast [SDF [RESET:ACTIVITY[:BANK] ...]]"
netlist=${1:-}
corner=${2:-}
if [ -z "$netlist" ] || [[ "$corner" != slow && "$corner" != fast ]]; then
  echo "$usage" >&2
  exit 2
fi
sdf=${3:-$(dirname "$netlist")/sdf/$corner.sdf}
shift $(( $# < 3 ? $# : 3 ))
scenarios=("$@")
if [ "${#scenarios[@]}" -eq 0 ]; then
  for reset in rst_n hresetn; do
    scenarios+=("$reset:lanes_read:0" "$reset:lanes_read:1" "$reset:taps_write:1" "$reset:taps_write:0"
                "$reset:seeds_read" "$reset:seeds_write" "$reset:scale_write" "$reset:reg_read"
                "$reset:mode_write" "$reset:switch")
  done
fi
scenarios_to_run=("${scenarios[@]}")
work_root=${RESET_WORK:-build/reset_timed}
jobs=${RESET_JOBS:-2}
threads=${RESET_THREADS:-4}
plusargs=(${RESET_PLUSARGS:-})

cd "$(dirname "$0")/.."

if [ $(( jobs * threads )) -gt 8 ]; then
  echo "RESET FAIL: $jobs runs of $threads threads exceed 8 threads" >&2
  exit 2
fi
for command in poppy python3; do
  if ! command -v "$command" > /dev/null; then
    echo "RESET FAIL: $command not found" >&2
    exit 2
  fi
done
library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for input in "$netlist" "$sdf" tests/reset/reset_timed_tb.sv tb/rlp_model.sv \
             "$library/primitives.v" "$library/sky130_fd_sc_hd.v"; do
  if [ ! -f "$input" ]; then
    echo "RESET FAIL: no file at $input" >&2
    exit 2
  fi
done

# ===========================================================================
# Work folder
# ===========================================================================

work=$work_root/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)_$corner
mkdir -p "$work/include"
if [ "${RESET_REPORT_ONLY:-0}" = 1 ] && ! cmp -s "$netlist" "$work/netlist.v"; then
  echo "RESET FAIL: $work holds runs of another netlist" >&2
  exit 2
fi
cp "$netlist" "$work/netlist.v"
cp "$sdf" "$work/$corner.sdf"

python3 scripts/reset_pulse_monitors.py "$work/netlist.v" --corner "$corner" \
  --cell-lib-dir "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib" \
  --macro-lib-dir "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib" \
  --out "$work/include" > "$work/monitors.txt" || {
    cat "$work/monitors.txt"
    echo "RESET FAIL: no monitors written from $netlist" >&2
    exit 2
  }

{
  echo "-DUNIT_DELAY="
  echo "-v $library/primitives.v"
  echo "-v $library/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  echo "+incdir+$work/include"
  echo "+incdir+tests/common"
  echo "tb/rlp_model.sv"
  echo "$work/netlist.v"
  echo "tests/reset/reset_timed_tb.sv"
} > "$work/files.f"

cells="sky130_fd_sc_hd timing models with the $corner corner SDF of the routed layout"
echo "netlist $netlist"
echo "sha256  $(sha256sum "$work/netlist.v" | cut -d' ' -f1)"
echo "sdf     $sdf"
echo "sha256  $(sha256sum "$work/$corner.sdf" | cut -d' ' -f1)"
sed 's/^/monitor /' "$work/monitors.txt"

# ===========================================================================
# Runs
# ===========================================================================

# One scenario in a folder of its own
run_scenario() {
  local scenario=$1
  local reset activity bank folder start status
  IFS=: read -r reset activity bank <<< "$scenario"
  folder=$work/${reset}_${activity}${bank:+_bank$bank}
  mkdir -p "$folder"
  start=$(date +%s.%N)
  status=0
  poppy sim -f "$work/files.f" --top reset_timed_tb --timescale 1ns/1ps \
    -sdf "typ:reset_timed_tb.dut=$work/$corner.sdf" -sdf_mtm typ -tchk_report "$folder/timing_checks.txt" \
    --seed 1 --threads "$threads" --build-threads "$threads" --cache "$work_root/cache" \
    "+reset=$reset" "+activity=$activity" "+bank=${bank:-1}" "+corner=$corner" "+cells=$cells" \
    "${plusargs[@]}" > "$folder/run.log" 2>&1 || status=$?
  printf '%s %.1f\n' "$status" "$(echo "$(date +%s.%N) - $start" | bc)" > "$folder/exit.txt"
}

# RESET_REPORT_ONLY=1 writes the summary again from the folders of runs
# made before, without running them
running=0
[ "${RESET_REPORT_ONLY:-0}" != 1 ] || scenarios_to_run=()
for scenario in "${scenarios_to_run[@]}"; do
  run_scenario "$scenario" &
  running=$(( running + 1 ))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$(( running - 1 ))
  fi
done
wait

# ===========================================================================
# Summary
# ===========================================================================

# The figures are read again from each log, so that a run that stopped
# early or printed no verdict cannot pass.
summary=$work/summary.txt
faults=0
findings=0
printf '%-26s %-6s %6s %6s %7s %9s %6s %9s %10s %7s %7s\n' scenario corner phases kept allowed violation pulses tchk_sync tchk_other at_risk seconds > "$summary"
for scenario in "${scenarios[@]}"; do
  IFS=: read -r reset activity bank <<< "$scenario"
  folder=$work/${reset}_${activity}${bank:+_bank$bank}
  log=$folder/run.log
  reasons=()
  if [ ! -f "$folder/exit.txt" ] || [ ! -f "$log" ]; then
    echo "RESET FAIL: no run in $folder"
    faults=$(( faults + 1 ))
    continue
  fi
  read -r status seconds < "$folder/exit.txt"
  [ "$status" -eq 0 ] || reasons+=("poppy exit $status")
  sdf_line=$(grep -E '^\[sdf\]' "$log" || true)
  if ! [[ "$sdf_line" =~ "(0 not found, 0 CELLTYPE mismatch)" && "$sdf_line" =~ "parse errors 0" ]]; then
    reasons+=("the SDF was not annotated in full")
  fi
  verdict=$(awk '/^RESET VERDICT / { print $3 }' "$log")
  [ "$(grep -c '^RESET VERDICT ' "$log")" -eq 1 ] || reasons+=("no verdict line")
  [ "$verdict" != bench-error ] || reasons+=("bench errors")
  counts=$(awk '/^RESET phases / { print $3, $5, $7, $9 }' "$log")
  pulses=$(awk '/^RESET short pulses / { print $4 + $7 }' "$log")
  [ -n "$counts" ] || { counts="- - - -"; reasons+=("no phase counts"); }
  [ -n "$pulses" ] || pulses=-

  # timing checks by phase window, synchronizer first stages apart
  tchk="- - -"
  if [ -f "$folder/timing_checks.txt" ]; then
    unit=$(grep -oE '^\[tchk\].*unit 1(fs|ps)' "$log" | grep -oE '(fs|ps)$' || echo fs)
    awk -F'\t' -v scale="$([ "$unit" = ps ] && echo 1e3 || echo 1e6)" -v out="$folder/timing_checks_by_phase.txt" '
      FNR == NR {
        if ($0 ~ /^RESET window /) { split($0, f, " "); count++; id[count] = f[3]; from[count] = f[4]; to[count] = f[5] }
        next
      }
      FNR > 1 {
        t = $1 / scale; where = "setup"
        for (k = 1; k <= count; k++) if (t >= from[k] && t <= to[k]) where = "phase " id[k]
        if (t > to[count] && count) where = "ping"
        if ($2 ~ /(sync|reset)[^.]*\.first[$]/) { sync++; kind = "sync-first" }
        else if (where ~ /^phase/) { other++; kind = "other" }
        else { outside++; kind = "outside" }
        printf "%s\t%s\t%.4f\t%s\t%s\t%s\n", kind, where, t, $2, $3, $4 > out
      }
      END { printf "%d %d %d\n", sync, other, outside }
    ' <(grep '^RESET window ' "$log") "$folder/timing_checks.txt" > "$folder/tchk_counts.txt"
    tchk=$(cat "$folder/tchk_counts.txt")
    touch "$folder/timing_checks_by_phase.txt"
  else
    reasons+=("no timing-check report")
  fi
  read -r phases kept allowed violation <<< "$counts"
  read -r tchk_sync tchk_other tchk_outside <<< "$tchk"

  # phases with a check at a bank macro or its clock gate, whose outcome
  # the simulation cannot show
  at_risk=-
  if [ -f "$folder/timing_checks_by_phase.txt" ]; then
    at_risk=$(awk -F'\t' '$1 == "other" && $4 ~ /u_(taps0|taps1|seeds)\.u_(macro|clock_gate)/ { p[$2] = 1 }
                          END { print length(p) }' "$folder/timing_checks_by_phase.txt")
  fi
  printf '%-26s %-6s %6s %6s %7s %9s %6s %9s %10s %7s %7s\n' "$reset ${activity}${bank:+ bank$bank}" "$corner" \
    "$phases" "$kept" "$allowed" "$violation" "$pulses" "$tchk_sync" "$tchk_other" "$at_risk" "$seconds" >> "$summary"

  echo
  echo "== $reset ${activity}${bank:+ bank$bank} ($corner, $seconds s, log $log)"
  if [ "$at_risk" != - ] && [ "$at_risk" -gt 0 ]; then
    echo "  phases with a timing check at a bank macro or its clock gate: $at_risk"
    awk -F'\t' '$1 == "other" && $4 ~ /u_(taps0|taps1|seeds)\.u_(macro|clock_gate)/ { print $2 "\t" $3 "\t" $4 "\t" $6 }' \
      "$folder/timing_checks_by_phase.txt" | sort -t$'\t' -k2,2n | awk 'NR == 1' | while IFS=$'\t' read -r where time cell check; do
        echo "  first: $check at $cell, $time ns, $where:"
        grep -m1 -E "^RESET ${where} " "$log" | cut -c7-220 | sed 's/^/    /' || true
      done
  fi
  grep -E '^RESET (loaded|plan|ping|phases|short|bench)' "$log" || true
  grep -E '^RESET delay ' "$log" | sed 's/^RESET /  /' || true
  awk '/^RESET phase [0-9]+ / { kinds[$4]++; outcome[$(NF - 2)]++ }
       END { for (k in kinds) printf "  %s phases %d\n", k, kinds[k] }' "$log" | sort
  for level in allowed violation; do
    first=$(grep -m1 -E "^RESET $level " "$log" || true)
    [ -z "$first" ] || echo "  first $level: ${first#RESET $level }"
  done
  first=$(grep -m1 -E '^RESET pulse ' "$log" || true)
  [ -z "$first" ] || echo "  first short pulse: ${first#RESET pulse }"
  grep -E '^ERROR' "$log" | awk 'NR <= 5 { print "  " $0 }' || true
  if [ -s "$folder/timing_checks_by_phase.txt" ]; then
    echo "  timing checks, synchronizer first stages: $tchk_sync, other cells in phases: $tchk_other," \
         "outside the phases (power-on, ping's own reset): $tchk_outside"
    awk -F'\t' '$1 != "sync-first" { k = $1 " " $4 " " $6; n[k]++; if (!(k in at)) at[k] = $3 " ns " $2 }
                END { for (k in n) printf "    %s x%d, first at %s\n", k, n[k], at[k] }' \
      "$folder/timing_checks_by_phase.txt" | sort | awk 'NR <= 24'
    awk -F'\t' '$1 == "sync-first" { split($4, p, "."); n[$4]++ } END { for (k in n) printf "    sync %s x%d\n", k, n[k] }' \
      "$folder/timing_checks_by_phase.txt" | sort | awk 'NR <= 10'
  fi
  if [ "${#reasons[@]}" -ne 0 ]; then
    faults=$(( faults + 1 ))
    for reason in "${reasons[@]}"; do
      echo "  RESET FAIL: $reason"
    done
  elif [ "$verdict" != kept ]; then
    findings=$(( findings + 1 ))
  fi
done

echo
cat "$summary"
if [ "$faults" -ne 0 ]; then
  echo "RESET FAIL: $faults of ${#scenarios[@]} runs did not complete"
  exit 2
fi
if [ "$findings" -ne 0 ]; then
  echo "RESET VIOLATIONS: $findings of ${#scenarios[@]} scenarios, summary in $summary"
  exit 1
fi
echo "RESET KEPT: ${#scenarios[@]} scenarios, summary in $summary"
