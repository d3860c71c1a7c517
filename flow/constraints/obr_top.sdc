# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift and test mode are off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan muxes select functional data
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The partitions enter as timing models, which sign-off counts as views with
# no slow or fast corner of their own, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_cells {u_part_*}]
set_timing_derate -late -cell_delay 1.10 [get_cells {u_part_*}]

# CLK_CORE PORTS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set feed_inputs [get_ports {feed*_valid feed*_data[*]}]
set_input_delay {*}$core_edge -max 500 $feed_inputs
set_input_delay {*}$core_edge -min 0 $feed_inputs

set own_inputs [get_ports {own_valid own_data[*]}]
set_input_delay {*}$core_edge -max 555 $own_inputs
set_input_delay {*}$core_edge -min 0 $own_inputs

set core_outputs [get_ports {feed*_ready own_ready upd*_valid upd*_data[*]}]
set_output_delay {*}$core_edge -max 445 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# SCAN PORTS
# Scan ports reach partition pins and top registers in every mode, so they
# keep the feed and update budgets here. Chains 0 to 34 are clocked by
# clk_core; chain 35 holds the clk_apb registers, so its ports are budgeted
# against clk_apb, as in shift mode.
set apb_edge [at_mean_arrival clk_apb]
set core_bits {}
for { set bit 0 } { $bit < 35 } { incr bit } {
  lappend core_bits $bit
}
set core_scan_in [get_ports [lmap bit $core_bits { format {scan_in[%d]} $bit }]]
set core_scan_out [get_ports [lmap bit $core_bits { format {scan_out[%d]} $bit }]]
set apb_scan_in [get_ports {scan_in[35]}]
set apb_scan_out [get_ports {scan_out[35]}]
set_input_delay {*}$core_edge -max 500 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 445 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 500 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 445 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Chains run from the north pins to partitions up to 600 um away without a
# register. They carry data only in shift mode, whose 10 ns period times
# their setup, so only their hold is timed here.
set_false_path -setup -from $scan_inputs
# Partition chain outputs return unregistered for the same reason
set_false_path -setup -to $scan_outputs

# CLK_APB PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# ASYNCHRONOUS INPUTS
# pwr_good ends at its two-stage synchronizer. With one clk_core period from
# the pin, the first stage captures a fall within two periods, or three when
# it resolves to the old level. sync_out, iso_q and iso_east_q take three
# edges more, so isolate_n falls within five periods of the pin (5.6 ns), or
# six (6.7 ns), and the clamps follow within the next period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports pwr_good] \
  -to [get_pins {u_power_seq.u_pwr_good_sync.meta_q*/D}]
# pwr_good has no clock, so it has no hold relation to clk_core
set_false_path -hold -from [get_ports pwr_good]

# rst_core_n is asserted asynchronously and released through its
# synchronizer. One clk_core period keeps the release inside the cycle that
# the synchronizer samples it.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no clock, so it has no hold relation to clk_core
set_false_path -hold -from [get_ports rst_core_n]

# rst_apb_n is asserted asynchronously and released through its
# synchronizer in clk_apb, so one clk_apb period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_apb_n]
# rst_apb_n has no clock, so it has no hold relation to clk_apb
set_false_path -hold -from [get_ports rst_apb_n]

# CLOCK CROSSINGS
# APB requests cross into clk_core as held data behind a two-stage
# synchronizer. One clk_core period keeps the data ahead of the synchronized
# request.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# The request and its data are held across the crossing, so hold is not timed
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]

# Acknowledge and read data cross back the same way, held until the
# synchronized acknowledge is seen two clk_apb cycles later.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# The acknowledge and its data are held across the crossing, so hold is not timed
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
