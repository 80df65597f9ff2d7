#!/bin/sh
# usage: scripts/run_decode_tb.sh [verilator|icarus] [plusargs...]
set -e
cd "$(dirname "$0")/.."
simulator=${1:-verilator}
[ $# -gt 0 ] && shift
out=build/decode/tb
mkdir -p $out

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="rtl/itd_pkg.sv $cells rtl/itd_clock_gate.sv rtl/itd_compress.sv rtl/itd_square.sv rtl/itd_rotation.sv rtl/itd_mul24.sv rtl/itd_round.sv rtl/itd_recip.sv rtl/itd_decode.sv tb/itd_decode_tb.sv"

if [ "$simulator" = icarus ]; then
  iverilog -g2012 -o $out/itd_decode_tb.vvp -s itd_decode_tb $sources
  vvp -n $out/itd_decode_tb.vvp "$@" | tee $out/icarus.log
  grep -q "^BENCH PASS" $out/icarus.log
else
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module itd_decode_tb -Mdir $out/obj $sources > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }
  python3 model/itd_model.py random $out/random.hex 1000 5 > /dev/null
  for args in "+seed=1" "+seed=2 +gap=0 +hold=0" "+seed=3 +gap=2 +hold=20" "+seed=4 +gap=12 +hold=3 +passes=2" \
              "+seed=5 +gap=3 +hold=3 +records=$out/random.hex" "$*"; do
    [ -z "$args" ] && continue
    echo "run: $args"
    $out/obj/Vitd_decode_tb $args | tee $out/run.log | grep -v "^  word"
    grep -q "^BENCH PASS" $out/run.log
  done
fi
