set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)

read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# With writing_views set the SDC gives no port a driving cell, which would
# otherwise enter every arc of the model: the clock takes an ideal edge and
# the data inputs a bare transition. The views also serve shift, so scan_en
# is released.
set ::writing_views 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# Once the tree is built, the views carry its insertion delay.
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# VIEWS
set view $::env(ABSTRACT_DIR)/obr_part_$corner.lib
write_timing_model -library_name obr_part_$corner $view

# INPUT TRANSITION LIMIT
# The setup arcs were taken with a 320 ps edge at every data input, which is
# also the kit's own limit. write_timing_model writes no limit, so the view
# states it on each input pin, where the top's repair and checks then see it.
set file [open $view]
set text [read $file]
close $file
set limits [regsub -all {\n( *)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : 320;" text]
if { $limits == 0 } {
  error "$view has no input pin to take the 320 ps limit; its format has changed."
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "$view: 320 ps limit on $limits input pins and buses"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/obr_part.lef
}
