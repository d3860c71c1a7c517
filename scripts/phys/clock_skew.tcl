set corner $::env(PHYS_CORNER)
set clocks $::env(PHYS_CLOCKS)
set spef $::env(PHYS_SPEF)
set failures 0

if {![file exists $::env(PHYS_ODB)]} {
  puts "FAIL clock $corner: no database at $::env(PHYS_ODB)"
  exit 1
}
read_db $::env(PHYS_ODB)
foreach lib $::env(PHYS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PHYS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Only extracted parasitics judge the tree. Without them the figures come
# from placement estimates and the check fails.
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  source $::env(PHYS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  puts "FAIL clock $corner: no parasitics at $spef"
  incr failures
}
report_checks -path_delay max -group_path_count 1 > /dev/null

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}]]
}

proc print_row {label count values} {
  lassign [spread $values] low high mean
  puts [format "  %-30s %6d  %7.3f %7.3f %7.3f %7.3f" $label $count $low $high $mean [expr {$high - $low}]]
  return [list $low $high $mean]
}

# CLOCK SINKS
# Registers and macros by their clock pins. Clock gates are part of the tree
# and not sinks.
set block [ord::get_db_block]
set db [ord::get_db]
set sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set master [$db findMaster [get_property [$pin instance] ref_name]]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro [$master getName]" : "registers"}]
  set pin_clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  set arrival [late_arrival $pin]
  if {$pin_clocks eq "" || $arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $pin_clocks {
    dict lappend sinks [list $clock $kind] [list [get_full_name $pin] $arrival]
  }
}

# Clock pins of macros that all_registers leaves out, such as a hardened
# block whose view has no register. A pin counts when the clock network
# reaches it.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set kind "macro [$master getName]"
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set pin_clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {$pin_clocks eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      lappend unclocked $name
      continue
    }
    foreach clock $pin_clocks {
      set key [list $clock $kind]
      if {[dict exists $sinks $key] && [lsearch -index 0 [dict get $sinks $key] $name] >= 0} {
        continue
      }
      dict lappend sinks $key [list $name $arrival]
    }
  }
}

# Internal insertion of a hardened block, from the clock tree arcs of its
# view at this corner: the rising edge's min and max, in ns.
proc view_insertion {path pin} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$path does not give its times in ps"
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  set result {}
  foreach kind {min max} {
    set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    if {$start < 0 || $arc < 0 ||
        ![regexp {cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)} [string range $text $arc [expr {$arc + 200}]] -> value]} {
      error "no $kind clock tree arc on $pin in $path"
    }
    lappend result [expr {$value / 1000.0}]
  }
  return $result
}

set inner [dict create]
foreach {macro path pin} $::env(PHYS_INNER) {
  if {[catch {view_insertion $path $pin} insertion]} {
    puts "FAIL clock $corner: $insertion"
    incr failures
    continue
  }
  dict set inner $macro $pin $insertion
  puts [format "View of %s gives %.3f to %.3f ns of insertion behind %s" $macro {*}$insertion $pin]
}

# REPORT
# Latency is the late arrival of the rising edge at the clock pin, with the
# SDC's derates, in ns.
puts "Clock latency of [$block getName] at the $corner corner, parasitics $parasitics"
puts [format "  %-30s %6s  %7s %7s %7s %7s" sinks pins min max mean skew]
set summary {}
foreach clock $clocks {
  if {![dict exists $sinks [list $clock registers]]} {
    puts "FAIL clock $corner: $clock reaches no register"
    incr failures
    continue
  }
  puts "$clock"
  set registers [lmap entry [dict get $sinks [list $clock registers]] { lindex $entry 1 }]
  lassign [print_row registers [llength $registers] $registers] low high mean
  lappend summary $clock [list $low $high $mean]
  set all $registers
  set count [llength $registers]
  dict for {key entries} $sinks {
    lassign $key sink_clock kind
    if {$sink_clock ne $clock || $kind eq "registers"} {
      continue
    }
    set values [lmap entry $entries { lindex $entry 1 }]
    print_row $kind [llength $values] $values
    set all [concat $all $values]
    incr count [llength $values]

    # A hardened block's registers sit behind its pin by its own insertion
    set macro [lindex $kind 1]
    if {[dict exists $inner $macro]} {
      lassign [spread $values] pin_low pin_high
      dict for {pin insertion} [dict get $inner $macro] {
        lassign $insertion inner_low inner_high
        set through [list [expr {$pin_low + $inner_low}] [expr {$pin_high + $inner_high}]]
        puts [format "  %-30s %6s  %7.3f %7.3f %7s %7.3f" "$macro registers (pin + view)" "" \
          {*}$through "" [expr {[lindex $through 1] - [lindex $through 0]}]]
        set all [concat $all $through]
      }
    }
  }
  print_row "all sinks" $count $all
}

# VERDICT
# The specification states no clock latency or skew budget, so the check
# holds the tree to reaching every sink. The figures are for the record.
if {[llength $unclocked] > 0} {
  puts "FAIL clock $corner: [llength $unclocked] clock pins without a clock arrival, first [lindex $unclocked 0]"
  incr failures
}
if {$failures > 0} {
  exit 1
}
foreach {clock figures} $summary {
  lassign $figures low high mean
  puts [format "PASS clock %s %s: register latency %.3f to %.3f ns, skew %.3f ns (no budget in the specification)" \
    $corner $clock $low $high [expr {$high - $low}]]
}
