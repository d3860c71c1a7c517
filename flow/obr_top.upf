# POWER DOMAINS
create_power_domain PD_AON -elements {.}
create_power_domain PD_SW -elements {u_part_4 u_part_5 u_part_6 u_part_7}

# SUPPLIES
# OpenROAD's read_upf has no supply commands, so it skips this block and the
# flow connects VDD and VDD_SW to the domains in pdngen instead.
if {[llength [info commands create_supply_net]] > 0} {
  create_supply_port VDD
  create_supply_port VDD_SW
  create_supply_port VSS
  create_supply_net VDD
  create_supply_net VDD_SW
  create_supply_net VSS
  connect_supply_net VDD -ports VDD
  connect_supply_net VDD_SW -ports VDD_SW
  connect_supply_net VSS -ports VSS
  set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
  set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

  # The board cuts VDD_SW on cards that serve four venues or fewer.
  add_port_state VDD -state {ON 0.7}
  add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
  add_port_state VSS -state {GND 0}
  create_pst obr_top_pst -supplies {VDD VDD_SW VSS}
  add_pst_state all_on -pst obr_top_pst -state {ON ON GND}
  add_pst_state switched_off -pst obr_top_pst -state {ON OFF GND}
}

# ISOLATION
# The clamps are AND gates instantiated in the top's RTL (obr_clamp), whose
# second input is the inverted east copy of the sequencer's isolation
# register. That copy follows iso_q one cycle later. Repair may give a clamp
# another drive or threshold voltage of the kit's AND2, so each of those is
# named; the hand-off UPF names the cells that its netlist uses.
set_isolation iso_sw \
  -domain PD_SW \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal iso_east_q \
  -isolation_sense high \
  -location parent
use_interface_cell iso_sw_clamp -domain PD_SW -strategy iso_sw -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL}
