# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks apb_clk]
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
# Shift holds scan_en and scan_mode high, so every scan flop takes its chain input and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK CHAINS
# Chains 0 to 19 pass through the tiles and chains 20 to 27 are the top's own, all on core_clk.
set core_outside [at_mean_arrival core_clk]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 20.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 20.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# APB_CLK CHAIN
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 20.0 [get_ports {scan_in[28]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[28]}]
set_output_delay {*}$apb_outside -max 20.0 [get_ports {scan_out[28]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[28]}]

# ASYNCHRONOUS INPUTS
# With scan_mode high the resets reach every flop directly. The tester holds them static during shift, so each
# only has to settle within half a shift period. bist_start still passes its synchronizer.
set asynchronous_inputs [get_ports {core_rst_n apb_rst_n bist_start}]
set_max_delay 20.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# FUNCTIONAL PORTS
# The tracking, APB and BIST ports follow the chain contents during shift. They stay timed, with the scan
# ports' budget, and like them count from the mean clock arrival: the specification counts the tracking
# budget from the core_clk pin in functional use only. The tracking registers hang on the early branch,
# about 2 ns ahead of that mean at the slow corner. Their outputs' minimum outside delay of 2 ns is the
# functional bound (0 ns from the pin) moved to the mean at the slow corner; in shift the tracking side's
# registers take their scan input, so nothing captures these outputs.
set tracking_inputs [get_ports {trk_sample[*] trk_sample_valid trk_chip_strobe trk_epoch_strobe}]
set tracking_outputs [get_ports {trk_phase[*] trk_phase_valid trk_lock}]
set_input_delay {*}$core_outside -max 20.0 $tracking_inputs
set_input_delay {*}$core_outside -min 0.0 $tracking_inputs
set_output_delay {*}$core_outside -max 20.0 $tracking_outputs
set_output_delay {*}$core_outside -min 2.0 $tracking_outputs

set core_functional_outputs [get_ports {bist_done bist_fail}]
set apb_functional_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_functional_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$core_outside -max 20.0 $core_functional_outputs
set_output_delay {*}$core_outside -min 0.0 $core_functional_outputs
set_input_delay {*}$apb_outside -max 20.0 $apb_functional_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_functional_inputs
set_output_delay {*}$apb_outside -max 20.0 $apb_functional_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_functional_outputs

# CLOCK CROSSINGS
# The two clocks stay separate tester clocks in shift. No chain mixes them, so the only paths between them are
# functional ones that scan_en has switched off. They keep a bound of half the shift period and no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
