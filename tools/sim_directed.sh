#!/bin/bash
# The directed cases of tests/cases/directed in poppy.
# Usage: tools/sim_directed.sh [--damaged] [RTL_DIR]
# RTL_DIR replaces the folder of design.json's RTL files, which is the default. With --damaged each row of the
# case folder's damaged.tsv (patch, case, pattern) also runs its case on a copy of that folder with the patch
# applied, and the script fails unless the case fails there with a line that matches the pattern.
# DESIGN names another design.json, and DIRECTED_DAMAGED another table of damaged copies.
# build/directed/RUN/results.tsv gives each case's result and first failing line.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
damaged=0
if [ "${1:-}" = "--damaged" ]; then
  damaged=1
  shift
fi
rtl_dir=${1:-}
case_dir=tests/cases/directed
bench=$case_dir/directed_tb.sv
table=${DIRECTED_DAMAGED:-$case_dir/damaged.tsv}
build=$root/build/directed
cases=(held_read_reset held_read_link_down held_read_epochs request_format register_reset)
random_starts=(1 2 3)
mkdir -p "$build"
cd "$root"

# the folder of design.json's RTL files
design_rtl=$(python3 - <<'EOF'
import json
import os

files = json.load(open(os.environ.get("DESIGN", "design.json")))["files"]
print(os.path.commonpath([os.path.dirname(name) for name in files]))
EOF
)
rtl_dir=${rtl_dir:-$design_rtl}
rtl_dir=${rtl_dir%/}

# the bench's core_clk period, the first clock of design.json
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN", "design.json")))["clocks"][0]["period_ns"])')

# the kit cells of the RTL, as the four-state run models them
sed -n '/^module /,/^endmodule/p' tools/sim_four_state.sh > "$build/kit_cells.v"

# file list of the RTL in $1 for the run folder $2
write_files() {
  python3 - "$1" "$2" "$build/kit_cells.v" "$bench" <<'EOF'
import glob
import json
import os
import sys

rtl_dir, run_dir, cells, bench = sys.argv[1:]
design = json.load(open(os.environ.get("DESIGN", "design.json")))
folder = os.path.commonpath([os.path.dirname(entry) for entry in design["files"]])
files = [os.path.join(rtl_dir, os.path.relpath(entry, folder)) for entry in design["files"]]
files += sorted(glob.glob("sim/models/*.v")) + [cells, bench]
open(os.path.join(run_dir, "files.f"), "w").write("\n".join(files) + "\n")
EOF
}

# One case in the run folder $1, named $2, with a random start $3 for register_reset; sets result, first,
# seconds and log. The run folder's cache keeps the compiled design between its cases.
run_case() {
  local run_dir=$1
  local name=$2
  local start=${3:-}
  local label=$name
  local options=()
  local status=0
  local begin=$EPOCHREALTIME
  if [ -n "$start" ]; then
    label="${name}_start$start"
    options=(--two-state=random:"$start" --two-state-module pascoite_ntb)
  fi
  log="$run_dir/$label.log"
  poppy sim -f "$run_dir/files.f" --top directed_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 \
    --cache "$run_dir/cache" "${options[@]}" +case="$name" +period_ns="$period" > "$log" 2>&1 || status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $begin }")
  first=$(grep -m 1 -E 'DIRECTED FAIL|ERROR|Error|Assertion|assertion' "$log" || true)
  result=PASS
  if [ "$status" -ne 0 ] || [ -n "$first" ] || ! grep -q "^DIRECTED PASS $name\$" "$log"; then
    result=FAIL
    first=${first:-exit $status, no result line}
  fi
}

# every case, register_reset from each random start, on the RTL in $1; results in the run folder $2
run_all() {
  local dir=$1
  local run_dir=$2
  local only=${3:-}
  local name
  local start
  local label
  mkdir -p "$run_dir"
  write_files "$dir" "$run_dir"
  printf 'case\tresult\tfirst failure\n' > "$run_dir/results.tsv"
  for name in "${cases[@]}"; do
    if [ -n "$only" ] && [ "$name" != "$only" ]; then
      continue
    fi
    local starts=("")
    if [ "$name" = register_reset ]; then
      starts=("${random_starts[@]}")
    fi
    for start in "${starts[@]}"; do
      run_case "$run_dir" "$name" "$start"
      label=$name${start:+ (start $start)}
      printf '%s\t%s\t%s\n' "$label" "$result" "$first" >> "$run_dir/results.tsv"
      if [ "$result" = PASS ]; then
        echo "$label on $dir: PASS in $seconds s"
      else
        echo "$label on $dir: FAIL in $seconds s: $first"
      fi
    done
  done
}

failed=0
run=$(sed 's|^build/directed/||; s|/|_|g' <<< "$rtl_dir")
run_all "$rtl_dir" "$build/$run"
if grep -q $'\tFAIL\t' "$build/$run/results.tsv"; then
  failed=1
fi

if [ "$damaged" -eq 1 ]; then
  if [ ! -f "$table" ]; then
    echo "damaged copies: no table $table"
    failed=1
  else
    while IFS=$'\t' read -r patch_file name pattern; do
      if [ -z "$patch_file" ] || [ "$patch_file" = patch ]; then
        continue
      fi
      if [ ! -f "$(dirname "$table")/$patch_file" ]; then
        echo "$patch_file: no such patch beside $table"
        failed=1
        continue
      fi
      copy="${build#"$root"/}/damaged_${patch_file%.patch}"
      rm -rf "$copy"
      mkdir -p "$copy"
      cp -r "$rtl_dir" "$copy/rtl"
      if ! patch -s -d "$copy" -p1 < "$(dirname "$table")/$patch_file"; then
        echo "$patch_file: does not apply to $rtl_dir"
        failed=1
        continue
      fi
      run_all "$copy/rtl" "$copy" "$name"
      if ! tail -n +2 "$copy/results.tsv" | grep -q .; then
        echo "$patch_file: no case $name"
        failed=1
      elif grep -q $'\tPASS\t' "$copy/results.tsv"; then
        echo "$patch_file: $name passes on the damaged copy"
        failed=1
      elif [ "$(grep -l -E -e "$pattern" "$copy"/*.log | wc -l)" -ne "$(tail -n +2 "$copy/results.tsv" | wc -l)" ]; then
        echo "$patch_file: $name fails on the damaged copy, but not in every run with a line that matches '$pattern'"
        failed=1
      else
        echo "$patch_file: $name fails on the damaged copy as it must"
      fi
    done < "$table"
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "directed cases FAILED, logs in $build"
  exit 1
fi
echo "directed cases passed"
