# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

source $::env(TOP_HOOKS)/legalizer.tcl
