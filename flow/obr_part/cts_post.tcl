# WIDE LEAVES
# The builder's clusters can stretch across a bank: clkbuf_leaf_18, a BUFx24
# at (80.9, 47.8) um, clocked 21 registers from x = 77.8 to 108.3 um, and
# sign-off read 85.2 ps of clock transition at the far ones against the
# 60 ps limit (release_4). Nine of them stood over 20 um from it, where most
# leaves keep every register within 15 um. Registers over 20 um from their
# leaf are grouped, each group within 20 um of its first register, and each
# group gets a copy of the leaf at its centre, driven from the leaf's own
# input, so that they keep the tree's depth.
proc split_wide_leaves { limit_um } {
  set block [ord::get_db_block]
  set leaves {}
  set last 0
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_(\d+)_(.*)$} [$inst getName] -> number tree] } {
      lappend leaves [list $inst $tree]
      set last [expr { max($last, $number) }]
    }
  }
  set limit [ord::microns_to_dbu $limit_um]
  set added 0
  foreach entry $leaves {
    lassign $entry leaf tree
    lassign [$leaf getLocation] leaf_x leaf_y
    set far {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set sink [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$sink getMaster] isBlock] || ![[$sink getMaster] isSequential] } {
        continue
      }
      lassign [$sink getLocation] x y
      if { abs($x - $leaf_x) + abs($y - $leaf_y) > $limit } {
        lappend far $iterm
      }
    }
    while { [llength $far] > 0 } {
      lassign [[[lindex $far 0] getInst] getLocation] first_x first_y
      set group {}
      set rest {}
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        if { abs($x - $first_x) + abs($y - $first_y) <= $limit } {
          lappend group $iterm
          incr sum_x $x
          incr sum_y $y
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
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
      utl::info FLW 958 [format "%s takes %d registers of %s, %.0f um away, at (%.1f, %.1f)." $name \
        [llength $group] [$leaf getName] \
        [ord::dbu_to_microns [expr { abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y) }]] \
        [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
    }
  }
  if { $added > 0 } {
    global_connect
  }
  utl::info FLW 959 "$added leaves split off for distant registers."
}
split_wide_leaves 20

# SRAM CLOCK PINS
# Each SRAM joins the leaf net of the register tree whose driver is nearest
# its clock pin, so the SRAM is clocked with the registers around it.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaves [list $net $driver]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "CTS: %s clk on %s, driver %.1f um away" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(PART_FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
