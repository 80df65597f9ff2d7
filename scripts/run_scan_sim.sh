#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/run_scan_sim.sh [--shift-only] [--table FILE] [--netlist FILE] [--records FILE] RESULTS_DIR"
shift_only=0
table=
netlist=
records=tests/cases/records.hex
results=
while [ $# -gt 0 ]; do
  case $1 in
    --shift-only) shift_only=1 ;;
    --table) table=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --records) records=$2; shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) results=$1 ;;
  esac
  shift
done
if [ -z "$results" ]; then
  echo "$usage"
  exit 2
fi

fail() {
  echo "run_scan_sim: $*"
  echo "FAIL"
  exit 1
}

out=${SCAN_SIM_DIR:-build/scan-sim/run}
case $out in
  build/*) ;;
  *) fail "SCAN_SIM_DIR must lie under build/" ;;
esac
rm -rf "$out"
mkdir -p "$out"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -d "$results" ] || fail "no results folder $results"

# chain table
table=${table:-$results/scan_chains.tsv}
[ -s "$table" ] || fail "no chain table at $table"

# netlist, written from the database when the flow left none
if [ -z "$netlist" ] && [ -s "$results/6_final.v" ]; then
  netlist=$results/6_final.v
fi
if [ -z "$netlist" ]; then
  for name in 6_final.odb 3_place.odb 3_4_place_resized.odb; do
    if [ -s "$results/$name" ]; then
      database=$results/$name
      break
    fi
  done
  [ -n "${database:-}" ] || fail "no netlist and no placed database in $results"
  netlist=$out/netlist.v
  cat > "$out/write_netlist.tcl" <<EOF
read_db $database
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    set signal 0
    foreach mterm [\$master getMTerms] {
      if {[\$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!\$signal} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $netlist
EOF
  openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $database (see $out/write_netlist.log)"
  [ -s "$netlist" ] || fail "openroad wrote no netlist from $database"
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"
echo "run_scan_sim: netlist $netlist, chain table $table"

# cell models from the Liberty files of the flow
libraries=$(make --no-print-directory -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk \
  WORK_HOME="$out/orfs" print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
[ -n "$libraries" ] || fail "the flow gave no Liberty files"
commands=
for library in $libraries; do
  case $library in
    */fakeram7_*) ;;
    *) commands="$commands read_liberty -ignore_miss_func $library;" ;;
  esac
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not read the Liberty files (see $out/cells.log)"

# chain probes
awk -F '\t' -v out="$out/scan_chains.svh" '
  FNR == 1 { file++ }
  file == 1 && $0 ~ /^ *SDFH[A-Za-z0-9_]* / {
    split($0, words, " ")
    name = words[2]
    sub(/^\\/, "", name)
    flop[name] = 1
    flops++
    next
  }
  file == 2 && FNR > 1 && $6 != "lockup" {
    chain = $1 + 0
    position = $2 + 0
    name = $3
    gsub(/\\/, "", name)
    if (!(name in flop)) {
      printf "chain %d position %d: %s is not a scan flop of the netlist\n", chain, position, name
      missing++
    }
    rows[chain]++
    if (position != rows[chain]) {
      printf "chain %d: position %d out of order\n", chain, position
      missing++
    }
    instance[chain, position] = name
    parity[chain, position] = $6 + 0
    if (chain + 1 > chains) chains = chain + 1
    if (position > longest) longest = position
  }
  END {
    if (missing || chains == 0) exit 1
    printf "localparam int CHAIN_COUNT = %d;\n", chains > out
    printf "localparam int NETLIST_SCAN_FLOPS = %d;\n", flops > out
    printf "localparam int MAX_LENGTH = %d;\n", longest > out
    list = ""
    for (chain = 0; chain < chains; chain++) list = list (chain ? ", " : "") rows[chain] + 0
    printf "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '"'"'{%s};\n\n", list > out
    printf "logic [MAX_LENGTH:1] chain_state [CHAIN_COUNT];\n" > out
    printf "logic [MAX_LENGTH:1] chain_parity [CHAIN_COUNT];\n" > out
    printf "string chain_instance [CHAIN_COUNT][MAX_LENGTH + 1];\n\n" > out
    for (chain = 0; chain < chains; chain++) {
      printf "assign chain_state[%d] = {", chain > out
      if (rows[chain] < longest) printf "%d'"'"'b0,", longest - rows[chain] > out
      for (position = rows[chain]; position >= 1; position--)
        printf "\n  dut.\\%s .QN%s", instance[chain, position], (position > 1 ? "," : "") > out
      printf "};\n" > out
    }
    printf "\ninitial begin\n" > out
    for (chain = 0; chain < chains; chain++) {
      bits = ""
      for (position = longest; position >= 1; position--) bits = bits parity[chain, position] + 0
      printf "  chain_parity[%d] = %d'"'"'b%s;\n", chain, longest, bits > out
      for (position = 1; position <= rows[chain]; position++)
        printf "  chain_instance[%d][%d] = \"%s\";\n", chain, position, instance[chain, position] > out
    }
    printf "end\n" > out
  }
' "$netlist" "$table" > "$out/chains.log" || { cat "$out/chains.log"; fail "the chain table does not match the netlist"; }

# build
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module itd_scan_tb -Mdir "$out/obj" \
  +incdir+"$out" "$out/cells.v" tb/models/fakeram7_64x256.sv "$netlist" tb/itd_scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed (see $out/build.log)"; }

# run
plusargs=+records=$records
if [ $shift_only -eq 1 ]; then
  plusargs=+shift_only
elif [ ! -s "$records" ]; then
  fail "$records is missing, so the lookup cannot be checked"
fi
timeout 3600 "$out/obj/Vitd_scan_tb" $plusargs > "$out/sim.log" 2>&1
status=$?
grep -v '^- ' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^PASS' "$out/sim.log" || grep -q '^FAIL' "$out/sim.log"; then
  fail "simulation failed (see $out/sim.log)"
fi
