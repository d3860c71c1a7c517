if {![file exists $::env(PHYS_ODB)]} {
  puts "FAIL utilization: no database at $::env(PHYS_ODB)"
  exit 1
}
read_db $::env(PHYS_ODB)
set block [ord::get_db_block]
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]

# AREA BY KIND
# Fill and decap cells are left out. Taps count with the cells, as in the
# plan's measure.
set counts [dict create cells 0 taps 0 macros 0 unplaced 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  if {[$master isBlock]} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
  }
  set box [$inst getBBox]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$box getDX] * double([$box getDY]) / $um2}]
}

set cells [expr {[dict get $areas cells] + [dict get $areas taps]}]
set macros [dict get $areas macros]
puts "Utilization of [$block getName] in $::env(PHYS_ODB)"
puts [format "  core            %10.1f um2 (%.3f x %.3f um)" $core_area \
  [expr {[$core dx] / sqrt($um2)}] [expr {[$core dy] / sqrt($um2)}]]
foreach kind {macros cells taps} {
  puts [format "  %-14s  %10.1f um2 in %d instances" $kind [dict get $areas $kind] [dict get $counts $kind]]
}

# FIGURES
# The specification's figure is cells, taps and macros over the core. The
# share of the core left beside the macros is printed for the placer's view.
set free_area [expr {$core_area - $macros}]
set total_pct [expr {100.0 * ($cells + $macros) / $core_area}]
set free_pct [expr {100.0 * $cells / $free_area}]
puts [format "  cells, taps and macros over the core          %6.2f%%" $total_pct]
puts [format "  cells and taps over the core less the macros  %6.2f%%" $free_pct]

# VERDICT
# 54% is stated to the whole percent, so 53.5% up to 54.5% meets it. One row
# more or less on a 2:1 outline moves the figure by about 0.27 points, so the
# window can always be reached.
set target [expr {$::env(PHYS_UTIL_TARGET)}]
set low [expr {$target - 0.5}]
set high [expr {$target + 0.5}]
set figure [format "%.2f%% cells, taps and macros over the core (%.2f%% of the core less macros)" $total_pct $free_pct]
if {[dict get $counts unplaced] > 0} {
  puts "FAIL utilization: [dict get $counts unplaced] instances are not placed"
  exit 1
}
if {$total_pct < $low || $total_pct >= $high} {
  puts "FAIL utilization $figure, outside $low% to $high%"
  exit 1
}
puts "PASS utilization $figure, within $low% to $high%"
