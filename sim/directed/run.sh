#!/bin/bash
set -euo pipefail

out=$1
shift
tests=("$@")

# The bench: obr_part_directed_tb unless DIRECTED_BENCH names another partition bench in tb/.
# DIRECTED_OPT adds Verilator options, such as -O0 for a bench whose optimized build takes minutes.
bench=${DIRECTED_BENCH:-obr_part_directed_tb}
read -r -a options <<< "${DIRECTED_OPT:-}"

rm -rf "$out"
mkdir -p "$out/src"

# RTL COPY
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/obr_part.json)
cp -r rtl "$out/src/"

# A mutant changes one line of the copy, given as FILE:LINE and the texts
# DIRECTED_OLD and DIRECTED_NEW. The old text must occur on that line exactly once.
if [ -n "${DIRECTED_MUTANT:-}" ]; then
  mutant_file=${DIRECTED_MUTANT%%:*}
  mutant_line=${DIRECTED_MUTANT#*:}
  if ! python3 - "$out/src/$mutant_file" "$mutant_line" "$DIRECTED_OLD" "$DIRECTED_NEW" <<'PY'
import sys
path, line, old, new = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
with open(path) as handle:
    lines = handle.read().split("\n")
if lines[line - 1].count(old) != 1:
    sys.exit(f"'{old}' is not on line {line} of {path} exactly once")
lines[line - 1] = lines[line - 1].replace(old, new)
with open(path, "w") as handle:
    handle.write("\n".join(lines))
PY
  then
    echo "DIRECTED FAIL: the mutant does not apply"
    exit 1
  fi
  echo "DIRECTED mutant $DIRECTED_MUTANT:"
  diff "$mutant_file" "$out/src/$mutant_file" || true
fi

# COMPILE
sources=()
for file in $files; do
  sources+=("$out/src/$file")
done

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
     "${options[@]}" -Mdir "$out/obj" --top-module "$bench" -o bench "tb/$bench.sv" \
     sim/fakeram_256x128.v sim/fakeram_256x64.v "${sources[@]}" > "$out/compile.log" 2>&1; then
  echo "DIRECTED FAIL: Verilator could not build the bench (log in $out/compile.log)"
  exit 1
fi

# SIMULATE
# A run passes on a BENCH PASS line with no BENCH FAIL, so a crash or a time-out fails.
status=0
for test in "${tests[@]}"; do
  timeout 120 "$out/obj/bench" "+test=$test" > "$out/$test.log" 2>&1 || true
  grep -E '^(BENCH FAIL|B alone|trial)' "$out/$test.log" | head -12 || true
  if grep -qx "BENCH PASS" "$out/$test.log" \
     && ! grep -q 'BENCH FAIL' "$out/$test.log"; then
    echo "DIRECTED PASS $test"
  else
    echo "DIRECTED FAIL $test (log in $out/$test.log)"
    status=1
  fi
done
exit $status
