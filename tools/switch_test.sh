#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# switch_test.sh  Core clock switch test of a netlist in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

usage="usage: [SWITCH_GRADE=hf82|hf98] [SWITCH_TRACE=MODULE.sv] tools/switch_test.sh [NETLIST [SEED [unit|zero|sdf_slow|sdf_fast [LAYOUT.odb|none [SDF]]]]]"
netlist=${1:-build/flow/synth/umpqua_rlp.v}
seed=${2:-1}
delays=${3:-unit}
layout=none
[ "$(basename "$netlist")" != final.v ] || layout=$(dirname "$netlist")/final.odb
layout=${4:-$layout}
sdf=${5:-$(dirname "$layout")/sdf/${delays#sdf_}.sdf}
work_root=${SWITCH_WORK:-build/switch}

cd "$(dirname "$0")/.."

if ! [[ "$seed" =~ ^[0-9]+$ ]]; then
  echo "$usage" >&2
  exit 2
fi

# ref_hf grade
grade=${SWITCH_GRADE:-hf82}
case "$grade" in
  hf82)
    hf_period=12.207
    limit_fs=6103500
    ;;
  hf98)
    hf_period=10.172
    limit_fs=5086000
    ;;
  *)
    echo "$usage" >&2
    echo "SWITCH FAIL: unknown grade $grade, hf82 or hf98" >&2
    exit 2
    ;;
esac
limit=$(awk -v fs="$limit_fs" 'BEGIN { printf "%.4f", fs / 1e6 }')

# Cell models
# The kit puts UNIT_DELAY on its flops and latches only, so gates have no
# delay in the functional models. The SDF runs take the timing models,
# whose specify blocks receive the delays of the extracted layout.
case "$delays" in
  unit)
    unit_delay="#1"
    timing=(-nospecify)
    cells="sky130_fd_sc_hd functional models with UNIT_DELAY=#1 (1 ns on flops and latches, 0 ns on gates), no SDF"
    ;;
  zero)
    unit_delay=""
    timing=(-nospecify)
    cells="sky130_fd_sc_hd functional models with UNIT_DELAY empty (0 ns on every cell), no SDF"
    ;;
  sdf_slow | sdf_fast)
    unit_delay=""
    cells="sky130_fd_sc_hd timing models with the ${delays#sdf_} corner SDF of the routed layout"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

inputs=("$netlist")
[ -z "${SWITCH_TRACE:-}" ] || inputs+=("$SWITCH_TRACE")
[ "$layout" = none ] || inputs+=("$layout")
[[ "$delays" != sdf_* ]] || inputs+=("$sdf")
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "SWITCH FAIL: no file at $input" >&2
    exit 1
  fi
done
commands=(poppy)
[ "$layout" = none ] || commands+=(laypnr)
for command in "${commands[@]}"; do
  if ! command -v "$command" > /dev/null; then
    echo "SWITCH FAIL: $command not found" >&2
    exit 1
  fi
done

# ===========================================================================
# Work folder
# ===========================================================================

# The netlist is copied first, because synthesis or layout may rewrite it
# during the run.
name=$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
grade_suffix=
[ "$grade" = hf82 ] || grade_suffix=_$grade
trace=${SWITCH_TRACE:-}
trace_suffix=
[ -z "$trace" ] || trace_suffix=_trace
work=$work_root/${name}_seed${seed}_${delays}${grade_suffix}${trace_suffix}
cache=$work_root/cache${grade_suffix}
library=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
cp "$netlist" "$work/netlist.v"

# ===========================================================================
# Bench of the grade
# ===========================================================================

# A faster grade runs a copy of the locked bench with its own HF_PERIOD and
# LIMIT_FS. The copy is made again on every run and must differ from the
# locked file in those two values only, so that the two grades never drift.
locked=tb/switch_tb.sv
bench=$locked
if [ "$grade" != hf82 ]; then
  if [ ! -f "$locked" ]; then
    echo "SWITCH FAIL: no file at $locked" >&2
    exit 1
  fi
  bench=$work/switch_tb.sv
  period_pattern='^ *localparam real HF_PERIOD *= *12\.207;$'
  limit_pattern='^ *localparam int LIMIT_FS *= *6103500;$'
  for pattern in "$period_pattern" "$limit_pattern"; do
    count=$(grep -cE "$pattern" "$locked" || true)
    if [ "$count" -ne 1 ]; then
      echo "SWITCH FAIL: $locked has $count lines like '$pattern', exactly 1 needed" >&2
      exit 1
    fi
  done
  period_line=$(grep -E "$period_pattern" "$locked")
  limit_line=$(grep -E "$limit_pattern" "$locked")
  sed -E -e "/$period_pattern/s/12\.207;\$/$hf_period;/" \
         -e "/$limit_pattern/s/6103500;\$/$limit_fs;/" "$locked" > "$bench"

  # Exactly the two lines may differ
  expected=$(printf '%s\n' "< $period_line" "> ${period_line%12.207;}$hf_period;" \
                            "< $limit_line" "> ${limit_line%6103500;}$limit_fs;" | sort)
  changes=$(diff "$locked" "$bench" | grep -E '^[<>]' | sort || true)
  if [ "$changes" != "$expected" ]; then
    diff "$locked" "$bench" | head -20 >&2 || true
    echo "SWITCH FAIL: $bench differs from $locked in other ways than HF_PERIOD $hf_period and LIMIT_FS $limit_fs" >&2
    exit 1
  fi
