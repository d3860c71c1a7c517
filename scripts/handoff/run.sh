#!/bin/bash
set -euo pipefail

out=$HANDOFF_OUT
part_base=$HANDOFF_PART_BASE
top_base=$HANDOFF_TOP_BASE
part_views=$HANDOFF_PART_VIEWS
threads=${HANDOFF_THREADS:-2}
python=${PYTHON_EXE:-python3}

fail() {
  echo "HANDOFF FAIL: $1"
  exit 1
}

need() {
  [ -s "$1" ] || fail "$2 is missing: no file at $1"
}

# INPUTS
need "$top_base/6_final.odb" "the top's final database"
need "$top_base/6_final.gds" "the top's merged GDS"
need "$top_base/6_final.v" "the top's final netlist"
need "$part_base/6_final.odb" "the partition's final database"
need "$part_base/6_final.v" "the partition's final netlist"
need "$part_views/obr_part.lef" "the partition's LEF abstract (make part-abstract)"
for corner in slow typical fast; do
  need "$part_views/obr_part_$corner.lib" "the partition's $corner Liberty view (make part-abstract)"
  variable=HANDOFF_LIBS_$corner
  [ -n "${!variable:-}" ] || fail "no kit Liberty files are named for the $corner corner ($variable)"
  for lib in ${!variable}; do
    need "$lib" "a kit Liberty file of the $corner corner"
  done
done
for file in flow/constraints/obr_part.sdc flow/constraints/obr_part_shift.sdc flow/constraints/obr_top.sdc \
            flow/constraints/obr_top_shift.sdc flow/obr_top.upf; do
  need "$file" "a constraint or power intent file"
done

# A view or GDS older than the database it comes from belongs to an earlier layout.
newer() {
  [ ! "$1" -ot "$2" ] || fail "$1 is older than $2, so it belongs to an earlier layout"
}
newer "$top_base/6_final.gds" "$top_base/6_final.odb"
newer "$part_views/obr_part.lef" "$part_base/6_final.odb"
for corner in slow typical fast; do
  newer "$part_views/obr_part_$corner.lib" "$part_base/6_final.odb"
done

# PARASITICS
# Sign-off's extraction is taken where its run read the same netlist as the
# final database holds now, and the flow's own extraction otherwise.
declare -A spef
pick_spef() {
  local level=$1 base=$2 signoff=$3
  if [ -s "$signoff/layout/final.v" ] && cmp -s "$signoff/layout/final.v" "$base/6_final.v" \
     && [ -s "$signoff/parasitics/SS.spef" ] && [ -s "$signoff/parasitics/TT.spef" ] && [ -s "$signoff/parasitics/FF.spef" ]; then
    spef[$level,slow]=$signoff/parasitics/SS.spef
    spef[$level,typical]=$signoff/parasitics/TT.spef
    spef[$level,fast]=$signoff/parasitics/FF.spef
    echo "HANDOFF $level: SPEF from sign-off's extraction in $signoff/parasitics"
  else
    need "$base/6_final.spef" "the $level SPEF (no sign-off extraction of this netlist either)"
    for corner in slow typical fast; do
      spef[$level,$corner]=$base/6_final.spef
    done
    echo "HANDOFF $level: no sign-off extraction of this netlist, SPEF from the flow's $base/6_final.spef for every corner"
  fi
}
pick_spef obr_part "$part_base" "$HANDOFF_PART_SIGNOFF"
pick_spef obr_top "$top_base" "$HANDOFF_TOP_SIGNOFF"

rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,upf,logs}
commands=$out/logs/commands.txt
: > "$commands"

record() {
  printf '%s\t%s\n' "$1" "$2" >> "$commands"
}

copy() {
  cp "$1" "$out/$2"
  record "$2" "cp $1"
}

# GDS
copy "$top_base/6_final.gds" gds/obr_top.gds
"$python" scripts/handoff/gds_check.py "$out/gds/obr_top.gds" || fail "the top's GDS is not merged as it must be"

# PARTITION VIEWS
copy "$part_views/obr_part.lef" lef/obr_part.lef
for corner in slow typical fast; do
  copy "$part_views/obr_part_$corner.lib" "lib/obr_part_$corner.lib"
done

# NETLISTS AND PARASITICS
copy "$part_base/6_final.v" netlist/obr_part.v
copy "$top_base/6_final.v" netlist/obr_top.v
for level in obr_part obr_top; do
  for corner in slow typical fast; do
    copy "${spef[$level,$corner]}" "spef/${level}_$corner.spef"
  done
done

# CONSTRAINTS AND POWER INTENT
for mode in obr_part obr_part_shift obr_top obr_top_shift; do
  copy "flow/constraints/$mode.sdc" "sdc/$mode.sdc"
done
copy flow/obr_top.upf upf/obr_top.upf

# TOP VIEWS
# One session for each corner, because with several corners loaded the fast
# view takes the slow clock-to-output. The slow session also writes the LEF.
for corner in slow typical fast; do
  variable=HANDOFF_LIBS_$corner
  lef=""
  [ "$corner" = slow ] && lef=$out/lef/obr_top.lef
  log=$out/logs/obr_top_$corner.log
  start=$(date +%s)
  if ! HANDOFF_CORNER=$corner HANDOFF_TOP_ODB="$top_base/6_final.odb" HANDOFF_SPEF="${spef[obr_top,$corner]}" \
       HANDOFF_LIBS="${!variable} $out/lib/obr_part_$corner.lib" HANDOFF_SDC=flow/constraints/obr_top.sdc \
       HANDOFF_SDC_COPY="$out/logs/obr_top_views_$corner.sdc" HANDOFF_LIB="$out/lib/obr_top_$corner.lib" \
       HANDOFF_LEF="$lef" openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff/top_view.tcl \
       > "$log" 2>&1; then
    grep -E '^(\[ERROR|Error|HANDOFF)' "$log" | head -10 || true
    fail "the top's $corner views were not written (log in $log)"
  fi
  grep -q "^HANDOFF views of corner $corner written" "$log" || fail "the $corner session did not finish (log in $log)"
  need "$out/lib/obr_top_$corner.lib" "the top's $corner Liberty view"
  command="openroad -threads $threads -exit scripts/handoff/top_view.tcl, corner $corner, $top_base/6_final.odb, ${spef[obr_top,$corner]}"
  record "lib/obr_top_$corner.lib" "$command"
  if [ -n "$lef" ]; then
    need "$lef" "the top's LEF abstract"
    record lef/obr_top.lef "$command"
  fi
  echo "HANDOFF obr_top: $corner views written in $(($(date +%s) - start)) s"
done

# MANIFEST
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain --untracked-files=no | wc -l)
{
  echo "Nyons-OBR hand-off views"
  echo "commit $commit$([ "$changes" -ne 0 ] && echo ", with $changes tracked files changed and not committed")"
  echo "written $(date -u '+%Y-%m-%d %H:%M UTC') by make handoff"
  echo "SPEF corners: slow is SS, typical TT, fast FF; Liberty corners as the kit's SS, TT and FF libraries"
  echo
  printf '%-28s %12s  %-64s  %s\n' file bytes sha256 command
  sort "$commands" | while IFS=$'\t' read -r file command; do
    printf '%-28s %12d  %-64s  %s\n' "$file" "$(stat -c %s "$out/$file")" "$(sha256sum < "$out/$file" | cut -d' ' -f1)" "$command"
  done
} > "$out/MANIFEST.txt"
files=$(wc -l < "$commands")
[ "$files" -eq 22 ] || fail "$files files written, expected 22"
echo "HANDOFF PASS: $files files in $out, listed in $out/MANIFEST.txt"
