set nets $::env(PHYS_NETS)
set volts [expr {$::env(PHYS_VOLTAGE)}]
set budget [expr {$::env(PHYS_IR_BUDGET)}]
set scale 1.25
set out $::env(PHYS_OUT)
set failures 0
file mkdir $out

if {![file exists $::env(PHYS_ODB)]} {
  puts "FAIL ir: no database at $::env(PHYS_ODB)"
  exit 1
}
read_db $::env(PHYS_ODB)
set block [ord::get_db_block]
foreach lib $::env(PHYS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PHYS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[file exists $::env(PHYS_SPEF)]} {
  read_spef $::env(PHYS_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PHYS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "FAIL ir: no parasitics at $::env(PHYS_SPEF)"
  incr failures
}

# M8 and M9 carry no resistance in the platform, which stops the solver
# (PSM-0021). They take the extraction rules' values.
set tech [[ord::get_db] getTech]
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
  if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getResistance] == 0} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
}

# ACTIVITY
# The workload's activity from a VCD or SAIF. Without it the figures are
# vectorless and the check fails.
set activity $::env(PHYS_ACTIVITY)
if {$activity ne "" && [file exists $activity]} {
  if {[string match *.saif* $activity]} {
    read_saif -scope $::env(PHYS_SCOPE) $activity
  } else {
    read_vcd -scope $::env(PHYS_SCOPE) $activity
  }
  set source "workload activity, [file tail $activity]"

  # Power rests on the workload only where the dump covers nearly every pin
  with_output_to_variable annotation { report_activity_annotation }
  puts $annotation
  set counts [dict create]
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*([A-Za-z][A-Za-z ]*?)\s+([0-9]+)\s*$} $line -> kind count]} {
      dict set counts [string tolower $kind] $count
    }
  }
  if {![dict exists $counts unannotated]} {
    puts "FAIL ir: the activity annotation report was not understood"
    incr failures
  } else {
    set total 0
    dict for {kind count} $counts {
      incr total $count
    }
    set covered [expr {100.0 * ($total - [dict get $counts unannotated]) / max($total, 1)}]
    puts [format "Activity covers %.1f%% of %d pins" $covered $total]
    if {$covered < $::env(PHYS_MIN_ANNOTATION)} {
      puts [format "FAIL ir: the activity covers %.1f%% of the pins, below %s%%" $covered $::env(PHYS_MIN_ANNOTATION)]
      incr failures
    }
  }
} else {
  set_power_activity -global -activity 0.1 -duty 0.5
  set source "vectorless, 10% toggle"
  puts "FAIL ir: no workload activity at '$activity'"
  incr failures
}
report_power

# MACRO POWER
# Each macro's own power is raised by the load that the specification gives
# it for IR analysis, or by a hardened block's measured power.
set scene [lindex [sta::scenes] 0]
set macro_total 0.0
foreach {master milliwatts} $::env(PHYS_MACRO_MW) {
  if {![string is double -strict $milliwatts]} {
    puts "FAIL ir: no power for $master ($milliwatts)"
    exit 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set watts [expr {$own + $milliwatts * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $milliwatts * 1e-3}]
  }
}
set design [sta::design_power $scene]
set total [expr {[lindex $design 3] + $macro_total}]
puts [format "Power %.3f mW from %s, parasitics %s, with %.3f mW added to macros" \
  [expr {$total * 1e3}] $source $parasitics [expr {$macro_total * 1e3}]]
set file [open $out/power_mw w]
puts $file [format "%.4f" [expr {$total * 1e3}]]
close $file

# FEED POINTS
# The top is fed at the bump map's points. A block is fed over its supply
# pins on their highest layer, as the top joins them. A feed map, a TOML
# table of ["LAYER", x, y] points in um by net, can replace either. The
# solver takes each point as a square source of the given size in um.
set feeds [dict create]
if {$::env(PHYS_FEEDS) ne ""} {
  set file [open $::env(PHYS_FEEDS)]
  set net ""
  foreach line [split [read $file] "\n"] {
    regexp {^\s*(\w+)\s*=\s*\[} $line -> net
    foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
      dict lappend feeds $net [list $x $y]
    }
  }
  close $file
  if {[dict size $feeds] == 0} {
    puts "FAIL ir: no feed point in $::env(PHYS_FEEDS)"
    exit 1
  }
}

# DROP PER RAIL
set results {}
foreach net $nets {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAIL ir $net: no such net"
    incr failures
    continue
  }
  set arguments [list -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.error.rpt]
  if {[dict size $feeds] > 0} {
    if {![dict exists $feeds $net]} {
      puts "FAIL ir $net: the feed map has no point for it"
      incr failures
      continue
    }
    set vsrc $out/$net.vsrc
    set file [open $vsrc w]
    foreach point [dict get $feeds $net] {
      puts $file [join [list {*}$point $::env(PHYS_FEED_SIZE) $volts] ","]
    }
    close $file
    lappend arguments -vsrc $vsrc
    puts "$net fed at [llength [dict get $feeds $net]] points of $::env(PHYS_FEEDS)"
  } else {
    lappend arguments -source_type STRAPS
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[catch {analyze_power_grid {*}$arguments} message]} {
    puts "FAIL ir $net: $message"
    incr failures
    continue
  }

  # Worst node voltage from the solver's own file
  set lowest ""
  set file [open $out/$net.voltage.csv]
  foreach line [split [read $file] "\n"] {
    set fields [split [string map {" " ""} $line] ","]
    set value [lindex $fields end]
    if {![string is double -strict $value]} {
      continue
    }
    if {$lowest eq "" || $value < $lowest} {
      set lowest $value
    }
  }
  close $file
  if {$lowest eq ""} {
    puts "FAIL ir $net: no node voltage in $out/$net.voltage.csv"
    incr failures
    continue
  }
  set drop_pct [expr {100.0 * ($volts - $lowest) / $volts}]
  lappend results $net $drop_pct
}

# VERDICT
# Drop is linear in load, so the drop at 1.25 times the workload's load is
# the measured drop times 1.25.
foreach {net drop_pct} $results {
  set scaled [expr {$scale * $drop_pct}]
  set figure [format "%s %.3f%% (%.1f mV) at the workload, %.3f%% at %.2f times" \
    $net $drop_pct [expr {$drop_pct * $volts * 10}] $scaled $scale]
  if {$scaled > $budget} {
    puts "FAIL ir $figure, over the budget of $budget%"
    incr failures
  } elseif {$failures > 0} {
    puts "FAIL ir $figure, within $budget% but not judged, see above"
  } else {
    puts "PASS ir $figure, within the budget of $budget%"
  }
}
if {$failures > 0} {
  exit 1
}
