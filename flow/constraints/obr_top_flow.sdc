# Flow constraints of obr_top. The flow reads this file; sign-off reads the
# mode constraints. It is the functional mode with scan_en left free, so that
# repair builds a buffer tree on the scan enable and also repairs hold on the
# shift paths. test_mode is left free as well: under case analysis the flow
# gave it no port buffer and no repair, and its 84 loads saw 0.9 ns of
# transition at sign-off (signoff_top_1). It gates register enables only, so
# no clock path changes. The mode file is named by TOP_MODE_SDC, since the
# flow reads a copy of this file from its results folder.
source $::env(TOP_MODE_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
