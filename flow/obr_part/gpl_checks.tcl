set mode $::env(CHECK_MODE)
set failures 0

read_db $::env(CHECK_ODB)
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
puts "Reading $::env(CHECK_SDC) for mode $mode"
read_sdc $::env(CHECK_SDC)
puts "Read $::env(CHECK_SDC)"
estimate_parasitics -placement

# Every port has a budget in both modes, so check_setup must report nothing.
set report $::env(OBJECTS_DIR)/check_setup_$mode.txt
check_setup -verbose > $report
set stream [open $report]
set heading ""
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> heading]} continue
  set item [string trim $line]
  if {$item eq ""} continue
  puts "FAIL constraints ($mode): $heading $item"
  incr failures
}
close $stream

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "FAIL macro $name is not placed"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro $name lies outside the core"
      incr failures
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      puts "FAIL macro $name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "FAIL macros $name and [$other getName] overlap"
        incr failures
      }
    }
  }
  puts "Macros checked: [llength $macros]"

  # SUPPLY PINS
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$unconnected < 20} { puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    puts "FAIL $unconnected supply pins are not on a supply net"
    incr failures
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "FAIL grid $net: $message"
      incr failures
    }
  }
}

if {$failures} {
  puts "Global placement checks ($mode): $failures failures"
  exit 1
}
puts "Global placement checks ($mode) passed"
