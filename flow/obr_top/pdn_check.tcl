source [file join [file dirname [info script]] bumps.tcl]

# BUMPS ON STRAPS
set missed [bumps_off_wire [read_bumps $::env(BUMP_MAP)]]
if { [llength $missed] > 0 } {
  utl::error FLW 922 "[llength $missed] feed points lie off their net's M9 straps, first: [lindex $missed 0]."
}

# GRID CONNECTIVITY
# Cells are not placed yet, so only the grid and the partitions' pins count.
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
