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
[ -n "${HANDOFF_LEFS:-}" ] || fail "no kit LEF files are named (HANDOFF_LEFS)"
for lef in $HANDOFF_LEFS; do
  need "$lef" "a kit LEF file"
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

# CONSTRAINTS
# The mode SDCs take their port budgets from sign-off's helper, which a chip
# integrator does not have. Each level, mode and corner gets a copy with the
# references resolved to numbers on the final layout, and the copy must then
# load in a plain sta session on the hand-off views alone.
declare -A level_base=([obr_part]=$part_base [obr_top]=$top_base)
for level in obr_part obr_top; do
  for mode in func shift; do
    source_sdc=flow/constraints/$level.sdc
    [ "$mode" = shift ] && source_sdc=flow/constraints/${level}_shift.sdc
    for corner in slow typical fast; do
      variable=HANDOFF_LIBS_$corner
      libs=${!variable}
      [ "$level" = obr_top ] && libs="$libs $out/lib/obr_part_$corner.lib"
      sdc=sdc/${level}_${mode}_$corner.sdc
      log=$out/logs/${level}_${mode}_$corner.sdc.log
      HANDOFF_CORNER=$corner HANDOFF_SDC=$source_sdc HANDOFF_NUMERIC_SDC=$out/$sdc HANDOFF_LIBS="$libs" \
        HANDOFF_ODB="${level_base[$level]}/6_final.odb" HANDOFF_SPEF="$out/spef/${level}_$corner.spef" \
        openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff/numeric_sdc.tcl > "$log" 2>&1 \
        || { grep -E '^(\[ERROR|Error|HANDOFF)' "$log" | head -5; fail "$sdc was not written (log in $log)"; }
      grep -q "^HANDOFF $out/$sdc: [0-9]* delays resolved" "$log" || fail "the session for $sdc did not finish (log in $log)"
      record "$sdc" "openroad -threads $threads -exit scripts/handoff/numeric_sdc.tcl, $source_sdc, corner $corner, ${level_base[$level]}/6_final.odb, ${spef[$level,$corner]}"

      log=$out/logs/${level}_${mode}_$corner.sdc_check.log
      HANDOFF_SDC="$out/$sdc" HANDOFF_LIBS="$libs" HANDOFF_NETLIST="$out/netlist/$level.v" HANDOFF_DESIGN=$level \
        HANDOFF_SPEF="$out/spef/${level}_$corner.spef" sta -no_init -no_splash -threads "$threads" -exit scripts/handoff/sdc_check.tcl \
        > "$log" 2>&1 || { grep -E '^(Error|HANDOFF)' "$log" | head -5; fail "$sdc does not load in plain sta (log in $log)"; }
      grep -q "^HANDOFF $out/$sdc loads" "$log" || fail "the check of $sdc did not finish (log in $log)"
      echo "HANDOFF $level: $sdc written and loaded in plain sta"
    done
  done
done

# POWER INTENT
# The flow UPF names RTL objects. The hand-off copy names the netlist's
# isolation net and sense, and must resolve on the hand-off netlist.
log=$out/logs/obr_top.upf.log
HANDOFF_FLOW_UPF=flow/obr_top.upf HANDOFF_UPF=$out/upf/obr_top.upf HANDOFF_TOP_ODB="$top_base/6_final.odb" \
  HANDOFF_LIBS="$HANDOFF_LIBS_slow $out/lib/obr_part_slow.lib" \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff/upf.tcl > "$log" 2>&1 \
  || { grep -E '^(\[ERROR|Error|HANDOFF)' "$log" | head -5; fail "the hand-off UPF was not written (log in $log)"; }
grep -q "^HANDOFF $out/upf/obr_top.upf: " "$log" || fail "the UPF session did not finish (log in $log)"
grep '^HANDOFF' "$log"
record upf/obr_top.upf "openroad -threads $threads -exit scripts/handoff/upf.tcl, flow/obr_top.upf, $top_base/6_final.odb"

log=$out/logs/obr_top.upf_check.log
HANDOFF_UPF=$out/upf/obr_top.upf HANDOFF_LEFS="$HANDOFF_LEFS $out/lef/obr_part.lef" HANDOFF_NETLIST=$out/netlist/obr_top.v \
  HANDOFF_DESIGN=obr_top openroad -no_init -no_splash -threads "$threads" -exit scripts/handoff/upf_check.tcl > "$log" 2>&1 \
  || { grep -E '^(\[ERROR|Error|HANDOFF)' "$log" | head -5; fail "the hand-off UPF does not resolve on the netlist (log in $log)"; }
grep -q "^HANDOFF $out/upf/obr_top.upf: [0-9]* names resolved" "$log" || fail "the UPF check did not finish (log in $log)"
grep '^HANDOFF' "$log"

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
[ "$files" -eq 30 ] || fail "$files files written, expected 30"
echo "HANDOFF PASS: $files files in $out, listed in $out/MANIFEST.txt"
