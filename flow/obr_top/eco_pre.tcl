# STRAY CLOCK SINKS
source $::env(TOP_HOOKS)/clock_sinks.tcl
attach_stray_sinks 1
buffer_far_sinks 1

# ECO HOLD AT SCAN INPUTS AND PORT REGISTERS
# The sign-off extraction stays annotated, so the new cells' nets are
# estimated by the resizer alone.
source $::env(TOP_HOOKS)/scan_hold.tcl
source $::env(TOP_HOOKS)/port_registers.tcl
set ::scan_hold_parasitics ""

# HOLD CELLS ON SETUP PATHS
# An HB4xp67 whose path has less setup slack than the ECO's margin becomes an
# HB1xp67, and the hold repair below makes up the rest with setup in view.
set small [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match port_hold_* [$inst getName]] || [[$inst getMaster] getName] ne "HB4xp67_ASAP7_75t_R" } {
    continue
  }
  if { [get_property [get_pins [$inst getName]/Y] slack_max] < $::env(ECO_SETUP_MARGIN) } {
    $inst swapMaster $small
    incr swapped
  }
}
utl::info FLW 936 "$swapped port hold cells on setup paths made HB1xp67."
repair_scan_hold [expr { $::env(ECO_HOLD_MARGIN) + 5 }] 2
repair_port_hold [port_input_pins] [expr { $::env(ECO_HOLD_MARGIN) + 5 }] 2 $::env(ECO_SETUP_MARGIN)

# PARTITION RESET INPUTS
# Each tap's reset register drives its partition's rst_n over a few microns,
# and the partition registers that input once at the pin. Flat timing read
# this hold 5.7 ps under the partition's own figure (+4.4 ps at
# u_part_2/rst_q, release_2), while the top, timing the pin against the
# partition's view, saw it met with its 10 ps margin. These eight pins get
# 10 ps more.
repair_port_hold [get_pins u_part_*/rst_n] [expr { $::env(ECO_HOLD_MARGIN) + 10 }] 2 $::env(ECO_SETUP_MARGIN)
