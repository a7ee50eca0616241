# CLOCKS
# The period is the requirements' 115 MHz unless CORE_PERIOD sets a speed grade. The setup uncertainty stays
# at 3% of the 115 MHz period in the grade too, as the specification's limit asks.
set core_period 8.695
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name apb_clk -period 25.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.750 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.050 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional use holds both scan controls low, so the scan multiplexers pass data and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# TRACKING INTERFACE, core_clk
# The modem counts its budgets from the core_clk pin, and the tracking port registers hang on an
# early branch near that pin, so these delays take no reference register.
set tracking_inputs [get_ports {trk_sample[*] trk_sample_valid trk_chip_strobe trk_epoch_strobe}]
set tracking_outputs [get_ports {trk_phase[*] trk_phase_valid trk_lock}]
set_input_delay -clock core_clk -max 5.65 $tracking_inputs
set_input_delay -clock core_clk -min 0.0 $tracking_inputs
set_output_delay -clock core_clk -max 5.65 $tracking_outputs
set_output_delay -clock core_clk -min 0.0 $tracking_outputs

set core_outside [at_mean_arrival core_clk]

# APB SLAVE, apb_clk
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 11.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 11.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# ASYNCHRONOUS INPUTS
# Both resets assert asynchronously and bist_start passes a two-flop synchronizer, so each only has to reach its
# synchronizer, within half a core_clk period. Hold is meaningless for them.
set asynchronous_inputs [get_ports {core_rst_n apb_rst_n bist_start}]
set_max_delay [expr {$core_period / 2}] -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# SOUTH EDGE
# The BIST results are static levels from core_clk registers, and the chains carry nothing while scan_en
# is 0, but these ports stay timed in functional use. They get half the period outside, as every port of
# the tile does. Chain 28 is on apb_clk, the others on core_clk.
set half_period [expr {$core_period / 2}]
set_output_delay {*}$core_outside -max $half_period [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail}]

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $half_period $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $half_period $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 12.5 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[28]}]
set_output_delay {*}$apb_outside -max 12.5 [get_ports {scan_out[28]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[28]}]

# CLOCK CROSSINGS
# Every crossing between core_clk and apb_clk goes through a two-flop synchronizer or is held stable by a toggle
# handshake until the synchronized toggle is seen. Bounding each to one core_clk period, the shorter one, keeps the
# held data ahead of its toggle. Hold is meaningless across asynchronous clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
