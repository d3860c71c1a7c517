#!/usr/bin/env bash
# Counts the top's reset register copies in a netlist: five regional copies
# and two registers in each of the eight taps must survive synthesis.
set -euo pipefail
netlist=$1
[ -s "$netlist" ] || { echo "FAIL reset copies: no netlist at $netlist"; exit 1; }

regional=$(grep -cE '^\s*\S+\s+\\?u_rst_(ctrl|west|taps_west|mid|east)\.u_flop\b' "$netlist" || true)
taps=$(grep -cE '^\s*\S+\s+\\?g_venue\[[0-7]\]\.u_tap\.u_(part_rst|live)\.u_flop\b' "$netlist" || true)

if [ "$regional" -ne 5 ] || [ "$taps" -ne 16 ]; then
  echo "FAIL reset copies: $regional regional copies (5 expected), $taps tap registers (16 expected) in $netlist"
  exit 1
fi
echo "PASS reset copies: 5 regional copies and 16 tap registers in $netlist"
