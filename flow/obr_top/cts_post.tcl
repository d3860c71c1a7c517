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

# DISTANT SINKS
# The builder's clusters take in stragglers: one leaf of merge 1 also
# clocked an enable register 170 um away, at 186 ps of transition. A
# register over 30 um from its leaf buffer moves to the nearest leaf buffer
# of the same tree. A small tree's last level is named *__f_TREE rather than
# clkbuf_leaf_*: clk_apb's reset synchronizer, on such a buffer, read 80 ps
# of clock transition (signoff_top_6).
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*__f)_(.*)$} [$inst getName] -> tree] } {
    dict lappend leaf_buffers $tree $inst
  }
}
set limit [ord::microns_to_dbu 30]
set moved 0
dict for {tree buffers} $leaf_buffers {
  foreach leaf $buffers {
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach iterm [$leaf_net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      if { ![[$sink getMaster] isSequential] || [distance $sink $leaf] <= $limit } {
        continue
      }
      set nearest $leaf
      foreach candidate $buffers {
        if { [distance $sink $candidate] < [distance $sink $nearest] } {
          set nearest $candidate
        }
      }
      if { $nearest eq $leaf } {
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
      utl::info FLW 919 [format "Sink %s moves from %s (%.0f um) to %s (%.0f um)." [$sink getName] \
        [$leaf getName] [ord::dbu_to_microns [distance $sink $leaf]] \
        [$nearest getName] [ord::dbu_to_microns [distance $sink $nearest]]]
    }
  }
}
utl::info FLW 920 "$moved distant sinks moved to nearer leaves."

source $::env(TOP_HOOKS)/clock_sinks.tcl
attach_stray_sinks 0
split_far_leaves 30

# CLOCK BUFFERS AT ROW ENDS
# The ECO moved twelve of the tree's buffers onto straps (the rule is in the
# partition's ECO) and timed their new wires from placement: hold at merge 1
# read +10.0 ps there and +2.9 ps in sign-off (rate_eco_1). The moves are
# made here, ahead of repair, so that routing and extraction see them.
source [file join $::env(TOP_HOOKS) .. obr_part row_end_clocks.tcl]
move_row_end_clocks clkbuf_* CTS

# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FAR SINKS
# insert_buffer needs the estimated parasitics (EST-0104 before them).
buffer_far_sinks 0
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

# PORT BRANCH LATENCY
# The builder balances the port branch against the partitions' insertion
# delay, which left the port registers 33 ps before the mean of the top's
# registers at the slow corner and 5 ps at the fast one. Ports count from
# that mean, so buffers go ahead of the branch root until it is within half
# a buffer of the mean at the slow corner.
source $::env(TOP_HOOKS)/port_registers.tcl
proc late_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    return ""
  }
  return [expr { [$path arrival] * 1e12 }]
}
proc port_branch_offset {} {
  set block [ord::get_db_block]
  set ports [dict create]
  foreach name [dict keys [port_registers $block [port_names inputs] [port_names outputs]]] {
    dict set ports [string map {\\ {}} $name] 1
  }
  set port_sum 0.0
  set port_count 0
  set all_sum 0.0
  set all_count 0
  report_checks -path_delay max -group_path_count 1 > /dev/null
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set arrival [late_arrival $pin]
    if { $arrival eq "" } {
      continue
    }
    set all_sum [expr { $all_sum + $arrival }]
    incr all_count
    if { [dict exists $ports [string map {\\ {}} [$inst getName]]] } {
      set port_sum [expr { $port_sum + $arrival }]
      incr port_count
    }
  }
  return [expr { $all_sum / $all_count - $port_sum / $port_count }]
}
for { set step 0 } { $step < 3 } { incr step } {
  set offset [port_branch_offset]
  utl::info FLW 921 [format "Port branch %.1f ps before the mean at the slow corner." $offset]
  if { $offset < 17 } {
    break
  }
  set root [$block findInst clkbuf_port_root]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins clkbuf_port_root/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_port_delay_$step -net_name clknet_port_delay_$step
  estimate_parasitics -placement
}

# PORT INPUT HOLD
# Ahead of hold repair, which would put its buffers on the input nets at
# the pins.
repair_port_hold [port_input_pins] 20 4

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
