#!/bin/bash
set -euo pipefail

level=$1  # obr_part or obr_top
out=$2
bench=sim/fourstate/${level}_fourstate_tb.sv

rm -rf "$out"
mkdir -p "$out/src"

# RTL COPY
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$level.json")
cp -r rtl "$out/src/"

# A patch of the copy tries an RTL rewrite before it lands in rtl/.
if [ -n "${FOURSTATE_PATCH:-}" ]; then
  if ! patch -d "$out/src" -p1 --quiet --forward < "$FOURSTATE_PATCH"; then
    echo "FOURSTATE FAIL $level: $FOURSTATE_PATCH does not apply to the RTL"
    exit 1
  fi
  echo "FOURSTATE $level: RTL patched with $FOURSTATE_PATCH"
fi

# The self-test deletes one line, given as FILE:TEXT, from the copy.
if [ -n "${FOURSTATE_DROP:-}" ]; then
  drop_file=${FOURSTATE_DROP%%:*}
  drop_text=${FOURSTATE_DROP#*:}
  before=$(wc -l < "$out/src/$drop_file")
  grep -vxF -- "$drop_text" "$out/src/$drop_file" > "$out/dropped.sv" || true
  mv "$out/dropped.sv" "$out/src/$drop_file"
  after=$(wc -l < "$out/src/$drop_file")
  if [ $((before - after)) -ne 1 ]; then
    echo "FOURSTATE FAIL $level: '$drop_text' matched $((before - after)) lines of $drop_file, not one"
    exit 1
  fi
  echo "FOURSTATE $level: line '$drop_text' deleted from $drop_file"
fi

# COMPILE
sources=()
for file in $files; do
  sources+=("$out/src/$file")
done

if ! iverilog -g2012 -o "$out/sim.vvp" -s "${level}_fourstate_tb" "$bench" sim/fourstate/cells.v \
     sim/fakeram_256x128.v sim/fakeram_256x64.v "${sources[@]}" > "$out/compile.log" 2>&1 \
   || [ ! -s "$out/sim.vvp" ]; then
  grep -E ': (error|assert):' "$out/compile.log" | sed "s#$out/src/##" | awk -F: '!seen[$1 FS $2]++' | head -20
  echo "FOURSTATE FAIL $level: Icarus could not compile the RTL (log in $out/compile.log)"
  exit 1
fi

# SIMULATE
# A crash or a time-out leaves no verdict line, so it fails like an unknown.
status=0
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^FOURSTATE' "$out/sim.log" || true
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL $level: vvp ended with status $status (log in $out/sim.log)"
  exit 1
fi
if grep -q '^FOURSTATE \(X\|FAIL\)' "$out/sim.log" || ! grep -qx "FOURSTATE PASS $level" "$out/sim.log"; then
  echo "FOURSTATE FAIL $level (log in $out/sim.log)"
  exit 1
fi
if [ -n "${FOURSTATE_PATCH:-}" ]; then
  echo "FOURSTATE $level: passed on the RTL with $FOURSTATE_PATCH applied, not on rtl/ as it stands"
fi
