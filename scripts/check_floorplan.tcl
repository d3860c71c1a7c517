source [file join [file dirname [info script]] .. flow obr_part sram_columns.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

read_db $::env(CHECK_ODB)
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $::env(CHECK_ODB) against $::env(DESIGN_CONFIG)"

# UTILIZATION
# Cells, taps and macros over the core, against the plan's 54%.
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "Utilization %.1f%% (planned 54%%, limit 60%%)" $utilization]
if {$utilization > 60.0} {
  fail [format "utilization %.1f%% is above 60%%" $utilization]
}

# SRAM COLUMNS
# West to east, with the hash and node channels 17 um wide, the pairs back to
# back, every top edge flush with the core's, and pins facing the channels.
set expected {
  H0 {MY 0}
  H1 {R0 17}
  N0 {MY 0}
  N1 {R0 17}
  L  {MY 0}
}
if {[catch {find_sram_columns $block} columns]} {
  fail $columns
  set columns {}
}
set previous [$core xMin]
dict for {name inst} $columns {
  lassign [dict get $expected $name] orientation gap
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "SRAM $name is [$inst getOrient], not $orientation"
  }
  set measured [expr {([$box xMin] - $previous) / $dbu}]
  if {abs($measured - $gap) > 0.1} {
    fail [format "SRAM %s stands %.3f um east of its western neighbour, not %s" $name $measured $gap]
  }
  set below_top [expr {([$core yMax] - [$box yMax]) / $dbu}]
  if {$below_top < -0.3 || $below_top > 0.3} {
    fail [format "SRAM %s top edge is %.3f um below the core's" $name $below_top]
  }
  puts [format "SRAM %-2s %s %s, west edge at %.3f um" $name [$inst getName] [$inst getOrient] [expr {[$box xMin] / $dbu}]]
  set previous [$box xMax]
}

# PINS
# Signal pins on M5 along the south edge, clear of its first and last 15 um,
# with the clock at the middle. Supply pins on M6.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} { fail "supply pin $name is on $layer" }
        continue
      }
      incr pins
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$layer ne "M5"} { fail "pin $name is on $layer, not M5" }
      if {[$box yMin] != [$die yMin]} { fail "pin $name is not on the south edge" }
      if {$x < [$die xMin] / $dbu + 15 || $x > [$die xMax] / $dbu - 15} {
        fail [format "pin %s at x %.3f um lies in the first or last 15 um" $name $x]
      }
      if {$name eq "clk_core" && abs($x - $middle) > 1.0} {
        fail [format "clk_core at x %.3f um is not at the middle (%.3f um)" $x $middle]
      }
    }
  }
}
puts "Signal pins checked: $pins"

# ROUTING LAYERS
# The partition routes M1 to M6, and the top owns M7 and above.
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M6"
}
if {$::env(IO_PLACER_V) ne "M5"} {
  fail "IO_PLACER_V is $::env(IO_PLACER_V), not M5"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN of its flops to
# scan_out[k], through port and repair buffers where the flow added them. An
# SI can sit at a leaf of a QN's fan-out tree, four buffers deep and more.
proc next_stage {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set following {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend following [$output getNet] }
        }
      }
    }
    set front $following
  }
  return {}
}

set chained {}
set chains $::env(SCAN_CHAINS)
if {$chains != 4} {
  fail "SCAN_CHAINS is $chains, not 4"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set stage [next_stage $net]
    if {![llength $stage]} {
      fail "chain $chain breaks after $length flops"
      break
    }
    lassign $stage kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { fail "chain $chain ends at $object" }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      fail "chain $chain reaches [$object getName] a second time"
      break
    }
    dict set chained [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  puts "Scan chain $chain: $length flops"
}

set unscanned 0
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $chained $name]} continue
  set listed 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set listed 1 }
  }
  if {$listed} {
    puts "Left out of the chains as listed: $name ($master)"
    continue
  }
  if {$unscanned < 20} { fail "register $name ($master) is on no chain" }
  incr unscanned
}
if {$unscanned} {
  fail "$unscanned registers are on no chain"
}

if {$failures} {
  puts "Floorplan check failed: $failures failures"
  exit 1
}
puts "Floorplan check passed"
