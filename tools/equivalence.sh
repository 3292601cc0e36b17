#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equivalence.sh  Netlist against the RTL with eqcheck
# ---------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

routed=0
if [ "${1:-}" = "--routed" ]; then
  routed=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: tools/equivalence.sh [--routed] LAYOUT.odb | NETLIST.v" >&2
  exit 2
fi
candidate=$1
threads=${EQ_THREADS:-8}
budget=${EQ_BUDGET_S:-1800}
start=$(date +%s)

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs
# in its working folder, so it runs in the real folder with inputs below it.
work=$(realpath -m "${EQ_WORK:-build/eq}")
input=$work/input
rm -rf "$input"
mkdir -p "$input"

# ===========================================================================
# Libraries and ports
# ===========================================================================

libraries=$(tclsh <<'EOF'
source flow/settings.tcl
puts [join [concat $slow_lib $sram_libs] \n]
EOF
)
libraries=$(for lib in $libraries; do realpath -e "$lib"; done)

# The RTL comes from design.json, or from the file DESIGN_JSON names
design=${DESIGN_JSON:-design.json}
design_field() {
  python3 -c "import json; print($1)" < "$design"
}
top=$(design_field 'json.load(open(0))["top"]')
rtl_files=$(design_field '" ".join(json.load(open(0))["files"])')
clocks=$(design_field '", ".join(c["port"] for c in json.load(open(0))["clocks"])')
scan_outputs=scan_out

# ===========================================================================
# Candidate netlist
# ===========================================================================

case $candidate in
  *.odb)
    NETLIST_DB=$candidate NETLIST_FILE=$work/placed.v \
      laypnr -exit -no_init -no_splash -threads $threads -log "$work/netlist.log" \
      flow/netlist.tcl > /dev/null || { tail -20 "$work/netlist.log"; exit 1; }
    netlist=$work/placed.v
    ;;
  *.v)
    netlist=$candidate
    ;;
  *)
    echo "equivalence: $candidate is neither a database nor a netlist" >&2
    exit 2
    ;;
esac

# The scan stitch puts a lockup latch at each change of clock domain. It
# feeds scan data pins alone, which scan_en = 0 holds off, but a latch
# without a partner stops the paired proof, so a routed netlist is read
# with its lockup latches bypassed. The copies of the clock gates stay.
if [ $routed -eq 1 ]; then
  liberty_options=$(for lib in $libraries; do echo "--liberty $lib"; done)
  scan_options=$(for port in $scan_outputs; do echo "--scan-output $port"; done)
  python3 scripts/bypass_lockup_latches.py "$netlist" "$work/bypassed.v" $liberty_options \
    --scan-enable scan_en $scan_options --report "$work/lockup.rpt" || exit 1
  netlist=$work/bypassed.v
fi

# The scan outputs come off a copy, because the chains will drive them later
python3 - "$netlist" "$input/$top.v" $scan_outputs <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"no port {port} in {source}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\n", "", text, flags=re.M)
    if count != 1:
        sys.exit(f"no single declaration of {port} in {source}")
    text = re.sub(rf"\(\s*{port}(\[\d+\])?\s*\)", "()", text)
open(target, "w").write(text)
EOF

# ===========================================================================
# Reference
# ===========================================================================

lib_options=$(for lib in $libraries; do echo "--lib $lib"; done)
remove_options=$(for port in $scan_outputs; do echo "--remove-port $port"; done)
gatesyn ref --top "$top" $lib_options $remove_options --threads $threads \
  --findings "$input/findings.txt" -o "$input/reference.v" $rtl_files \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# ===========================================================================
# Proof
# ===========================================================================

library_list=$(for lib in $libraries; do printf "'%s', " "$lib"; done)

# The hints of synthesis guide the pairing of registers behind its clock
# gates, whose enables the job reads as the RTL's load enables. Registers
# keep their RTL names, so they are paired one to one; a free search for
# a relation between them ran out of time on the gated netlist.
hints=${EQ_HINTS:-build/flow/synth/hints}
if [ ! -f "$hints/hints.lec" ]; then
  echo "equivalence: no hints at $hints" >&2
  exit 1
fi
cp -r "$hints" "$input/hints"

# Test mode and scan shift are held off. With four clocks control_rule must
# be off, which leaves glitches and clock-domain crossings unchecked.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['input/reference.v', 'input/reference.v.boxes']
  - ['input/$top.v', 'input/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
registers: paired
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
clock_gates: as_enables
hints: ['input/hints']
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: report.json
EOF

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.log" 2>&1 || status=$?

if [ $status -eq 0 ]; then
  grep -m1 "Verdict:" "$work/eqcheck.log" | sed 's/^\(\[[^]]*\] \)*//'
else
  grep -E "Found difference|diagnosis:|Verdict:" "$work/eqcheck.log" | sed 's/^\(\[[^]]*\] \)*//' \
    | awk '!seen[$0]++' || tail -20 "$work/eqcheck.log"
fi
echo "equivalence: exit $status after $(( $(date +%s) - start )) s, log $work/eqcheck.log"
if [ $status -ne 0 ]; then
  exit 1
fi
echo "equivalence: glitches on clocks and resets and clock-domain crossings are not checked"
