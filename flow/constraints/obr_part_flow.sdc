# Flow constraints of obr_part. The flow reads this file; sign-off reads the
# mode constraints. It is the functional mode with scan_en left free, so that
# repair builds a buffer tree on the scan enable and also repairs hold on the
# shift paths. The mode file is named by PART_MODE_SDC, since the flow reads
# a copy of this file from its results folder.
source $::env(PART_MODE_SDC)
unset_case_analysis [get_ports scan_en]
