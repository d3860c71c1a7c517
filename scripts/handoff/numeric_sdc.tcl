set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)
set numeric_sdc $::env(HANDOFF_NUMERIC_SDC)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# SIGN-OFF SESSION
# The layout is timed as sign-off times it: Liberty, database and SPEF, the
# built tree, the mode's SDC with the helper that it sources, propagated
# clocks and OCV. The SPEF is read again after the SDC, because an arrival
# asked for inside the SDC keeps each net's reduced model.
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_parasitics $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
if {[catch { uplevel #0 [list source $source_sdc] } message]} {
  fail "$source_sdc does not load on $::env(HANDOFF_ODB): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $::env(HANDOFF_SPEF)

# REFERENCES
# The timer derates the reference register's clock path like any other, so a
# -max delay counts from its late arrival and a -min delay from its early
# one. Each number takes that arrival, which keeps the slacks of the sign-off
# session, and the comment beside it gives the plain mean.
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set references {}
foreach line $lines {
  if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    continue
  }
  if {[dict exists $references $variable]} {
    fail "$source_sdc sets $variable from at_mean_arrival twice"
  }
  set words [set ::$variable]
  if {![dict exists $words -reference_pin]} {
    fail "$source_sdc: $clock has no reference register at corner $corner (words: $words)"
  }
  set pin [dict get $words -reference_pin]
  set pin_name [get_full_name $pin]
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] != 1 || [get_name [lindex $pin_clocks 0]] ne $clock} {
    fail "$pin_name, the reference of $clock, is clocked by [llength $pin_clocks] clocks"
  }
  set edge [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      fail "$pin_name, the reference of $clock, has no $side arrival at corner $corner"
    }
    dict set arrival $side [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
  }
  dict set references $variable [dict create clock $clock pin $pin_name arrival $arrival \
    mean [mean_clock_arrival $clock]]
}
if {![dict size $references]} {
  fail "$source_sdc takes no reference from at_mean_arrival"
}

# NUMERIC SDC
proc resolved {direction side delay reference} {
  set arrival [dict get $reference arrival $side]
  if {$direction eq "input"} {
    return [format %.2f [expr {$delay + $arrival}]]
  }
  return [format %.2f [expr {$delay - $arrival}]]
}

set out [open $numeric_sdc w]
puts $out "# Written by scripts/handoff/numeric_sdc.tcl from $source_sdc for the $corner corner,"
puts $out "# on $::env(HANDOFF_ODB) with $::env(HANDOFF_SPEF)."
set number 0
set rewritten 0
foreach line $lines {
  incr number
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable]} {
    set reference [dict get $references $variable]
    puts $out [format "# The %s delays below hold the clock arrival at the register nearest\n# the mean, %s:\n# %.2f ps late for -max and %.2f ps early for -min (mean %.2f ps).\n# Input delays add it and output delays subtract it." \
      [dict get $reference clock] [dict get $reference pin] [dict get $reference arrival max] \
      [dict get $reference arrival min] [dict get $reference mean]]
    continue
  }
  if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (\S.*)$} $line \
         -> direction variable side delay objects] && [dict exists $references $variable]} {
    set reference [dict get $references $variable]
    set value [resolved $direction $side $delay $reference]
    puts $out "set_${direction}_delay -clock [dict get $reference clock] -$side $value $objects"
    incr rewritten
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|reference_pin|\{\*\}} $line]} {
    fail "$source_sdc line $number is not resolved: $line"
  }
  puts $out $line
}
puts $out ""
puts $out "# CLOCK TREE"
puts $out "# The delays count from the ideal edge and include the built tree's arrival,"
puts $out "# so the clocks must be propagated, as sign-off propagates them."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "HANDOFF $numeric_sdc: $rewritten delays resolved at corner $corner"
