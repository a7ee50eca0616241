# CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays asserted through shift.
set_case_analysis 1 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget 20.0

# scan
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports keep the scan ports' budget in shift, so that the tile's pin registers stay timed.
set functional_in [get_ports {core_rst_n bc_valid bc_cmd* bc_verify bc_sample* bc_code* vf_* dp_ready}]
set functional_out [get_ports {bc_credit dp_valid dp_entry* dp_lane* dp_mag*}]
set_input_delay {*}$outside -max $port_budget $functional_in
set_input_delay {*}$outside -min 0.0 $functional_in
set_output_delay {*}$outside -max $port_budget $functional_out
set_output_delay {*}$outside -min 0.0 $functional_out
