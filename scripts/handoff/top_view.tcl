set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_TOP_ODB)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# write_timing_model counts the clock ports' driving cell into every arc, so
# the session reads a copy of the functional mode with the driving cell on the
# other inputs only. The view also serves shift, so scan_en and test_mode are
# released.
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  puts "HANDOFF FAIL: $count driving cell lines on all inputs in $::env(HANDOFF_SDC), expected 1"
  exit 1
}
set copy [open $::env(HANDOFF_SDC_COPY) w]
puts -nonewline $copy $text
close $copy
read_sdc $::env(HANDOFF_SDC_COPY)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name obr_top_$corner $::env(HANDOFF_LIB)
if {$::env(HANDOFF_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "HANDOFF views of corner $corner written"
