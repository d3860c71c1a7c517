# M8 TRACKS BY HALF
# pdngen draws every M8 strap across the whole die, three nets in turn
# (VDD, VSS, VDD_SW) on a 9 um pitch, and trims VDD_SW back to the east
# half, where its straps connect. That leaves a third of the west's M8
# empty, and over the east partitions a third carries VDD, which no cell
# there draws. The M8 mesh carried about half of the drop at the
# partitions' nodes (top_ir_4), and the partitions on the die's east end
# read VDD_SW 1.90% and VSS 1.89% against 1.8% (signoff_top_7).
# This step, run after pdngen, gives those tracks to the partitions:
# - over the east partitions (outside the spine's band), each VDD strap is
#   cut at the boundary channel, and its east part carries VDD_SW and VSS
#   in turn, strap by strap;
# - west of the boundary channel, each VDD_SW track gets a strap carrying
#   VDD and VSS in turn, over the partitions and the spine alike.
# The spine's VDD straps in the east stay, as do every VSS strap and the
# VDD_SW straps. A moved or new part is joined to the M7 straps and M9
# fingers of its new net with pdngen's own V7 and V8 arrays, and every via
# of its old net on it is removed. The cut leaves 2 um of M8 free in the
# middle of the boundary channel.

proc m8_split {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set m9 [$tech findLayer M9]
  set um [expr { [$block getDbUnitsPerMicron] }]
  set boundary [expr { ([[[$block findInst u_part_1] getBBox] xMax] + [[[$block findInst u_part_4] getBBox] xMin]) / 2 }]
  set west_end [expr { $boundary - $um }]
  set east_start [expr { $boundary + $um }]
  set spine_bottom [[[$block findInst u_part_2] getBBox] yMax]
  set spine_top [[[$block findInst u_part_0] getBBox] yMin]

  # Straps and fingers of each net, and the generated vias that join them
  set straps [dict create]
  set via7 ""
  set via8 ""
  foreach name {VDD VSS VDD_SW} {
    set net [$block findNet $name]
    foreach layer {M7 M8 M9} {
      dict set straps $name,$layer {}
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via eq "NULL" } {
            continue
          }
          if { [$via getName] eq "via7_8_544_2000_26_7_78_78" } {
            set via7 $via
          } elseif { [$via getName] eq "via8_9_2000_2000_17_18_114_114" } {
            set via8 $via
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer in {M7 M8 M9} } {
          dict lappend straps $name,$layer $box
        }
      }
    }
  }
  if { $via7 eq "" || $via8 eq "" } {
    utl::error FLW 940 "pdngen's M7 to M8 or M8 to M9 via is missing."
  }

  # M8 vias of a net whose centre lies from x1 to x2 and y1 to y2
  proc vias_on { net x1 y1 x2 y2 } {
    set found {}
    foreach swire [$net getSWires] {
      foreach via [$swire getWires] {
        if { ![$via isVia] || [$via getBlockVia] eq "NULL"
             || ![string match {via[78]_[89]_*} [[$via getBlockVia] getName]] } {
          continue
        }
        set x [expr { ([$via xMin] + [$via xMax]) / 2 }]
        set y [expr { ([$via yMin] + [$via yMax]) / 2 }]
        if { $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
          lappend found $via
        }
      }
    }
    return $found
  }

  # Straps and fingers of net name that cross all of x1 to x2, y1 to y2
  proc crossings { straps name x1 y1 x2 y2 } {
    set found {}
    foreach layer {M7 M9} {
      foreach strap [dict get $straps $name,$layer] {
        if { [$strap xMin] >= $x1 && [$strap xMax] <= $x2 && [$strap yMin] <= $y1 && [$strap yMax] >= $y2 } {
          lappend found [list $layer [expr { ([$strap xMin] + [$strap xMax]) / 2 }]]
        }
      }
    }
    return $found
  }

  # An M8 part from x1 to x2 and y1 to y2 on net name, joined to its net's
  # M7 straps and M9 fingers that cross all of it.
  proc add_part { straps name x1 y1 x2 y2 m8 via7 via8 } {
    set net [[ord::get_db_block] findNet $name]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 STRIPE
    set y [expr { ($y1 + $y2) / 2 }]
    set joined 0
    foreach crossing [crossings $straps $name $x1 $y1 $x2 $y2] {
      lassign $crossing layer x
      odb::dbSBox_create $swire [expr { $layer eq "M7" ? $via7 : $via8 }] $x $y STRIPE
      incr joined
    }
    return $joined
  }

  set moved 0
  set added 0
  set kept 0
  set vias 0
  # East parts of the VDD straps over the partitions
  set east_tracks {}
  foreach box [dict get $straps VDD,M8] {
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $y > $spine_bottom && $y < $spine_top } {
      continue
    }
    if { [$box xMin] >= $west_end || [$box xMax] <= $east_start } {
      utl::error FLW 941 "A VDD strap on M8 at [ord::dbu_to_microns $y] um does not cross the boundary channel."
    }
    lappend east_tracks $box
  }
  set index 0
  foreach box [lsort -command { apply {{a b} { expr { [$a yMin] - [$b yMin] } }} } $east_tracks] {
    set net [[ord::get_db_block] findNet VDD]
    set swire [$box getSWire]
    set x1 [$box xMin]
    set x2 [$box xMax]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set name [expr { $index % 2 ? "VSS" : "VDD_SW" }]
    if { [llength [crossings $straps $name $east_start $y1 $x2 $y2]] == 0 } {
      incr kept
      continue
    }
    foreach via [vias_on $net $west_end $y1 $x2 $y2] {
      odb::dbSBox_destroy $via
      incr vias
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $m8 $x1 $y1 $west_end $y2 STRIPE
    if { [add_part $straps $name $east_start $y1 $x2 $y2 $m8 $via7 $via8] == 0 } {
      utl::error FLW 942 "The east part of the VDD strap at [ord::dbu_to_microns $y1] um reaches no $name strap."
    }
    incr moved
    incr index
  }

  # West parts on the VDD_SW tracks
  set index 0
  set west_start [tcl::mathfunc::min {*}[lmap box [dict get $straps VDD,M8] { $box xMin }]]
  foreach box [lsort -command { apply {{a b} { expr { [$a yMin] - [$b yMin] } }} } [dict get $straps VDD_SW,M8]] {
    if { [$box xMin] < $east_start } {
      utl::error FLW 943 "A VDD_SW strap on M8 reaches [ord::dbu_to_microns [$box xMin]] um, west of the boundary channel."
    }
    set name [expr { $index % 2 ? "VSS" : "VDD" }]
    if { [llength [crossings $straps $name $west_start [$box yMin] $west_end [$box yMax]]] == 0 } {
      incr kept
      continue
    }
    if { [add_part $straps $name $west_start [$box yMin] $west_end [$box yMax] $m8 $via7 $via8] == 0 } {
      utl::error FLW 944 "The west part of the VDD_SW track at [ord::dbu_to_microns [$box yMin]] um reaches no $name strap."
    }
    incr added
    incr index
  }
  utl::info FLW 945 "M8: $moved VDD straps cut at the boundary channel, their east parts on VDD_SW and VSS; $added west parts on the VDD_SW tracks; $vias vias of VDD removed; $kept tracks at the die's edges, which no strap of the new net crosses whole, left as they were."
}

m8_split
