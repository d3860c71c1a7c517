# CLOCK
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Shift is off in the functional mode. The SI checks of the scan flops stay
# timed, so the shift paths still get their hold repair.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# BOUNDARY
# write_timing_model counts a port's driving cell into every arc of the
# block's views, on the clock and on data inputs alike (up to 34 ps on a data
# input at SS, which made the views' hold arcs that much too easy). The
# sessions that write the views set writing_views. They take the clock with
# an ideal edge, and the data inputs with a bare transition: the 320 ps that
# the views allow at their inputs for setup, and a sharp edge for hold. The
# views' check arcs are scalars, taken at that one transition, so each view
# also states the 320 ps limit on its input pins (abstract session).
set data_inputs [all_inputs -no_clocks]
if {[info exists ::writing_views]} {
  set_input_transition -max 320 $data_inputs
  set_input_transition -min 0 $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_core]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin, so each side of the boundary gets
# half the period. The scan ports are registered too and get the same budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_n ev_valid ev_data[*] own_valid own_data[*] upd_credit cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 555 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 555 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
