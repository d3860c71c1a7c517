set failures {}
proc fail { message } {
  global failures
  lappend failures $message
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Box of a DB object in um.
proc box { object } {
  return [list [um [$object xMin]] [um [$object yMin]] [um [$object xMax]] [um [$object yMax]]]
}

proc overlaps { a b } {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  return [expr { $a_left < $b_right && $b_left < $a_right && $a_bottom < $b_top && $b_bottom < $a_top }]
}

proc covers { outer inner tolerance } {
  lassign $outer o_left o_bottom o_right o_top
  lassign $inner i_left i_bottom i_right i_top
  return [expr { $o_left <= $i_left + $tolerance && $o_bottom <= $i_bottom + $tolerance
                 && $o_right >= $i_right - $tolerance && $o_top >= $i_top - $tolerance }]
}

if { [catch {
  read_db $::env(TOP_ODB)
  set block [ord::get_db_block]

  # FLOORPLAN
  # Everything follows from the partition's outline: 5 um margins, 12 um
  # channels, a 60 um spine and a 40 um keep-out with its 20 um corridor.
  set part [[ord::get_db] findMaster obr_part]
  if { $part == "NULL" } {
    error "obr_part has no LEF view"
  }
  set width [um [$part getWidth]]
  set height [um [$part getHeight]]
  set margin 5.0
  set channel 12.0
  set spine_height 60.0
  set keepout_size 40.0
  set tolerance 0.1
  set track_tolerance 0.25

  set die_box [list 0 0 [expr { 2 * $margin + 4 * $width + 3 * $channel }] \
    [expr { 2 * $margin + 2 * $height + $spine_height }]]
  set south_bottom $margin
  set spine [list [expr { $margin + $height }] [expr { $margin + $height + $spine_height }]]
  set north_bottom [lindex $spine 1]
  set column_lefts {}
  for { set column 0 } { $column < 4 } { incr column } {
    lappend column_lefts [expr { $margin + $column * ($width + $channel) }]
  }
  set control_pins [list [expr { $margin + $width }] [expr { $margin + $width + $channel }]]
  set clock_pins [list [expr { $margin + 2 * $width + $channel }] [expr { $margin + 2 * $width + 2 * $channel }]]
  set boundary [expr { [lindex $clock_pins 0] + $channel / 2 }]
  set columns {
    {u_part_0 u_part_2}
    {u_part_1 u_part_3}
    {u_part_4 u_part_6}
    {u_part_5 u_part_7}
  }

  # DIE
  set die [box [$block getDieArea]]
  foreach value $die expected $die_box {
    if { abs($value - $expected) > $tolerance } {
      fail "die is $die, not $die_box"
      break
    }
  }

  # PARTITIONS
  set previous_right -1
  foreach column $columns expected_left $column_lefts {
    lassign $column north south
    set north_inst [$block findInst $north]
    set south_inst [$block findInst $south]
    if { $north_inst == "NULL" || $south_inst == "NULL" } {
      fail "$north or $south is missing"
      continue
    }
    set north_box [box [$north_inst getBBox]]
    set south_box [box [$south_inst getBBox]]
    if { [$north_inst getOrient] != "R0" } {
      fail "$north is [$north_inst getOrient], not R0"
    }
    if { [$south_inst getOrient] != "MX" } {
      fail "$south is [$south_inst getOrient], not MX"
    }
    if { abs([lindex $north_box 1] - $north_bottom) > $tolerance } {
      fail "$north is not in the north row: $north_box"
    }
    if { abs([lindex $south_box 1] - $south_bottom) > $tolerance } {
      fail "$south is not in the south row: $south_box"
    }
    if { abs([lindex $north_box 0] - [lindex $south_box 0]) > $tolerance } {
      fail "$north and $south do not share a column"
    }
    if { abs([lindex $north_box 0] - $expected_left) > $track_tolerance } {
      fail "$north starts at x = [lindex $north_box 0], not $expected_left"
    }
    if { [$north_inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      fail "$north is not fixed ([$north_inst getPlacementStatus])"
    }
    if { $previous_right >= 0 && [lindex $north_box 0] - $previous_right > $channel + 0.001 } {
      fail "channel west of $north is [expr { [lindex $north_box 0] - $previous_right }] um, over $channel um"
    }
    set previous_right [lindex $north_box 2]
  }
  foreach name {u_part_4 u_part_5 u_part_6 u_part_7} {
    set inst [$block findInst $name]
    if { $inst != "NULL" && [um [[$inst getBBox] xMin]] < $boundary } {
      fail "switched partition $name is not in the east half"
    }
  }

  # KEEP-OUT AND CORRIDOR
  # Centred on the boundary channel as placed, which may sit up to a track
  # west of its nominal place.
  set channel_centre [expr { ([um [[[$block findInst u_part_1] getBBox] xMax]]
                              + [um [[[$block findInst u_part_4] getBBox] xMin]]) / 2 }]
  if { abs($channel_centre - $boundary) > $track_tolerance } {
    fail "the boundary channel is centred at x = $channel_centre, not $boundary"
  }
  set keepout [list [expr { $channel_centre - $keepout_size / 2 }] [lindex $spine 0] \
    [expr { $channel_centre + $keepout_size / 2 }] [expr { [lindex $spine 0] + $keepout_size }]]
  set corridor [list [lindex $keepout 0] [lindex $keepout 3] [lindex $keepout 2] [lindex $spine 1]]
  set placement_blocked {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend placement_blocked [box [$blockage getBBox]]
    }
  }
  foreach area [list $keepout $corridor] name {keep-out corridor} {
    set found 0
    foreach blocked $placement_blocked {
      if { [covers $blocked $area $tolerance] } {
        set found 1
      }
    }
    if { !$found } {
      fail "no placement blockage covers the $name $area"
    }
  }
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set found 0
    foreach obstruction [$block getObstructions] {
      if { [[[$obstruction getBBox] getTechLayer] getName] == $layer_name
           && [covers [box [$obstruction getBBox]] $keepout $tolerance] } {
        set found 1
      }
    }
    if { !$found } {
      fail "no $layer_name routing blockage covers the keep-out"
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "NONE" } {
      fail "[$inst getName] is not placed"
      continue
    }
    # Row ends are snapped to the site grid, so allow the tolerance at the edges.
    lassign [box [$inst getBBox]] left bottom right top
    set inst_box [list [expr { $left + $tolerance }] $bottom [expr { $right - $tolerance }] $top]
    if { [overlaps $inst_box $keepout] || [overlaps $inst_box $corridor] } {
      lappend intruders [$inst getName]
    }
  }
  if { [llength $intruders] > 0 } {
    fail "[llength $intruders] cells in the keep-out or corridor, first [lindex $intruders 0]"
  }

  # PINS
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE" } {
      fail "port $name is not placed"
      continue
    }
    lassign [box [lindex [[lindex $pins 0] getBoxes] 0]] left bottom right top
    set x [expr { ($left + $right) / 2 }]
    set y [expr { ($bottom + $top) / 2 }]
    if { [string match feed* $name] || [string match own* $name] || [string match upd* $name] || $name == "clk_core" } {
      if { $left > [lindex $die_box 0] + $tolerance || $y < [lindex $spine 0] || $y > [lindex $spine 1] } {
        fail "port $name at ($x, $y) is not on the west edge within the spine"
      }
    } else {
      if { $top < [lindex $die_box 3] - $tolerance || $x < [lindex $control_pins 0] || $x > [lindex $control_pins 1] } {
        fail "port $name at ($x, $y) is not on the north edge above the control channel"
      }
    }
  }

  # ROUTING LAYERS
  # Signals route up to M7, and M8 and M9 carry supplies only.
  set config [open $::env(TOP_CONFIG)]
  set max_layer ""
  foreach line [split [read $config] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
  }
  close $config
  if { $max_layer != "M7" } {
    fail "MAX_ROUTING_LAYER is '$max_layer', not M7"
  }
  set max_routing [$block getMaxRoutingLayer]
  if { $max_routing > 0 } {
    set routing_name [[[ord::get_db_tech] findRoutingLayer $max_routing] getName]
    if { $routing_name != "M7" } {
      fail "the database routes signals up to $routing_name, not M7"
    }
  }
  set supply_top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9} } {
          continue
        }
        if { [$net getSigType] in {POWER GROUND} } {
          incr supply_top
        } else {
          fail "signal net [$net getName] has wiring on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  if { $supply_top == 0 } {
    fail "no supply mesh on M8 and M9"
  }
} error] } {
  fail "check could not run: $error ($::errorInfo)"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "Floorplan check failed: [llength $failures] faults in $::env(TOP_ODB)"
  exit 1
}
puts "Floorplan check passed: $::env(TOP_ODB)"
exit 0
