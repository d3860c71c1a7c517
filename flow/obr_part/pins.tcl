source [file join [file dirname [info script]] sram_columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set columns [find_sram_columns $block]

# PIN EDGE
# Pins stand on the south edge only, and never in its first or last 15 um,
# which face the keep-out in the top.
set first [expr {$die_west + 15}]
set last [expr {$die_east - 15}]
set middle [expr {($die_west + $die_east) / 2}]

# CLOCK
set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region bottom:[expr {$middle - 0.5}]-[expr {$middle + 0.5}]

# UNITS
# Ingress, the own table and the configuration registers sit in the main
# region east of the level table. Its edge is shared out in proportion to the
# pin counts, west to east in the order of the list.
set main_west [expr {[[[dict get $columns L] getBBox] xMax] / double($dbu)}]
set groups {{ev_*} {own_*} {upd_*} {cfg_*}}
set total 0
foreach group $groups {
  incr total [llength [get_ports $group]]
}
set west $main_west
foreach group $groups {
  set ports [get_ports $group]
  set east [expr {$west + ($last - $main_west) * [llength $ports] / $total}]
  set_io_pin_constraint -pin_names $ports -region bottom:$west-$east
  set west $east
}

# RESET AND SCAN
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] -region bottom:$first-$last
