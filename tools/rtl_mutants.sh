#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# rtl_mutants.sh  Hand-written RTL mutants against the bench in poppy
# ---------------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."

list=${1:-tests/cases/release_1_2_mutants.txt}
design=${DESIGN_JSON:-design.json}
work=${MUTANT_WORK:-build/rtl_mutants/$(basename "$list" .txt)}
limit_seconds=120

if ! command -v poppy > /dev/null; then
  echo "MUTANTS FAIL: poppy not found"
  exit 1
fi
if [ ! -f "$list" ]; then
  echo "MUTANTS FAIL: no mutant list at $list"
  exit 1
fi
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
if [ ! -f "$cells/sky130_fd_sc_hd.v" ]; then
  echo "MUTANTS FAIL: no cell models at $cells"
  exit 1
fi

# ===========================================================================
# Mutant copies
# ===========================================================================

# Each mutant gets its own copy of rtl/ with the one edit applied, and a
# file list that names it. The manifest holds a line a mutant: name, kind,
# runs and any fault of the entry, tab-separated.
rm -rf "$work"
mkdir -p "$work"
manifest=$work/manifest.tsv

python3 - "$list" "$design" "$work" "$cells" > "$manifest" <<'PY' || { echo "MUTANTS FAIL: $list could not be read"; exit 1; }
import glob
import json
import os
import re
import shutil
import sys

list_file, design_file, work, cells = sys.argv[1:]
design = json.load(open(design_file))
bench = design["bench"]
runs = {}
for plusargs in bench["plusargs"]:
    test = re.search(r"\+test=(\S+)", plusargs)
    runs[test.group(1)] = plusargs

# Entries
entries = []
keys = ("mutant", "file", "search", "replace", "runs", "equivalent")
for number, line in enumerate(open(list_file), 1):
    line = line.rstrip("\n")
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    match = re.match(r"(\S+)(?:\s+(.*?))?\s*$", line)
    key, value = match.group(1), match.group(2) or ""
    if key == "mutant":
        entries.append({"mutant": value, "faults": [], "line": number})
        continue
    if not entries:
        sys.exit(f"{list_file}:{number}: {key} before the first mutant")
    entry = entries[-1]
    if key not in keys:
        entry["faults"].append(f"line {number}: unknown key {key}")
    elif key == "equivalent":
        entry[key] = (entry.get(key, "") + " " + value).strip()
    elif key in entry:
        entry["faults"].append(f"line {number}: second {key}")
    else:
        entry[key] = value


def copy_rtl(folder):
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    with open(os.path.join(folder, "files.f"), "w") as files:
        files.write(f"-DFUNCTIONAL\n-DUNIT_DELAY=\n-v {cells}/primitives.v\n-v {cells}/sky130_fd_sc_hd.v\n")
        for name in design["files"]:
            files.write((os.path.join(folder, name) if name.startswith("rtl/") else name) + "\n")
        for name in sorted(glob.glob("tb/models/*.v")) + bench["files"]:
            files.write(name + "\n")


copy_rtl(os.path.join(work, "original"))

names = set()
for entry in entries:
    name = entry["mutant"]
    faults = entry["faults"]
    if not re.fullmatch(r"[A-Za-z0-9_]+", name):
        faults.append(f"line {entry['line']}: mutant name '{name}' is not one word")
        name = f"line_{entry['line']}"
    if name in names:
        faults.append("name used twice")
        name = f"{name}_line_{entry['line']}"
    names.add(name)
    for key in ("file", "search", "replace", "runs"):
        if key not in entry:
            faults.append(f"no {key}")
    if "equivalent" in entry and not entry["equivalent"]:
        faults.append("equivalent without a reason")
    tests = entry.get("runs", "").split()
    if "runs" in entry and not tests:
        faults.append("no runs named")
    for test in tests:
        if test not in runs:
            faults.append(f"no bench run {test} in {design_file}")
    target = entry.get("file", "")
    if "file" in entry and target not in design["files"]:
        faults.append(f"{target} is not an RTL file of {design_file}")

    # The edit must change the file, at exactly one place
    if not faults:
        if entry["search"] == entry["replace"]:
            faults.append("the edit changes nothing")
        elif not entry["search"]:
            faults.append("empty search text")
        else:
            folder = os.path.join(work, "mutants", name)
            copy_rtl(folder)
            path = os.path.join(folder, target)
            text = open(path).read()
            count = text.count(entry["search"])
            if count != 1:
                faults.append(f"the search text matches {count} times in {target}")
            else:
                with open(path, "w") as mutant:
                    mutant.write(text.replace(entry["search"], entry["replace"]))

    kind = "equivalent" if "equivalent" in entry else "kill"
    plusargs = ";".join(runs.get(test, test) for test in tests)
    print("\t".join([name, kind, plusargs, "; ".join(faults)]))
