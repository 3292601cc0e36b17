#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# register_dump.sh  Register dump of the HF workload in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

# The netlist names the registers to dump. The dump is written from the
# release of rst_n to the end of the run.
netlist=${1:-build/flow/synth/umpqua_rlp.v}
work=${REGISTER_DUMP_DIR:-build/activity}
run="+test=hf_workload +seed=1"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

if ! command -v poppy > /dev/null; then
  echo "REGISTER DUMP FAIL: poppy not found" >&2
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "REGISTER DUMP FAIL: no netlist $netlist" >&2
  exit 1
fi

vcd=$(realpath -m "$work/registers.vcd")
rm -f "$vcd"
python3 runs/register_activity.py monitor --netlist "$netlist" --vcd "$vcd" \
  --out "$work/register_dump.sv"

# one field of the design description, a list printed one item a line
field() {
  python3 - "$@" <<'PY'
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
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
  echo "$work/register_dump.sv"
} > "$work/files.f"

period=$(field clocks 0 period_ns)
top=$(field bench top)
log=$work/register_dump.log
status=0
# The dump module is a second root that reaches into the bench by
# hierarchical names, so that the locked testbench stays as it is.
# shellcheck disable=SC2086
poppy sim -f "$work/files.f" --top "$top" --top register_dump --timescale 1ns/1ps \
  --threads 4 $run +period_ns="$period" > "$log" 2>&1 || status=$?

last=$(grep -v '^poppy:' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ ! -s "$vcd" ]; then
  echo "REGISTER DUMP FAIL (exit $status, '$last', log in $log)"
  exit 1
fi
echo "REGISTER DUMP PASS: $vcd, $(du -h "$vcd" | cut -f1)"
