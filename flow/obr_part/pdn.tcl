# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the block's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
# Rails on M1 alone, fed only where an M5 strap crosses them, dropped 1.22%
# at a large clock inverter beside the level SRAM (limit 0.6%). M2 rails over
# them double the rail and carry the via stacks to M5.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ROW-END STRAPS
# Rows that start or end at an SRAM's halo are fed from one side only, up to
# 5.3 um from the first regular strap, and a regular strap that overhangs the
# row end loses its vias to the rails (PDN-0195). A cluster of cells at such
# a row start east of N1 dropped 0.54% of VSS against 0.35% elsewhere
# (rate_eco_1). Every row end without both nets' straps within 1.3 um gets a
# pair of its own just inside it, kept 0.3 um clear of the other straps,
# since pdngen drops a separate strap closer than that.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set pitch 5.4
set strap_width 0.12
set pair_step 0.192
set clearance 0.3
set first_vss [expr {$core_west + 0.3}]

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    lappend row_ends [list [expr {[$box xMin] / double($dbu)}] 1]
  }
  if {[$box xMax] < [$core xMax]} {
    lappend row_ends [list [expr {[$box xMax] / double($dbu)}] -1]
  }
}
set row_ends [lsort -unique $row_ends]

set pairs {}
for {set index 0} {$index <= 40} {incr index} {
  lappend pairs [expr {$first_vss + $index * $pitch}]
}
set regular $pairs
set added 0
foreach row_end $row_ends {
  lassign $row_end edge inward
  set fed 1
  foreach offset [list 0 $pair_step] {
    set found 0
    foreach vss $regular {
      set centre [expr {$vss + $offset}]
      set inside [expr {$inward * ($centre - $edge) - $strap_width / 2}]
      if {$inside >= 0.0 && $inside <= 1.3} { set found 1 }
    }
    if {!$found} { set fed 0 }
  }
  if {$fed} continue

  set vss [expr {$edge + $inward * 0.11}]
  if {$inward < 0} { set vss [expr {$vss - $pair_step}] }
  for {set step 0} {$step < 40} {incr step} {
    set clear 1
    foreach other $pairs {
      if {abs($other - $vss) < $pair_step + $strap_width + $clearance} { set clear 0 }
    }
    if {$clear} break
    set vss [expr {$vss + $inward * 0.048}]
  }
  if {!$clear} {
    error "no room for a strap pair at the row end at $edge um"
  }
  lappend pairs $vss
  incr added
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$pair_step - $strap_width}] \
    -pitch 10 -number_of_straps 1 -offset [format %.3f [expr {$vss - $core_west}]]
  puts [format "row-end straps at %.3f um (VSS) for the row end at %.3f um" $vss $edge]
}
puts "row-end strap pairs: $added"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros carry their supply on M4 bars, which the M5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