PY

# ===========================================================================
# Runs
# ===========================================================================

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# One bench run: pass, killed or error, then a tab and the message
run() {
  local folder=$1 plusargs=$2
  local name log status last
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$folder/$name.log
  status=0
  # shellcheck disable=SC2086
  timeout "$limit_seconds" poppy sim -f "$folder/files.f" --top "$top" --timescale "$timescale" --threads 4 \
    --cache "$folder/cache" $plusargs +period_ns="$period" < /dev/null > "$log" 2>&1 || status=$?
  last=$(grep -v '^poppy:' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'pass\t\n'
  elif [ "$last" = "BENCH FAIL" ]; then
    printf 'killed\t%s\n' "$(grep -m 1 '^ERROR' "$log" || echo "no ERROR line")"
  elif [ "$status" -eq 124 ]; then
    printf 'error\tno verdict after %d s, log in %s\n' "$limit_seconds" "$log"
  else
    printf 'error\tpoppy exit %d without a verdict: %s\n' "$status" \
      "$(grep -m 1 -E 'error|ERROR' "$log" || echo "$last")"
  fi
}

faults=0
fault() {
  echo "MUTANTS FAIL: $1"
  faults=$((faults + 1))
}

# The named runs must pass on the RTL as it is, or no kill means anything
mapfile -t baseline < <(cut -f3 "$manifest" | tr ';' '\n' | grep '^+' | sort -u)
if [ "${#baseline[@]}" -eq 0 ]; then
  echo "MUTANTS FAIL: no mutant in $list names a bench run"
  exit 1
fi
for plusargs in "${baseline[@]}"; do
  IFS=$'\t' read -r verdict message < <(run "$work/original" "$plusargs")
  if [ "$verdict" != pass ]; then
    fault "the unchanged RTL fails $plusargs: ${message:-$verdict}"
  fi
done
if [ "$faults" -ne 0 ]; then
  exit 1
fi

killed=0
equivalent=0
results=$work/results.txt
: > "$results"
while IFS=$'\t' read -r name kind plusargs problem; do
  if [ -n "$problem" ]; then
    fault "$name: cannot run, $problem"
    continue
  fi
  outcome=survived
  detail=
  tests=
  IFS=';' read -r -a mutant_runs <<< "$plusargs"
  for one in "${mutant_runs[@]}"; do
    test=$(echo "$one" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    tests="${tests:+$tests, }$test"
    IFS=$'\t' read -r verdict message < <(run "$work/mutants/$name" "$one")
    echo "$name $test $verdict $message" >> "$results"
    case "$verdict" in
      killed)
        [ "$outcome" = error ] || outcome=killed
        [ -n "$detail" ] || detail="$test: $message"
        ;;
      error)
        outcome=error
        detail="$test: $message"
        ;;
    esac
  done

  case "$kind/$outcome" in
    kill/killed)
      killed=$((killed + 1))
      printf '%-10s %-30s %s\n' killed "$name" "$detail"
      ;;
    equivalent/survived)
      equivalent=$((equivalent + 1))
      printf '%-10s %-30s %s\n' survived "$name" "equivalent, passes $tests"
      ;;
    */error)
      fault "$name: cannot run, $detail"
      ;;
    kill/survived)
      fault "$name: survived $tests"
      ;;
    equivalent/killed)
      fault "$name: listed as equivalent but killed, $detail"
      ;;
  esac
done < "$manifest"

# ===========================================================================
# Verdict
# ===========================================================================

total=$(wc -l < "$manifest")
if [ "$faults" -ne 0 ]; then
  echo "MUTANTS FAIL: $faults of $total mutants, results in $results"
  exit 1
fi
echo "MUTANTS PASS: $killed killed, $equivalent equivalent survived"
