# CLOCK
# The period is the requirements' 115 MHz unless CORE_PERIOD sets a speed grade. The setup uncertainty stays
# at 3% of the 115 MHz period in the grade too, as the specification's limit asks.
set core_period 8.695
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan shift is off in functional use, so the scan muxes and the clock gates' test enables stay closed.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional use.
set_case_analysis 0 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every port is registered on both sides of the tile edge, so each side gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {$core_period / 2}]

# reset from the top's synchronizer
# The top's reset crosses the die to four tiles from one synchronizer, so it gets 69% of the period
# (6.0 ns at 115 MHz) and the tile's own reset tree the rest.
set_input_delay {*}$outside -max [expr {0.69 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]

# sample broadcast
set broadcast_in [get_ports {bc_valid bc_cmd* bc_verify bc_sample* bc_code*}]
set_input_delay {*}$outside -max $port_budget $broadcast_in
set_input_delay {*}$outside -min 0.0 $broadcast_in
set_output_delay {*}$outside -max $port_budget [get_ports bc_credit]
set_output_delay {*}$outside -min 0.0 [get_ports bc_credit]

# verification load
set_input_delay {*}$outside -max $port_budget [get_ports vf_*]
set_input_delay {*}$outside -min 0.0 [get_ports vf_*]

# dump
set dump_out [get_ports {dp_valid dp_entry* dp_lane* dp_mag*}]
set_input_delay {*}$outside -max $port_budget [get_ports dp_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dp_ready]
set_output_delay {*}$outside -max $port_budget $dump_out
set_output_delay {*}$outside -min 0.0 $dump_out

# scan
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