fi

# ===========================================================================
# Measuring points
# ===========================================================================

# The westmost and eastmost registers on the ungated core tree are picked
# from the layout, and the bench reads their clock pins through an include.
points=$work/switch_points.svh
if [ "$layout" = none ]; then
  {
    echo "localparam string WEST_NAME = \"\";"
    echo "localparam string EAST_NAME = \"\";"
    echo "wire west_clock = 1'b0;"
    echo "wire east_clock = 1'b0;"
  } > "$points"
else
  rm -f "$work/sinks.txt"
  SINKS_DB=$layout SINKS_FILE=$work/sinks.txt \
    laypnr -exit -no_init -no_splash -threads 2 -log "$work/sinks.log" \
    scripts/switch_sinks.tcl > /dev/null || {
      tail -3 "$work/sinks.log"
      echo "SWITCH FAIL: no registers picked from $layout" >&2
      exit 1
    }
  for side in west east; do
    if ! awk -v side=$side '$1 == side { found = 1 } END { exit !found }' "$work/sinks.txt"; then
      echo "SWITCH FAIL: no $side register in $work/sinks.txt" >&2
      exit 1
    fi
  done
  awk '$1 == "west" || $1 == "east" {
         printf "localparam string %s_NAME = \"%s/%s\";\n", toupper($1), $2, $3
         printf "wire %s_clock = dut.\\%s .%s;\n", $1, $2, $3
       }' "$work/sinks.txt" > "$points"
fi

