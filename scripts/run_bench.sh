#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"
records=${RECORDS:-tests/cases/records.hex}
period=${PERIOD_NS:-0.909}

if [ ! -f "$records" ]; then
  echo "run_bench: $records not found (make it with the reference model)"
  exit 1
fi
if [ -z "${FLOW_HOME:-}" ]; then
  echo "run_bench: FLOW_HOME is not set, so the ICG cell model cannot be found"
  exit 1
fi

# build
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="rtl/itd_pkg.sv $(ls rtl/*.sv | grep -v itd_pkg.sv) tb/models/fakeram7_64x256.sv $cells tb/perthite_itd_tb.sv"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module perthite_itd_tb \
    -Mdir "$out/obj" $sources > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "run_bench: build failed"
  exit 1
fi

# runs
runs=(
  "+test=workload"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=merge"
  "+test=late_merge"
  "+test=counters"
  "+test=invalidate"
  "+test=missq_full"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=write_grant"
  "+test=starvation"
)

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/$name.log
  start=$(date +%s.%N)
  timeout 120 "$out/obj/Vperthite_itd_tb" $run +records="$records" +period_ns="$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # verilator adds its own lines, starting with "- ", after $finish
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$last"
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    failed=1
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done

if [ $failed -ne 0 ]; then
  echo "run_bench: FAIL"
  exit 1
fi
echo "run_bench: PASS"
