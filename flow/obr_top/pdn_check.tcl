source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] m8_split.tcl]

set bumps [read_bumps $::env(BUMP_MAP)]

# BUMP ARRAY
# A map generated for another die leaves a strip of this one without bumps.
set points [concat {*}[concat {*}[dict values $bumps]]]
set xs [lsort -real [lmap point $points { lindex $point 0 }]]
set ys [lsort -real [lmap point $points { lindex $point 1 }]]
set die [[ord::get_db_block] getDieArea]
set gaps [list [expr { [lindex $xs 0] - [ord::dbu_to_microns [$die xMin]] }] \
               [expr { [ord::dbu_to_microns [$die xMax]] - [lindex $xs end] }] \
               [expr { [lindex $ys 0] - [ord::dbu_to_microns [$die yMin]] }] \
               [expr { [ord::dbu_to_microns [$die yMax]] - [lindex $ys end] }]]
if { [tcl::mathfunc::max {*}$gaps] > 50.0 } {
  utl::error FLW 924 "The bump map leaves [format %.1f [tcl::mathfunc::max {*}$gaps]] um of the die edge without bumps. Regenerate it with make top-bumps."
}

# BUMPS ON STRAPS
set missed [bumps_off_wire $bumps]
if { [llength $missed] > 0 } {
  utl::error FLW 922 "[llength $missed] feed points lie off their net's M9 straps, first: [lindex $missed 0]."
}

# GRID CONNECTIVITY
# Cells are not placed yet, so only the grid and the partitions' pins count.
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