{
  echo "-DUNIT_DELAY=$unit_delay"
  [[ "$delays" == sdf_* ]] || echo "-DFUNCTIONAL"
  echo "-v $library/primitives.v"
  echo "-v $library/sky130_fd_sc_hd.v"
  ls tb/models/*.v
  echo "+incdir+$work"
  echo "$work/netlist.v"
  echo "$bench"
  [ -z "$trace" ] || echo "$trace"
} > "$work/files.f"

# A trace file holds module switch_trace, a second top that only watches
# the bench
tops=(--top switch_tb)
[ -z "$trace" ] || tops+=(--top switch_trace "+trace_vcd=$work/trace.vcd")

if [[ "$delays" == sdf_* ]]; then
  timing=(-sdf "typ:switch_tb.dut=$sdf" -sdf_mtm typ -tchk_report "$work/timing_checks.txt")
fi

# ===========================================================================
# Run
# ===========================================================================

log=$work/switch.log
echo "netlist $netlist"
echo "sha256  $(sha256sum "$work/netlist.v" | cut -d' ' -f1)"
echo "layout  $layout"
echo "grade   $grade, ref_hf $hf_period ns, limit $limit ns"
echo "bench   $bench"
[[ "$delays" != sdf_* ]] || echo "sdf     $sdf"
[ "$layout" = none ] || sed 's/^/sinks   /' "$work/sinks.txt"
status=0
start=$(date +%s.%N)
poppy sim -f "$work/files.f" "${tops[@]}" --timescale 1ns/1ps "${timing[@]}" \
  --seed "$seed" --threads 4 --build-threads 4 --cache "$cache" \
  "+seed=$seed" "+cells=$cells" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

if [ "$status" -ne 0 ]; then
  grep -v 'warning:' "$log" | tail -n 5
fi
grep -E '^\[sdf\]' "$log" | cut -c1-200 || true
if [ -f "$work/timing_checks.txt" ]; then
  unit=$(grep -oE '^\[tchk\].*unit 1(fs|ps)' "$log" | grep -oE '(fs|ps)$' || echo fs)
  awk -F'\t' -v scale="$([ "$unit" = ps ] && echo 1e3 || echo 1e6)" '
    NR > 1 {
      total++
      if ($2 ~ /sync[^.]*\.first/) {
        first++
      } else {
        if (++other <= 5) printf "timing check %s on %s at %.3f ns\n", $4, $2, $1 / scale
        if ($1 / scale > last) last = $1 / scale
      }
    }
    END {
      printf "timing checks %d violations, %d on synchronizer first stages, %d elsewhere", total, first, other
      if (other) printf ", the last at %.3f ns", last
      printf "\n"
    }
  ' "$work/timing_checks.txt"
fi
grep -E '^ERROR' "$log" | head -20 || true
grep -E '^SWITCH ' "$log" | grep -vE '^SWITCH (PASS|FAIL)$' || true
printf 'run time %.1f s, poppy exit %d, log in %s\n' "$seconds" "$status" "$log"

# ===========================================================================
# Verdict
# ===========================================================================

# The figures are checked again here, so that a run that stopped early or
# printed nothing cannot pass.
field() {
  awk -v key="$1" 'index($0, "SWITCH " key " ") == 1 { sub("SWITCH " key " *", ""); print $1; found = 1 }
                   END { if (!found) print "none" }' "$log"
}

# The shortest pulse of a kind at a point, inside or outside the switches
pulse_part() {
  awk -v key="$1" -v part="$2" 'index($0, "SWITCH " key " ") == 1 {
         for (i = 1; i < NF; i++) if ($i == part) { value = $(i + 1); sub(",", "", value) }
       }
       END { print (value == "" ? "none" : value) }' "$log"
}

at_least() {
  [[ "$1" =~ ^[0-9]+$ ]] && [ "$1" -ge "$2" ]
}

short() {
  ! awk -v width="$1" -v limit="$limit" 'BEGIN { exit !(width ~ /^[0-9.]+$/ && width + 0 >= limit) }'
}

reasons=()
[ "$status" -eq 0 ] || reasons+=("poppy exit $status")
[ "$(grep -c '^SWITCH PASS$' "$log")" -eq 1 ] || reasons+=("the bench did not pass")

# Grade as run
bench_limit=$(field limit)
[ "$bench_limit" = "$limit" ] || reasons+=("the bench ran with a limit of $bench_limit ns, grade $grade needs $limit ns")
source_times=$(awk 'index($0, "SWITCH source ref_hf ") == 1 {
                      line = ""
                      for (i = 4; i <= NF; i++) if ($i ~ /^[0-9]+\.[0-9]+,?$/) line = line " " $i
                      sub(/^ /, "", line); gsub(/,/, "", line); print line; found = 1
                    }
                    END { if (!found) print "none" }' "$log")
if ! awk -v half="$limit" -v jitter=0.01 -v times="$source_times" 'BEGIN {
       if (split(times, value, " ") != 4) exit 1
       for (i = 1; i <= 4; i++)
         if (value[i] + 0 < half - 0.0001 || value[i] + 0 > half * (1 + jitter) + 0.0001) exit 1
     }'; then
  reasons+=("ref_hf high and low times ($source_times) do not fit half of $hf_period ns")
fi
to_lf=$(field "switches HF to LF")
to_hf=$(field "switches LF to HF")
at_least "$to_lf" 20 && at_least "$to_hf" 20 || reasons+=("$to_lf switches to LF and $to_hf to HF, 20 each way needed")

if [[ "$delays" == sdf_* ]]; then
  sdf_line=$(grep -E '^\[sdf\]' "$log" || true)
  if ! [[ "$sdf_line" =~ "(0 not found, 0 CELLTYPE mismatch)" && "$sdf_line" =~ "parse errors 0" ]]; then
    reasons+=("the SDF was not annotated in full")
  fi
fi

point_keys=(root)
[ "$layout" = none ] || point_keys+=(west east)
for point in "${point_keys[@]}"; do
  at_least "$(field "$point high times")" 1 && at_least "$(field "$point low times")" 1 \
    || reasons+=("no high or low time measured at $point")
  for kind in high low; do
    width=$(field "$point shortest $kind")
    short "$width" || continue
    steady=$(pulse_part "$point shortest $kind" steady)
    switching=$(pulse_part "$point shortest $kind" switches)
    cause="cause unknown"
    if [ "$switching" != none ] && awk -v a="$switching" -v b="$steady" 'BEGIN { exit !(b == "none" || a + 0 < b - 0.010) }'; then
      cause="a runt in a switch, $switching ns against $steady ns in steady running"
    elif [ "$steady" != none ] && short "$steady"; then
      cause="duty-cycle distortion, steady $kind times already down to $steady ns"
    fi
    reasons+=("$point shortest $kind $width ns against $limit ns, $cause")
  done
done

if [ "${#reasons[@]}" -ne 0 ]; then
  for reason in "${reasons[@]}"; do
    echo "SWITCH FAIL: $reason"
  done
  exit 1
fi
echo "SWITCH PASS"
