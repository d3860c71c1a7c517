#!/bin/bash
set -euo pipefail

out=$1
top_netlist=$NETSIM_TOP_NETLIST
part_netlist=$NETSIM_PART_NETLIST
case_file=$NETSIM_CASE
stdcells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$out"
mkdir -p "$out/models"

# INPUTS
for file in "$top_netlist" "$part_netlist" "$case_file" sim/fakeram_256x128.v sim/fakeram_256x64.v; do
  if [ ! -s "$file" ]; then
    echo "NETSIM FAIL obr_top: $file is missing or empty, so nothing was simulated"
    exit 1
  fi
done
rvt_models=("$stdcells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcells"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${rvt_models[@]}"; do
  if [ ! -s "$file" ]; then
    echo "NETSIM FAIL obr_top: no kit cell model at $file"
    exit 1
  fi
done
echo "NETSIM obr_top: top netlist $top_netlist ($(sha256sum < "$top_netlist" | cut -c1-12))"
echo "NETSIM obr_top: partition netlist $part_netlist ($(sha256sum < "$part_netlist" | cut -c1-12))"

# The case must be what its generator writes from the model today.
python3 sim/netsim/traffic_case.py --out "$out/case.mem" > "$out/case.log"
if ! cmp -s "$out/case.mem" "$case_file"; then
  echo "NETSIM FAIL obr_top: $case_file differs from what sim/netsim/traffic_case.py writes"
  exit 1
fi

# BAD COPY FOR THE SELF-TEST
if [ -n "${NETSIM_BYPASS:-}" ]; then
  python3 sim/netsim/bypass_clamp.py "$top_netlist" "$part_netlist" "$out/obr_top_bypassed.v" --clamp "$NETSIM_BYPASS"
  top_netlist=$out/obr_top_bypassed.v
fi

# CELL MODELS
# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have
# the same functions, so their models are the RVT files with the cell names'
# suffix changed, written into the run's folder.
for vt in L SL; do
  for file in "${rvt_models[@]}"; do
    name=$(basename "$file" | sed "s/_RVT_/_${vt}VT_/")
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$file" > "$out/models/$name"
  done
done

# PROBES
if ! python3 sim/netsim/probes.py --top "$top_netlist" --part "$part_netlist" --out "$out/probes.svh" \
     > "$out/probes.log" 2>&1; then
  cat "$out/probes.log"
  echo "NETSIM FAIL obr_top: no probes written (log in $out/probes.log)"
  exit 1
fi
cat "$out/probes.log"

# COMPILE
# The kit's models stay in the default mode without specify blocks: Icarus
# then turns the delayed signals of their timing checks into plain copies.
start=$(date +%s)
if ! iverilog -g2012 -o "$out/sim.vvp" -s obr_top_netsim_tb -I "$out" sim/netsim/obr_top_netsim_tb.sv \
     "${rvt_models[@]}" "$out"/models/*.v sim/fakeram_256x128.v sim/fakeram_256x64.v \
     "$top_netlist" "$part_netlist" > "$out/compile.log" 2>&1 || [ ! -s "$out/sim.vvp" ]; then
  grep -E 'error|Error' "$out/compile.log" | head -20 || true
  echo "NETSIM FAIL obr_top: Icarus could not compile the netlists (log in $out/compile.log)"
  exit 1
fi
echo "NETSIM obr_top: Icarus compile took $(($(date +%s) - start)) s"

# SIMULATE
# A crash or a time-out leaves no verdict line, so it fails.
start=$(date +%s)
status=0
timeout "${NETSIM_TIMEOUT:-5400}" vvp -n "$out/sim.vvp" +case="$case_file" > "$out/sim.log" 2>&1 || status=$?
grep '^NETSIM' "$out/sim.log" || true
echo "NETSIM obr_top: simulation took $(($(date +%s) - start)) s"
if [ $status -ne 0 ]; then
  echo "NETSIM FAIL obr_top: vvp ended with status $status (log in $out/sim.log)"
  exit 1
fi
if grep -q '^NETSIM \(X\|ERROR\|FAIL\)' "$out/sim.log" || ! grep -qx 'NETSIM PASS obr_top' "$out/sim.log"; then
  echo "NETSIM FAIL obr_top (log in $out/sim.log)"
  exit 1
fi
