set sdc $::env(HANDOFF_SDC)

proc fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

# The kit's files warn of every timing group on an output port
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# The SPEF's divider is taken from its header, because a flat layout's SPEF
# may use | to keep a slash inside a name.
set spef $::env(HANDOFF_SPEF)
set file [open $spef]
set divider ""
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
  if {[string match {\*D_NET*} $line]} {
    break
  }
}
close $file
if {$divider eq ""} {
  fail "$spef has no *DIVIDER line in its header"
}
sta::set_path_divider $divider
if {[catch { read_spef $spef } message]} {
  fail "$spef does not load: $message"
}
sta::set_path_divider /

# SDC
# A hand-off SDC must load with the hand-off views alone, and on this machine
# a file that it sources would be found, so the session refuses any source.
# Every warning, such as a name that matches nothing, fails the check.
rename source tcl_source
proc source {args} {
  error "it sources [lindex $args end], which is no hand-off view"
}
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  fail "$sdc does not load: $message"
}
if {[regexp -line {^(Warning|Error).*$} $messages first]} {
  fail "$sdc loads with warnings, the first: $first"
}

report_checks -path_delay min_max -group_path_count 1 -format end
puts "HANDOFF $sdc loads on $::env(HANDOFF_NETLIST) with $spef"
