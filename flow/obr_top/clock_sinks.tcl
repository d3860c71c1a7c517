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

# FAR CLOCK SINKS
# A register that stays over 60 um from its leaf buffer, with no nearer
# leaf of its tree, gets a buffer of its own beside it on the leaf's net.
# The reset register of venue 5's tap hung 77 um from the last leaf of the
# east spine and read 66 ps of clock transition at TT, against 60
# (top_route_8 before its ECO).
proc buffer_far_sinks { free_wires } {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*__f)_(.*)$} [$inst getName] -> tree] } {
      dict lappend leaves $tree $inst
    }
  }
  set limit [ord::microns_to_dbu 60]
  set far {}
  dict for {tree buffers} $leaves {
    foreach leaf $buffers {
      lassign [$leaf getLocation] leaf_x leaf_y
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if { ![$iterm isInputSignal] || ![[$sink getMaster] isSequential] } {
          continue
        }
        lassign [$sink getLocation] x y
        if { abs($x - $leaf_x) + abs($y - $leaf_y) > $limit } {
          lappend far [list $iterm $leaf]
        }
      }
    }
  }
  set added 0
  foreach entry $far {
    lassign $entry iterm leaf
    set sink [$iterm getInst]
    set net [$iterm getNet]
    lassign [$sink getLocation] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R \
      -load_pins [list "[$sink getName]/[[$iterm getMTerm] getName]"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_far_$added -net_name clknet_far_$added
    if { $free_wires && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 946 [format "Clock of %s, %.0f um from %s, takes a buffer of its own." [$sink getName] \
      [ord::dbu_to_microns [expr { abs($x - [lindex [$leaf getLocation] 0]) + abs($y - [lindex [$leaf getLocation] 1]) }]] \
      [$leaf getName]]
    incr added
  }
  utl::info FLW 947 "$added far clock sinks buffered."
}

# SPLIT LEAVES
# A leaf's cluster can take in registers that the placer pulled far from
# the rest, where no leaf of the tree stands: three own-steering port
# registers 50 to 60 um east of their port-tree leaf read 75 ps after the
# ports' mean arrival (two behind far-sink buffers) and 74 ps of clock
# transition (release_3). Registers over the limit from their leaf, with no
# nearer leaf of the tree, are grouped by distance, and each group gets a
# copy of the leaf at its centre, driven from the leaf's own input, so that
# they keep the tree's depth.
proc split_far_leaves { limit_um } {
  set block [ord::get_db_block]
  set leaves [dict create]
  set last 0
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_(\d+)_(.*)$} [$inst getName] -> number tree] } {
      dict lappend leaves $tree $inst
      set last [expr { max($last, $number) }]
    }
  }
  set limit [ord::microns_to_dbu $limit_um]
  set added 0
  dict for {tree buffers} $leaves {
    foreach leaf $buffers {
      lassign [$leaf getLocation] leaf_x leaf_y
      set far {}
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        set sink [$iterm getInst]
        if { ![$iterm isInputSignal] || ![[$sink getMaster] isSequential] } {
          continue
        }
        lassign [$sink getLocation] x y
        set own [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
        if { $own <= $limit } {
          continue
        }
        set nearer 0
        foreach other $buffers {
          lassign [$other getLocation] other_x other_y
          if { abs($x - $other_x) + abs($y - $other_y) < $own } {
            set nearer 1
            break
          }
        }
        if { !$nearer } {
          lappend far $iterm
        }
      }

      # Groups of registers within the limit of the group's first
      while { [llength $far] > 0 } {
        lassign [[[lindex $far 0] getInst] getLocation] first_x first_y
        set group {}
        set rest {}
        foreach iterm $far {
          lassign [[$iterm getInst] getLocation] x y
          if { abs($x - $first_x) + abs($y - $first_y) <= $limit } {
            lappend group $iterm
          } else {
            lappend rest $iterm
          }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set centre_x [expr { $sum_x / [llength $group] }]
        set centre_y [expr { $sum_y / [llength $group] }]

        incr last
        set name clkbuf_leaf_${last}_$tree
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set net [odb::dbNet_create $block clknet_leaf_${last}_$tree]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $net
        }
        incr added
        utl::info FLW 948 [format "%s takes %d registers of %s, %.0f um away, at (%.1f, %.1f)." $name \
          [llength $group] [$leaf getName] \
          [ord::dbu_to_microns [expr { abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y) }]] \
          [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
      }
    }
  }
  if { $added > 0 } {
    global_connect
  }
  utl::info FLW 949 "$added leaves split off for distant registers."
}
