set ceiling [expr {$::env(PHYS_SLVT_CEILING)}]
set failures 0

# Standard cells of one database by threshold voltage. Fill, decap and tap
# cells carry no logic and are left out, as are macros, which are counted by
# master so that the top can add up its partitions.
proc count_cells {path} {
  if {![file exists $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set result [dict create name [$block getName] cells 0 area 0.0 macros {}]
  foreach flavor {L R SL SRAM} {
    dict set result cells_$flavor 0
    dict set result area_$flavor 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend result macros [$master getName]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
      error "cell [$inst getName] has master [$master getName], which is no ASAP7 standard cell"
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    dict incr result cells
    dict incr result cells_$flavor
    dict set result area [expr {[dict get $result area] + $area}]
    dict set result area_$flavor [expr {[dict get $result area_$flavor] + $area}]
  }
  odb::dbDatabase_destroy $db
  return $result
}

proc judge {label counts} {
  set cells [dict get $counts cells]
  if {$cells == 0} {
    puts "FAIL slvt $label: no standard cells"
    incr ::failures
    return
  }
  set count_pct [expr {100.0 * [dict get $counts cells_SL] / $cells}]
  set area_pct [expr {100.0 * [dict get $counts area_SL] / [dict get $counts area]}]
  puts [format "  %-10s %8d cells  LVT %5.1f%%  RVT %5.1f%%  SLVT %5.1f%% of cells, %5.1f%% of cell area" \
    $label $cells [expr {100.0 * [dict get $counts cells_L] / $cells}] \
    [expr {100.0 * [dict get $counts cells_R] / $cells}] $count_pct $area_pct]
  set figure [format "%s %.2f%% of %d cells (%.2f%% of cell area)" $label $count_pct $cells $area_pct]
  if {$count_pct > $::ceiling} {
    puts "FAIL slvt $figure, above $::ceiling%"
    incr ::failures
  } else {
    puts "PASS slvt $figure, at most $::ceiling%"
  }
}

# LEVELS
set levels {}
foreach {label path} [list partition $::env(PHYS_PART_ODB) top $::env(PHYS_TOP_ODB)] {
  if {[catch {count_cells $path} counts]} {
    puts "FAIL slvt $label: $counts"
    incr failures
    continue
  }
  puts "$label: [dict get $counts name] in $path"
  dict set levels $label $counts
  judge $label $counts
}

# CHIP
# Every copy of the partition in the top counts once.
if {[dict exists $levels partition] && [dict exists $levels top]} {
  set part [dict get $levels partition]
  set chip [dict get $levels top]
  set copies [llength [lsearch -all -exact [dict get $chip macros] [dict get $part name]]]
  puts "chip: the top and $copies copies of [dict get $part name]"
  if {$copies == 0} {
    puts "FAIL slvt chip: the top holds no copy of [dict get $part name]"
    incr failures
  } else {
    foreach key [dict keys $part] {
      if {[regexp {^(cells|area)} $key]} {
        dict set chip $key [expr {[dict get $chip $key] + $copies * [dict get $part $key]}]
      }
    }
    judge chip $chip
  }
} else {
  puts "FAIL slvt chip: both levels are needed"
  incr failures
}

if {$failures > 0} {
  exit 1
}
