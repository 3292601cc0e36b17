#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# rtl_mutants.sh  Hand-written RTL mutants against the benches in poppy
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
# file list, bench top, runs and any fault of the entry, tab-separated. The
# system bench reads files.f, and a unit bench the copy of its own list.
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

# Entries. A start line before the first mutant sets the start state of
# the design's registers for the whole list.
entries = []
keys = ("mutant", "file", "search", "replace", "bench", "top", "runs", "equivalent")
start = None
for number, line in enumerate(open(list_file), 1):
    line = line.rstrip("\n")
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    match = re.match(r"(\S+)(?:\s+(.*?))?\s*$", line)
    key, value = match.group(1), match.group(2) or ""
    if key == "start" and not entries:
        if start is not None:
            sys.exit(f"{list_file}:{number}: second start line")
        if value != "zero":
            sys.exit(f"{list_file}:{number}: start '{value}' is not known, only zero is")
        start = value
        continue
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


# Unit benches, by the path of their file list. Comment lines are left
# out, options pass through, and every other line names a file.
unit_benches = {}


def read_unit_bench(path):
    if path in unit_benches:
        return unit_benches[path]
    unit = {"id": re.sub(r"\.f$", "", os.path.basename(path)), "lines": [], "faults": []}
    unit_benches[path] = unit
    if not path.endswith(".f"):
        unit["faults"].append(f"bench {path} is not a file list (.f)")
    elif not os.path.isfile(path):
        unit["faults"].append(f"no bench file list at {path}")
    else:
        for line in open(path):
            line = line.strip()
            if not line or line.startswith("//") or line.startswith("#"):
                continue
            if not line.startswith(("-", "+")) and not os.path.isfile(line):
                unit["faults"].append(f"{path} names {line}, which is missing")
            unit["lines"].append(line)
    for other, known in unit_benches.items():
        if other != path and known["id"] == unit["id"]:
            unit["faults"].append(f"bench {path} has the same name as {other}")
    return unit


def write_unit_list(folder, unit):
    with open(os.path.join(folder, unit["id"] + ".f"), "w") as files:
        for line in unit["lines"]:
            files.write((os.path.join(folder, line) if line.startswith("rtl/") else line) + "\n")


def copy_rtl(folder, unit=None):
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    with open(os.path.join(folder, "files.f"), "w") as files:
        files.write(f"-DFUNCTIONAL\n-DUNIT_DELAY=\n-v {cells}/primitives.v\n-v {cells}/sky130_fd_sc_hd.v\n")
        for name in design["files"]:
            files.write((os.path.join(folder, name) if name.startswith("rtl/") else name) + "\n")
        for name in sorted(glob.glob("tb/models/*.v")) + bench["files"]:
            files.write(name + "\n")
    if unit:
        write_unit_list(folder, unit)


def defines_top(path):
    if not os.path.isfile(path):
        return False
    return re.search(r"^\s*module\s+" + re.escape(design["top"]) + r"\b", open(path).read(), re.M) is not None


original = os.path.join(work, "original")
copy_rtl(original)
with open(os.path.join(work, "start.txt"), "w") as state:
    state.write((start or "unknown") + "\n")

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
    target = entry.get("file", "")
    if "file" in entry and target not in design["files"]:
        faults.append(f"{target} is not an RTL file of {design_file}")

    # A unit bench takes its runs as plusargs, the system bench by test name
    unit = None
    if "bench" in entry:
        unit = read_unit_bench(entry["bench"])
        faults.extend(unit["faults"])
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", entry.get("top", "")):
            faults.append("a unit bench needs its top module as one word")
        if "file" in entry and not unit["faults"] and target not in unit["lines"]:
            faults.append(f"{target} is not a source of {entry['bench']}")
        for test in tests:
            if not re.fullmatch(r"\+\S+", test):
                faults.append(f"run {test} of a unit bench is not a plusarg")
    elif "top" in entry:
        faults.append("top without bench")
    else:
        for test in tests:
            if test not in runs:
                faults.append(f"no bench run {test} in {design_file}")

    # poppy ignores a two-state module that no source defines, and the run
    # would then start from X without a word
    if start == "zero":
        sources = unit["lines"] if unit else design["files"]
        if not any(defines_top(line) for line in sources if not line.startswith(("-", "+"))):
            faults.append(f"start zero, but no source of the bench defines module {design['top']}")

    # The edit must change the file, at exactly one place
    if not faults:
        if entry["search"] == entry["replace"]:
            faults.append("the edit changes nothing")
        elif not entry["search"]:
            faults.append("empty search text")
        else:
            folder = os.path.join(work, "mutants", name)
            copy_rtl(folder, unit)
            path = os.path.join(folder, target)
            text = open(path).read()
            count = text.count(entry["search"])
            if count != 1:
                faults.append(f"the search text matches {count} times in {target}")
            else:
                with open(path, "w") as mutant:
                    mutant.write(text.replace(entry["search"], entry["replace"]))

    kind = "equivalent" if "equivalent" in entry else "kill"
    if unit is None:
        files, top = "files.f", bench["top"]
        plusargs = ";".join(runs.get(test, test) for test in tests)
    elif unit["faults"] or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", entry.get("top", "")):
        files, top, plusargs = "", "", ""
    else:
        if not os.path.exists(os.path.join(original, unit["id"] + ".f")):
            write_unit_list(original, unit)
        files, top = unit["id"] + ".f", entry.get("top", "")
        plusargs = ";".join(tests)
    # read splits at runs of tabs, so an empty field is written as "-"
    print("\t".join([name, kind, files or "-", top or "-", plusargs or "-", "; ".join(faults)]))
