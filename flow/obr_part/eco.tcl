source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The resizer estimates the nets it changes from global routes, which the
# routed database does not keep in full (RSZ-0074), so the design is routed
# globally again first. Sign-off's own extraction of the routed layout, one
# file per corner, then stands for every net that the repair leaves alone.
# At the top, crowded port logic left nets whose global routes the resizer
# could not follow to every pin (RSZ-0074 on dozens of nets), so that level
# estimates the changed nets from placement instead (ECO_ESTIMATE).
set estimate [expr { [env_var_exists_and_non_empty ECO_ESTIMATE] ? $::env(ECO_ESTIMATE) : "global_routing" }]
remove_fillers
global_route -allow_congestion
estimate_parasitics -$estimate
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# The port budgets count from the registers' mean clock arrival, which the
# SDC takes from the timing it finds when it is read. Read before the
# extraction, it picked another reference, and the ECO saw +4.5 ps where
# sign-off saw -33.2 ps on the same layout (top_route_6).
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# CLOCK BUFFERS AT ROW ENDS
# Rows that end at an SRAM's halo are fed only by the M5 straps over them. A
# clock buffer past the last strap draws its current through microns of M1
# and M2 rail: clkbuf_leaf_29, 3.3 um from its strap, dropped 0.65% against
# 0.6% (signoff_part_2). Such leaf buffers move onto the nearest strap.
# A level can widen the set (ECO_ROW_END_CLOCKS): the top's rows end at
# the keep-out and the corridor, where two BUFx24 of its tree's fourth
# level read 1.85% of VDD drop against 1.8% (top_route_8).
set row_end_clocks clkbuf_leaf_*
if { [env_var_exists_and_non_empty ECO_ROW_END_CLOCKS] } {
  set row_end_clocks $::env(ECO_ROW_END_CLOCKS)
}
source [file join [file dirname [info script]] row_end_clocks.tcl]
if { [env_var_exists_and_non_empty ECO_CENTRE_LEAVES] } {
  centre_leaf_clocks $::env(ECO_CENTRE_LEAVES) ECO
}
move_row_end_clocks $row_end_clocks ECO

# REPAIR
# Slew and capacitance first: the flow repaired them against its own
# estimates, and after extraction 26 of the partition's pins exceeded the
# 320 ps slew limit by up to 32 ps (signoff_part_2).
# A level can adjust its database first (ECO_PRE_DESIGN_TCL).
if { [env_var_exists_and_non_empty ECO_PRE_DESIGN_TCL] } {
  source $::env(ECO_PRE_DESIGN_TCL)
}
global_route -start_incremental
# With global-route estimates the resizer stops on a net whose route it
# cannot follow to every pin (RSZ-0074). Such a net is held as it is for
# this ECO, and repair starts again, forty times at most. A second round on
# the partition held 10 such nets before it finished (part_margin_1).
set design_log $::env(LOG_DIR)/5_4_eco_repair_design.log
set held_nets {}
for { set attempt 1 } { 1 } { incr attempt } {
  file delete $design_log
  if { ![catch { tee -file $design_log [list repair_design -slew_margin $::env(ECO_SLEW_MARGIN) \
                                          -cap_margin $::env(ECO_SLEW_MARGIN) -verbose] } message] } {
    break
  }
  set log [open $design_log]
  set text [read $log]
  close $log
  if { $attempt == 40 || ![regexp {RSZ-0074\] .* and net '([^']+)'} $text -> name] } {
    error "ECO: repair_design stopped: $message"
  }
  set net [$block findNet $name]
  $net setDoNotTouch 1
  lappend held_nets $net
  puts "ECO: $name has no usable global route and is held"
}
# A level can put its own hold repair first (ECO_PRE_REPAIR_TCL).
if { [env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL] } {
  source $::env(ECO_PRE_REPAIR_TCL)
}
# Buffer removal merges nets that incremental global routing then cannot
# find (GRT-0013 on the top), so repair keeps the buffers it has.
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -skip_buffer_removal {*}[env_var_or_empty ECO_REPAIR_TIMING_ARGS] -verbose

