#!/bin/bash
# usage: model/run.sh [build folder], default build/model under the repository root
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$model_dir")
build=${1:-$root/build/model}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (the model check needs the rumur package and gcc)" >&2
    exit 2
  fi
done

mkdir -p "$build"
status=0

for name in messages pipeline; do
  rumur --threads 4 --deadlock-detection stuck --max-errors 1 \
    "$model_dir/$name.m" --output "$build/$name.c"
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

  # a model that runs past five minutes counts as a failure
  start=$(date +%s)
  set +e
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 || true)
  if [ "$code" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model $name: pass, $states, ${seconds} s"
  else
    echo "model $name: FAIL (exit $code), $states, ${seconds} s, see $build/$name.log"
    status=1
  fi
done

exit $status
