#!/bin/sh
# usage: scripts/run_models.sh [model directory]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
models=${1:-$root/model}
out=$root/build/model
mkdir -p "$out"

for name in protocol pipeline; do
  rumur --threads 2 --deadlock-detection off --output "$out/$name.c" "$models/$name.m"
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c"

  # the verifier exits non-zero on any error, an unreached cover included
  status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    grep -A 3 "error trace for\|^Status" "$out/$name.log" || true
    if [ "$status" -eq 124 ]; then
      echo "$name: FAIL, over five minutes"
    else
      echo "$name: FAIL, see $out/$name.log"
    fi
    exit 1
  fi
  grep "states, .* rules fired" "$out/$name.log" | sed "s/^[[:space:]]*/$name: /"
done
