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
# and -max_iterations did not bound it. This stage repairs setup only; hold
# was repaired after the tree and is repaired again by the ECO stage against
# the extraction.
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -setup {*}$args
}
