#!/bin/bash
set -euo pipefail

commit=2bc98dd
root=$(git rev-parse --show-toplevel)
out=${1:-$root/sim/formal/node_queue/obr_node_queue_ref.sv}

# The header line of the old file gives way to one that names the commit.
{
  echo "// obr_node_queue as of commit $commit, kept as the reference of the search equivalence proof and written by make_ref.sh."
  git -C "$root" show "$commit:rtl/part/obr_node_queue.sv" | sed -e '1d' -e 's/^module obr_node_queue #($/module obr_node_queue_ref #(/'
} > "$out"

if [ "$(grep -c '^module ' "$out")" -ne 1 ] || ! grep -q '^module obr_node_queue_ref #($' "$out"; then
  echo "make_ref: the module of $commit was not renamed in $out"
  exit 1
fi
