# STRAY CLOCK SINKS
source $::env(TOP_HOOKS)/clock_sinks.tcl
attach_stray_sinks 1

# ECO HOLD AT SCAN INPUTS AND PORT REGISTERS
# The sign-off extraction stays annotated, so the new cells' nets are
# estimated by the resizer alone.
source $::env(TOP_HOOKS)/scan_hold.tcl
source $::env(TOP_HOOKS)/port_registers.tcl
set ::scan_hold_parasitics ""
repair_scan_hold [expr { $::env(ECO_HOLD_MARGIN) + 5 }] 2
repair_port_hold [port_input_pins] [expr { $::env(ECO_HOLD_MARGIN) + 5 }] 2
