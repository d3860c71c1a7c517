#!/bin/bash
set -euo pipefail

level=$1  # obr_part or obr_top
out=$2
part_odb=$SCAN_PART_ODB
top_odb=$SCAN_TOP_ODB
flow_home=${FLOW_HOME:-/opt/orfs/flow}

rm -rf "$out"
mkdir -p "$out"

# DATABASES
for odb in "$part_odb" $([ "$level" = obr_top ] && echo "$top_odb"); do
  if [ ! -s "$odb" ]; then
    echo "SCAN FAIL $level: no database at $odb, so nothing was simulated"
    exit 1
  fi
done

# NETLISTS
write_netlist() {
  if ! SCAN_ODB=$1 SCAN_NETLIST=$2 openroad -no_init -no_splash -threads 4 -exit sim/scan/write_netlist.tcl \
       > "$3" 2>&1 || [ ! -s "$2" ]; then
    tail -5 "$3"
    echo "SCAN FAIL $level: no netlist written from $1 (log in $3)"
    exit 1
  fi
}
write_netlist "$part_odb" "$out/obr_part.v" "$out/netlist_part.log"
netlists=("$out/obr_part.v")
if [ "$level" = obr_top ]; then
  SCAN_SWAP_SI=0 write_netlist "$top_odb" "$out/obr_top.v" "$out/netlist_top.log"
  netlists+=("$out/obr_top.v")
fi
grep -h 'swapped' "$out"/netlist_*.log || true

scan_flops() {
  awk '$1 ~ /^SDFH/ { count++ } END { print count + 0 }' "$1"
}
part_flops=$(scan_flops "$out/obr_part.v")
echo "SCAN $level: $part_flops scan flops in the obr_part netlist from $part_odb"
if [ "$level" = obr_top ]; then
  top_flops=$(scan_flops "$out/obr_top.v")
  echo "SCAN $level: $top_flops scan flops in the obr_top netlist from $top_odb"
fi

# CELL MODELS
# read_liberty writes a model of every kit cell that has a function. The
# clock gate and the physical cells have none, and sim/scan/cells.v holds them.
libs=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*)
if ! yosys -q -p "$(for lib in $libs; do echo "read_liberty -ignore_miss_func $lib;"; done) write_verilog -noattr $out/kit_cells.v" \
     > "$out/models.log" 2>&1 || [ ! -s "$out/kit_cells.v" ]; then
  echo "SCAN FAIL $level: no cell models written from the kit's Liberty (log in $out/models.log)"
  exit 1
fi

# BUILD
# Two drivers on one net would pass in a two-state simulator, so Verilator's
# MULTIDRIVEN warning fails the run.
start=$(date +%s)
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     --top-module "${level}_scan_tb" -Mdir "$out/obj" -o scan_sim \
     "sim/scan/${level}_scan_tb.sv" sim/scan/scan_flush.sv sim/scan/cells.v "$out/kit_cells.v" \
     sim/fakeram_256x128.v sim/fakeram_256x64.v "${netlists[@]}" > "$out/build.log" 2>&1; then
  grep '^%Error' "$out/build.log" | head -20
  echo "SCAN FAIL $level: Verilator could not build the netlist simulation (log in $out/build.log)"
  exit 1
fi
echo "SCAN $level: Verilator build took $(($(date +%s) - start)) s"
if grep -q '^%Warning-MULTIDRIVEN' "$out/build.log"; then
  grep '^%Warning-MULTIDRIVEN' "$out/build.log" | head -20
  echo "SCAN FAIL $level: nets with more than one driver in the netlist (log in $out/build.log)"
  exit 1
fi

# SHIFT
if [ "$level" = obr_part ]; then
  runs=("+scan_flops=$part_flops")
else
  runs=("+part_flops=$part_flops +top_flops=$top_flops +rail=on" "+part_flops=$part_flops +top_flops=$top_flops +rail=off")
fi
status=0
index=0
for plusargs in "${runs[@]}"; do
  log=$out/shift_$index.log
  start=$(date +%s)
  read -ra arguments <<< "$plusargs"
  timeout 1800 "$out/obj/scan_sim" "${arguments[@]}" > "$log" 2>&1 || true
  grep '^SCAN' "$log" || true
  echo "SCAN $level: shift run took $(($(date +%s) - start)) s"
  if grep -q '^SCAN FAIL' "$log" || ! grep -q "^SCAN PASS $level" "$log"; then
    echo "SCAN FAIL $level (log in $log)"
    status=1
  fi
  index=$((index + 1))
done
exit $status
