#!/bin/bash
set -euo pipefail

out=$(realpath -m "$1")
proof=sim/formal/node_queue

rm -rf "$out"
mkdir -p "$out/src/rtl/part" "$out/src/$proof"

# The reference must be exactly what make_ref.sh writes from its commit.
"$proof/make_ref.sh" "$out/reference.sv"
if ! cmp -s "$out/reference.sv" "$proof/obr_node_queue_ref.sv"; then
  echo "FORMAL FAIL node_queue: $proof/obr_node_queue_ref.sv differs from what make_ref.sh writes"
  exit 1
fi

# SOURCE COPY
# sby takes its file paths from the working directory, so the copy keeps the
# layout of the checkout and sby runs inside it.
cp rtl/part/obr_node_queue.sv "$out/src/rtl/part/"
cp "$proof/obr_node_queue_ref.sv" "$proof/node_queue_equiv.sv" "$proof/node_queue_equiv.sby" "$out/src/$proof/"

# The self-test deletes one line, given by its text without indentation, from
# the copy of obr_node_queue.
if [ -n "${FORMAL_DROP:-}" ]; then
  target="$out/src/rtl/part/obr_node_queue.sv"
  before=$(wc -l < "$target")
  awk -v text="$FORMAL_DROP" '{ line = $0; gsub(/^[ \t]+|[ \t]+$/, "", line); if (line != text) print }' \
    "$target" > "$out/dropped.sv"
  mv "$out/dropped.sv" "$target"
  after=$(wc -l < "$target")
  if [ $((before - after)) -ne 1 ]; then
    echo "FORMAL FAIL node_queue: '$FORMAL_DROP' matched $((before - after)) lines of obr_node_queue.sv, not one"
    exit 1
  fi
  echo "FORMAL node_queue: line '$FORMAL_DROP' deleted from obr_node_queue.sv"
fi

# PROOF
# Only PASS passes. A failed base case, an undecided induction (UNKNOWN), an
# error or a time-out fails.
status=0
(cd "$out/src" && timeout 1800 sby -f -d "$out/proof" "$proof/node_queue_equiv.sby") > "$out/sby.log" 2>&1 || status=$?
grep -E '\] summary: |\] DONE ' "$out/sby.log" | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] //' || true
verdict=$(sed -n 's/.*\] DONE (\([A-Z]*\), rc=.*/\1/p' "$out/sby.log" | tail -1)
if [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
  echo "FORMAL PASS node_queue: search and queue outputs equal to the reference in every cycle after reset"
else
  echo "FORMAL FAIL node_queue: sby reports ${verdict:-no verdict}, status $status (log in $out/sby.log)"
  exit 1
fi
