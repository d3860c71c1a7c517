# Clock buffers matching a name pattern that stand within 3 um of a row end
# and over 1.5 um from the nearest VDD strap on M5 move onto that strap.
proc move_row_end_clocks { pattern stage } {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M5" } {
        continue
      }
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
    }
  }
  set row_end [ord::microns_to_dbu 3.0]
  set reach [ord::microns_to_dbu 1.5]
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] != [$box yMin] || [$row_box xMin] > $centre || [$row_box xMax] < $centre } {
        continue
      }
      if { [$row_box xMax] - [$box xMax] > $row_end && [$box xMin] - [$row_box xMin] > $row_end } {
        break
      }
      set nearest ""
      foreach strap $straps {
        lassign $strap x low high
        if { $low > [$box yMin] || $high < [$box yMax] || $x < [$row_box xMin] || $x > [$row_box xMax] } {
          continue
        }
        if { $nearest eq "" || abs($x - $centre) < abs($nearest - $centre) } {
          set nearest $x
        }
      }
      if { $nearest ne "" && abs($nearest - $centre) > $reach } {
        $inst setLocation [expr { [$box xMin] + $nearest - $centre }] [$box yMin]
        $inst setPlacementStatus PLACED
        puts "$stage: [$inst getName] moves onto the strap at [ord::dbu_to_microns $nearest] um"
      }
      break
    }
  }
}
