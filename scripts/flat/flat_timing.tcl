set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set paths $::env(FLAT_PATHS)
set report_dir $::env(FLAT_REPORTS)

proc stop {message} {
  puts "FAIL flat $::label: $message"
  exit 1
}

# INPUTS
# Every input must exist. Empty parasitics names are allowed only for a
# development run on placed netlists, whose verdict is then a failure.
set missing {}
set with_spef [expr {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_PART_SPEF) ne ""}]
set inputs {FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_SDC}
if {$with_spef} {
  lappend inputs FLAT_TOP_SPEF FLAT_PART_SPEF
}
foreach name $inputs {
  if {![file exists $::env($name)]} {
    lappend missing "$name $::env($name)"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} {
    lappend missing "Liberty file $lib"
  }
}
if {[llength $missing] > 0} {
  foreach input $missing {
    puts "FAIL flat $label: $input does not exist"
  }
  exit 1
}

# LIBRARIES AND NETLISTS
# The partition enters as its own netlist, never as its timing view, so
# paths run through its registers.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design obr_top

set copies {}
foreach index {0 1 2 3 4 5 6 7} {
  set copy [get_cells -quiet u_part_$index]
  if {$copy eq "" || [get_property $copy ref_name] ne "obr_part" || ![get_property $copy is_hierarchical]} {
    stop "u_part_$index is not a linked copy of the obr_part netlist"
  }
  lappend copies $copy
}
puts "Linked obr_top with [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# One extraction of the partition serves all eight copies.
if {$with_spef} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(FLAT_PART_SPEF)
  }
}

# CONSTRAINTS
# The top's SDC holds the clocks, ports and exceptions. It derates the
# partitions by 10% as timing views, which does not apply to their cells
# here, so they go back to the 5% of the partition's own SDC. The SRAMs keep
# their 10%, as they have a typical view only.
# The SDC budgets its ports against the clock's mean arrival, which it
# measures on the built tree. In the flat netlist that mean takes in the
# partitions' registers too, about a partition's insertion delay later than
# the top's own registers that the top's sign-off counts from. Port paths are
# therefore left to the top's own timing, and flat timing judges the paths
# between registers, across the hierarchy.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
set_timing_derate -early -cell_delay 0.95 $copies
set_timing_derate -late -cell_delay 1.05 $copies
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver with no load (an unread input, an SRAM's unused data bits, a
# dummy clock load) has no net in an extraction, and the timer lists it as
# unannotated. Only drivers with a load count.
proc leaf_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $connected finish
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set loads [leaf_loads $name]
  if {$loads < 0} {
    stop "the timer lists $name as unannotated, and it is no pin"
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "Unannotated drivers: [llength $loaded] with loads, $unloaded without"
if {$with_spef && [llength $loaded] > 0} {
  foreach name [lrange $loaded 0 19] {
    puts "  unannotated: $name"
  }
  puts "FAIL flat $label: [llength $loaded] drivers with loads have no parasitics"
  set annotation_failed 1
}

# SLACK
# Times are in the libraries' unit, ps for ASAP7.
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set figure [format "WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, hold TNS %.1f ps" \
  [expr {min($setup, 0)}] $tns $hold $hold_tns]
puts [format "Worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

# Worst endpoint inside the partitions and in the top's own logic, among the
# worst endpoints of each path group
foreach delay {max min} {
  set worst [dict create partitions "" top ""]
  # The body runs in the procedure's own scope, so it takes values, not names
  with_output_to_variable ends [list report_checks -path_delay $delay -group_path_count $::env(FLAT_ENDPOINTS) -format end]
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
      continue
    }
    set where [expr {[string match u_part_* $endpoint] ? "partitions" : "top"}]
    set entry [dict get $worst $where]
    if {$entry eq "" || $slack < [lindex $entry 0]} {
      dict set worst $where [list $slack $endpoint]
    }
  }
  dict for {where entry} $worst {
    if {$entry eq ""} {
      puts "  $delay: no endpoint in the $where among the worst $::env(FLAT_ENDPOINTS) of each group"
    } else {
      puts [format "  %s: worst endpoint in the %-10s %8.1f ps at %s" $delay $where {*}$entry]
    }
  }
}

# WORST PATHS
file mkdir $report_dir
foreach delay {max min} {
  set file "$report_dir/$mode.$corner.$delay.rpt"
  report_checks -path_delay $delay -group_path_count $paths -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $file
  report_checks -path_delay $delay -group_path_count $paths -format end -digits 1 >> $file
  puts "Worst $delay paths in $file"
}
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# VERDICT
if {!$with_spef} {
  puts "FAIL flat $label: $figure, without parasitics (placed netlists, not a sign-off figure)"
  exit 1
}
if {[info exists annotation_failed]} {
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat $label: $figure"
  exit 1
}
puts "PASS flat $label: $figure"
