# STRAY CLOCK SINKS
# The tree builder's long-wire repair leaves a few registers behind chains
# of plain buffers: a tap's partition reset register hung 364 um from its
# leaf, behind two of them, at 138 ps of clock transition. Each register
# whose clock comes from a repair buffer moves to the nearest leaf buffer of
# its tree, and the buffers left without a load go. On a routed database the
# wires of every net touched are freed for the router.
proc attach_stray_sinks { free_wires } {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_\d+_(.*)$} [$inst getName] -> tree] } {
      dict lappend leaves $tree $inst
    }
  }
  set touched [dict create]
  set chain [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || $clock eq "" || [[$inst getMaster] isBlock] } {
      continue
    }
    set net [$clock getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    if { ![regexp {^(wire|max_length|split|load_slew|rebuffer)\d+$} [$buffer getName]] } {
      continue
    }
    # Follow the repair buffers back to the leaf they hang from.
    set origin $buffer
    while { [regexp {^(wire|max_length|split|load_slew|rebuffer)\d+$} [$origin getName]] } {
      dict set chain [$origin getName] 1
      set upstream [[[$origin findITerm A] getNet] getFirstOutput]
      if { $upstream eq "NULL" } {
        break
      }
      set origin [$upstream getInst]
    }
    if { ![regexp {^clkbuf_leaf_\d+_(.*)$} [$origin getName] -> tree] } {
      continue
    }
    set nearest ""
    set best 0
    lassign [$inst getLocation] x y
    foreach leaf [dict get $leaves $tree] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $leaf
        set best $distance
      }
    }
    set new_net [[$nearest findITerm Y] getNet]
    dict set touched [$net getName] $net
    dict set touched [$new_net getName] $new_net
    $clock disconnect
    $clock connect $new_net
    incr moved
    utl::info FLW 924 [format "Clock of %s moves from %s to %s, %.0f um away." [$inst getName] \
      [$buffer getName] [$nearest getName] [ord::dbu_to_microns $best]]
  }

  # Repair buffers without loads
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach name [dict keys $chain] {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if { $output eq "NULL" || $input eq "NULL" } {
        continue
      }
      if { [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0 } {
        continue
      }
      dict unset touched [$output getName]
      dict set touched [$input getName] $input
      dict unset chain $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  if { $free_wires } {
    foreach net [dict values $touched] {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  utl::info FLW 925 "$moved stray clock sinks moved, $removed repair buffers removed."
}
