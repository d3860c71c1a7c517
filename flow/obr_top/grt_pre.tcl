source $::env(TOP_HOOKS)/legalizer.tcl

# CONGESTION
# The stage routes again after power recovery without -allow_congestion, and
# stops there on the overflow that the first pass was allowed to leave.
rename global_route orfs_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  orfs_global_route {*}$args
}

# SETUP REPAIR ONLY
# After global routing, hold repair spent over 130 rounds on one endpoint
# that it could not close (-2.3 ps), inserting buffers and gaining nothing,
# and -max_iterations did not bound it. This stage repairs setup, and hold
# only at scan inputs and at the port registers' D pins, where a cell in
# front of the pin cannot cost setup.
#
# SLEW AFTER LEGALIZATION
# The stage repairs slew once, before legalization, which moves repeaters
# that repair dropped over a partition into the nearest channel or spine
# rows; their nets then run longer than repair assumed. Sign-off read 191
# pins over the slew limit on top_route_3, the worst (765 ps) at the input
# of such a repeater. After setup repair the cells are legalized, the moved
# nets routed again and slew repaired once more; the stage then legalizes
# and routes what that pass changed.
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -setup {*}$args
  source $::env(TOP_HOOKS)/scan_hold.tcl
  set ::scan_hold_parasitics -global_routing
  repair_scan_hold 20 3
  source $::env(TOP_HOOKS)/port_registers.tcl
  repair_port_hold [port_input_pins] 15 2
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "GRT: slew and capacitance repair after legalization"
  repair_design_helper
}
