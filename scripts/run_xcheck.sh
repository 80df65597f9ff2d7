#!/bin/sh
# each argument replaces the rtl/ file of the same name
set -u

work=build/xcheck
mkdir -p "$work"
log="$work/xcheck.log"
icg="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

if [ ! -f "$icg" ]; then
  echo "FAIL four-state check: cell model $icg not found"
  exit 1
fi

sources="rtl/itd_pkg.sv tb/itd_xcheck_tb.sv"
for file in rtl/*.sv; do
  name=$(basename "$file")
  [ "$name" = itd_pkg.sv ] && continue
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$name" ]; then
      file=$replacement
    fi
  done
  sources="$sources $file"
done

if ! iverilog -g2012 -s itd_xcheck_tb -o "$work/xcheck.vvp" \
    $sources tb/models/fakeram7_64x256.sv "$icg" > "$log" 2>&1; then
  grep -v "sorry: ifnone" "$log" | head -20
  echo "FAIL four-state check: build failed (see $log)"
  exit 1
fi

timeout 600 vvp -n "$work/xcheck.vvp" >> "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|ERROR)|^[0-9]+ (lane|fill|ahb)" "$log" | head -20

if [ $status -ne 0 ] || ! grep -q "^PASS four-state check" "$log" || grep -q "^FAIL\|^ERROR" "$log"; then
  grep -q "^FAIL" "$log" || echo "FAIL four-state check: simulation did not report PASS, or an assertion failed (see $log)"
  exit 1
fi
exit 0
