source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The resizer estimates the nets it changes from global routes, which the
# routed database does not keep in full (RSZ-0074), so the design is routed
# globally again first. Sign-off's own extraction of the routed layout, one
# file per corner, then stands for every net that the repair leaves alone.
remove_fillers
global_route -allow_congestion
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Slew and capacitance first: the flow repaired them against its own
# estimates, and after extraction 26 of the partition's pins exceeded the
# 320 ps slew limit by up to 32 ps (signoff_part_2).
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# CHANGED NETS
# Nets on a new, moved or resized cell lose their wires, so that the router
# connects them again. Supply and clock nets keep theirs.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL} } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $changed] nets lost their wires"
global_route -end_incremental -allow_congestion

# ROUTING
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULT
estimate_parasitics -global_routing
puts "ECO: after repair, on global-route estimates"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
