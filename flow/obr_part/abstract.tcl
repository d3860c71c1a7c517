set corner $::env(ABSTRACT_CORNER)

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# With writing_views set the SDC leaves clk_core without a driving cell, which
# would otherwise enter every arc of the model. The views also serve shift, so
# scan_en is released.
set ::writing_views 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name obr_part_$corner $::env(ABSTRACT_DIR)/obr_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/obr_part.lef
}