PY

# ===========================================================================
# Runs
# ===========================================================================

timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# Start zero runs every instance of the design's top module in two states
# from 0, so that registers and memories without a reset start at 0 and not
# at X. The fast form is used because the plain one took six times as long
# on the first and last element bench (12.2 s against 2.0 s).
start_options=()
if [ "$(cat "$work/start.txt")" = zero ]; then
  design_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
  start_options=(--two-state=0 --two-state-module "$design_top" --two-state-fast)
fi

# One bench run: pass, killed or error, then a tab and the message. A unit
# bench has a log and cache of its own name, and no clock period.
run() {
  local folder=$1 files=$2 top=$3 plusargs=$4
  local name log cache status last
  local extra=(+period_ns="$period")
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$folder/$name.log
  cache=$folder/cache
  if [ "$files" != files.f ]; then
    log=$folder/${files%.f},$name.log
    cache=$folder/cache_${files%.f}
    extra=()
  fi
  status=0
  # shellcheck disable=SC2086
  timeout "$limit_seconds" poppy sim -f "$folder/$files" --top "$top" --timescale "$timescale" --threads 4 \
    --cache "$cache" $plusargs "${extra[@]}" "${start_options[@]}" < /dev/null > "$log" 2>&1 || status=$?
  last=$(grep -v '^poppy:' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf 'pass\t\n'
  elif [ "$last" = "BENCH FAIL" ]; then
    printf 'killed\t%s\n' "$(grep -m 1 '^ERROR' "$log" || echo "no ERROR line")"
  elif [ "$status" -eq 1 ] && [ "$last" = "BENCH PASS" ] && grep -q '^ERROR: .*/rtl/[a-z0-9_]*\.sv:[0-9]*: ' "$log"; then
    # An assertion of the RTL failed although the bench's own checks passed
    printf 'killed\t%s\n' "assertion $(grep -m 1 '^ERROR: .*/rtl/' "$log" | sed 's#^ERROR: .*/rtl/#rtl/#')"
  elif [ "$status" -eq 124 ]; then
    printf 'error\tno verdict after %d s, log in %s\n' "$limit_seconds" "$log"
  else
    printf 'error\tpoppy exit %d without a verdict: %s\n' "$status" \
      "$(grep -m 1 -E '^ERROR|error:' "$log" || echo "$last")"
  fi
}

faults=0
fault() {
  echo "MUTANTS FAIL: $1"
  faults=$((faults + 1))
}

# The named runs must pass on the RTL as it is, or no kill means anything
mapfile -t baseline < <(awk -F'\t' '$3 != "-" {
                           n = split($5, one, ";")
                           for (i = 1; i <= n; i++) if (one[i] ~ /^\+/) print $3 "\t" $4 "\t" one[i]
                         }' "$manifest" | sort -u)
if [ "${#baseline[@]}" -eq 0 ]; then
  echo "MUTANTS FAIL: no mutant in $list names a bench run"
  exit 1
fi
for line in "${baseline[@]}"; do
  IFS=$'\t' read -r files top plusargs <<< "$line"
  IFS=$'\t' read -r verdict message < <(run "$work/original" "$files" "$top" "$plusargs")
  if [ "$verdict" != pass ]; then
    if [ "$files" = files.f ]; then
      fault "the unchanged RTL fails $plusargs: ${message:-$verdict}"
    else
      fault "the unchanged RTL fails ${files%.f} $plusargs: ${message:-$verdict}"
    fi
  fi
done
if [ "$faults" -ne 0 ]; then
  exit 1
fi

killed=0
equivalent=0
results=$work/results.txt
: > "$results"
while IFS=$'\t' read -r name kind files top plusargs problem; do
  if [ -n "$problem" ]; then
    fault "$name: cannot run, $problem"
    continue
  fi
  outcome=survived
  detail=
  tests=
  IFS=';' read -r -a mutant_runs <<< "$plusargs"
  for one in "${mutant_runs[@]}"; do
    if [ "$files" = files.f ]; then
      test=$(echo "$one" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    else
      test="${files%.f} $one"
    fi
    tests="${tests:+$tests, }$test"
    IFS=$'\t' read -r verdict message < <(run "$work/mutants/$name" "$files" "$top" "$one")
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
