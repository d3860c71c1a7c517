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

# A leaf buffer whose registers lie mostly to one side drives its farthest
# ones over a long wire. One such leaf of the bank queues, 17 um from the
# centroid of its 20 registers and 46 um from the farthest, read 61.4 ps of
# clock transition at TT against 60 (part_margin_1). A leaf more than
# 12 um from the centroid of its sinks moves onto it, unless it clocks an
# SRAM, whose pin is far from its origin.
proc centre_leaf_clocks { pattern stage } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 12.0]
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set sinks 0
    set macro 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { [[$sink getMaster] isBlock] } {
        set macro 1
      }
      lassign [$sink getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
    if { $macro || $sinks == 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set centre_x [expr { $sum_x / $sinks }]
    set centre_y [expr { $sum_y / $sinks }]
    if { abs($centre_x - $x) + abs($centre_y - $y) <= $limit } {
      continue
    }
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    puts [format "%s: %s moves %.1f um to the centre of its %d sinks" $stage [$inst getName] \
      [ord::dbu_to_microns [expr { abs($centre_x - $x) + abs($centre_y - $y) }]] $sinks]
  }
}