# HOLD BUFFERS AT THEIR LOADS
# Hold repair puts its delay cell at the driver, which leaves the weak cell
# to drive the whole wire: two HB4xp67 of the second round stood 44 and
# 48 um from their 3 and 7 loads, and sign-off read 371 and 322 ps of slew
# behind them at SS against the 320 ps limit (release_4). The ECO's
# estimates had shown no miss, and a second slew repair changed neither.
# A new delay cell with several loads, more than 10 um from their centre,
# moves to that centre, so that the driver, which was sized for the wire,
# drives it. Its delay then falls with its load, so hold is repaired once
# more, and a cell of that pass which stands far from several loads is named
# in the log. A cell with one load stays: moved, two that fed an SRAM's write
# data 76 um from a gate's output read 372 and 376 ps at their output on the
# ECO's estimates, where at the driver they had passed sign-off (tried on
# release_4's second-round input).
proc eco_far_hold_buffers { block before } {
  set limit [ord::microns_to_dbu 10.0]
  set far {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if { $loads < 2 } {
      continue
    }
    lassign [$inst getLocation] x y
    set centre_x [expr { $sum_x / $loads }]
    set centre_y [expr { $sum_y / $loads }]
    set distance [expr { abs($centre_x - $x) + abs($centre_y - $y) }]
    if { $distance > $limit } {
      lappend far [list $inst $centre_x $centre_y $loads [ord::dbu_to_microns $distance]]
    }
  }
  return $far
}
set far [eco_far_hold_buffers $block $before]
foreach entry $far {
  lassign $entry inst x y loads distance
  puts [format "ECO: %s moves %.1f um to its %d loads" [$inst getName] $distance $loads]
  $inst setLocation $x $y
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
puts "ECO: [llength $far] hold buffers moved to their loads"
if { [llength $far] > 0 } {
  estimate_parasitics -$estimate
  repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_buffer_removal -verbose
  foreach entry [eco_far_hold_buffers $block $before] {
    lassign $entry inst x y loads distance
    puts [format "ECO: warning: hold buffer %s stands %.1f um from its %d loads" [$inst getName] $distance $loads]
  }
}
foreach entry $far {
  dict unset before [[lindex $entry 0] getName]
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Cells that neither moved nor changed size stay where they are. Moved under
# the wires of untouched nets, a flop lost its pins' access points, and the
# router stopped (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The top's repair buffers can fall over a partition, so the level's own
# legalizer reach applies.
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Nets on a new, moved or resized cell lose their wires, so that the router
# connects them again. Supply nets keep theirs.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets lost their wires"
global_route -end_incremental -allow_congestion

# ROUTING
# The router can stop on a pin that has no access point (DRT-1231), also on
# cells that the ECO did not touch: it did so on SE pins of scan flops. The
# stage then reads the pins that its log names, frees the wires of every net
# on those cells and on their neighbours within 1 um, and routes again, five
# times at most. The router's own log of this stage is 5_4_eco_route.log.
set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
set route_log $::env(LOG_DIR)/5_4_eco_route.log
file delete $route_log

proc eco_route { block drc_report route_log } {
  for { set attempt 1 } { 1 } { incr attempt } {
    file delete $drc_report
    if { ![catch { tee -file $route_log -append \
                        [list detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1] } message] } {
      break
    }
    puts "ECO: detailed routing stopped: $message"
    if { $attempt == 5 || ![file exists $route_log] } {
      error "ECO: detailed routing stopped $attempt times: $message"
    }
    set log [open $route_log]
    set pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does} [read $log]]]
    close $log
    if { [llength $pins] == 0 } {
      error "ECO: detailed routing stopped, and its log names no pin without access: $message"
    }
    set margin [ord::microns_to_dbu 1.0]
    set nets {}
    foreach match $pins {
      regexp {Pin (\S+) does} $match -> pin
      set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
      if { $inst eq "NULL" } {
        error "ECO: the router names $pin, which is on no cell"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if { [$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
             || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    foreach net [dict values $nets] {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [llength $pins] pins without access, [dict size $nets] nets around them lost their wires"
  }
}

# The signal and clock nets that the router's report names at its
# violations: each source is a net, a cell's pin or a cell, with or without
# the report's kind prefix. A line of the report that is neither a
# violation's type, its sources, its comment nor its box stops the stage.
proc eco_violation_nets { block drc_report } {
  set nets {}
  set unknown {}
  set count 0
  if { ![file exists $drc_report] } {
    return [list 0 $nets]
  }
  set file [open $drc_report]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" || [string match "comment*" $line] || [string match "bbox*" $line] } {
      continue
    }
    if { [string match "violation type:*" $line] } {
      incr count
      continue
    }
    if { ![regexp {^srcs:(.*)$} $line -> sources] } {
      error "ECO: unread line in $drc_report: $line"
    }
    # The names keep the report's escapes (net:a\[3\]), which a Tcl list
    # would drop, so the sources are split at white space.
    foreach source [regexp -all -inline {\S+} $sources] {
      set kind ""
      regexp {^(net|inst|iterm|bterm|obs|blockage|pin):(.*)$} $source -> kind source
      set found {}
      foreach name [lsort -unique [list $source [string map {\\ ""} $source]]] {
        set net [$block findNet $name]
        if { $kind in {"" net} && $net ne "NULL" } {
          lappend found $net
        } elseif { $kind in {"" iterm pin} && [set iterm [$block findITerm $name]] ne "NULL" } {
          lappend found [$iterm getNet]
        } elseif { $kind in {"" inst} && [set inst [$block findInst $name]] ne "NULL" } {
          foreach iterm [$inst getITerms] {
            lappend found [$iterm getNet]
          }
        }
      }
      if { [llength $found] == 0 && $kind ni {obs blockage bterm} } {
        dict set unknown $source 1
      }
      foreach net $found {
        if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  if { [dict size $unknown] > 0 } {
    puts "ECO: [dict size $unknown] sources of the violations name no net, pin or cell: [lrange [dict keys $unknown] 0 9]"
  }
  return [list $count $nets]
}

eco_route $block $drc_report $route_log

# CLEAN-UP
# An ECO's routing can end its rounds with violations left: on the top,
# 361 (metal and cut spacing and shorts on M1, M2 and V5) after 183 slew
# buffers and two pin-access retries (part_margin_1). The nets named at the
# violations then lose their wires and route again, three times at most;
# what is left after that goes to sign-off, whose routing check reads it.
for { set round 1 } { $round <= 3 } { incr round } {
  lassign [eco_violation_nets $block $drc_report] count nets
  puts "ECO: detailed routing left $count violations on [dict size $nets] signal and clock nets"
  if { $count == 0 || [dict size $nets] == 0 } {
    break
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: clean-up round $round, [dict size $nets] nets lost their wires"
  eco_route $block $drc_report $route_log
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULT
estimate_parasitics -$estimate
puts "ECO: after repair, on $estimate estimates"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
