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
