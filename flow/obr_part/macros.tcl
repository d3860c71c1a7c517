source [file join [file dirname [info script]] sram_columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set columns [find_sram_columns $block]

# COLUMNS
# Every SRAM stands flush with the north edge, its bottom on a row boundary,
# which leaves a strip of rows along the pin edge for the channels to meet.
set x $core_west
foreach column $::sram_columns {
  lassign $column name master pattern orientation gap
  set inst [dict get $columns $name]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$x + $gap}]
  set y [expr {$core_north - $height}]
  set y [expr {floor($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "SRAM column %-2s %-22s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set x [expr {[$box xMax] / double($dbu)}]
}
