# TIMING REPAIR
# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Repair stops at its buffer limit (RSZ-0060) while the return paths miss by
# 400 ps. The stage then goes on with what repair has done, and the log says so.
if {[catch {repair_timing_helper} message]} {
  puts "CTS: timing repair stopped: $message"
}
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
