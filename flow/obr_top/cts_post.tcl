# DISTANT LEAVES
# The tree builder fed the leaf of the west end's bottom row from a branch
# buffer 436 um east, through three repair buffers, and clocked its 22
# registers 340 ps after their neighbours. A leaf whose branch buffer lies
# over 120 um away is moved to the nearest branch buffer, and the repair
# buffers between them go.
set block [ord::get_db_block]
proc clock_driver { inst } {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
proc distance { first second } {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
}
set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    lappend leaves $inst
    set branch [clock_driver $inst]
    if { $branch ne "" && [string match clkbuf_* [$branch getName]] } {
      dict set branches [$branch getName] $branch
    }
  }
}
set limit [ord::microns_to_dbu 120]
foreach leaf $leaves {
  set repeaters {}
  set branch [clock_driver $leaf]
  while { $branch ne "" && ![string match clkbuf_* [$branch getName]] } {
    lappend repeaters $branch
    set branch [clock_driver $branch]
  }
  if { $branch eq "" || [distance $leaf $branch] <= $limit } {
    continue
  }
  set nearest ""
  foreach candidate [dict values $branches] {
    if { $nearest eq "" || [distance $leaf $candidate] < [distance $leaf $nearest] } {
      set nearest $candidate
    }
  }
  set input [$leaf findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect [[$nearest findITerm Y] getNet]
  foreach repeater $repeaters {
    set output_net [[$repeater findITerm Y] getNet]
    if { [llength [$output_net getITerms]] <= 1 } {
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output_net
    }
  }
  utl::info FLW 917 [format "Leaf %s moves from %s (%.0f um) to %s (%.0f um)." [$leaf getName] \
    [$branch getName] [ord::dbu_to_microns [distance $leaf $branch]] \
    [$nearest getName] [ord::dbu_to_microns [distance $leaf $nearest]]]
}

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN INPUT HOLD
# Hold repair stalled for 1,800 rounds at a scan input of merge 0 (-40 ps)
# and left the input ports' paths unrepaired, and sign-off read hold up to
# 25 ps worse at scan inputs than this stage's estimate (top_route_3,
# signoff_top_2). Scan paths have over a nanosecond of setup slack, so each
# scan input is first held to 30 ps by a buffer of its own.
source $::env(TOP_HOOKS)/scan_hold.tcl
set ::scan_hold_parasitics -placement
repair_scan_hold 30 4

# Repair stops at its buffer limit (RSZ-0060) while the return paths miss by
# 400 ps. The stage then goes on with what repair has done, and the log says so.
if {[catch {repair_timing_helper} message]} {
  puts "CTS: timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
