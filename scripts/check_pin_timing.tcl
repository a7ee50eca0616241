proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# The sign-off command counts port budgets from the mean clock arrival of the main tree. The
# tracking port registers sit on an early branch, so this check times the tracking ports once
# more against the core_clk pin itself, as the modem sees them.

set corner [setting CORNER slow]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
    puts "PIN TIMING FAIL: CORNER must be slow or fast, not '$corner'"
    exit 1
}
set corner_name [dict get $corner_names $corner]

set signoff_dir [setting SIGNOFF_DIR build/signoff]
set netlist [setting TOP_NETLIST $signoff_dir/crenel_lcr/layout/final.v]
set spef [setting TOP_SPEF $signoff_dir/crenel_lcr/parasitics/$corner_name.spef]
set tile_lib [setting TILE_LIB build/lcr_tile/views/lcr_tile_$corner.lib]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [concat \
    [glob -nocomplain $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib] \
    [glob -nocomplain $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${corner}_*.lib] \
    [glob -nocomplain $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_${corner}_*.lib] \
    [list $tile_lib]]

set missing {}
foreach file [concat $libraries [list $netlist $spef]] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $libraries] < 4 || [llength $missing]} {
    puts "PIN TIMING FAIL: missing $missing"
    exit 1
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
if {![link_design crenel_lcr]} {
    puts "PIN TIMING FAIL: crenel_lcr does not link"
    exit 1
}
read_spef $spef

# CLOCK AND ENVIRONMENT
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# TRACKING PORTS, FROM THE PIN
set inputs [get_ports {trk_sample* trk_sample_valid trk_chip_strobe trk_epoch_strobe}]
set outputs [get_ports {trk_phase* trk_lock}]
set_driving_cell -lib_cell sg13g2_buf_4 $inputs
set_load 0.01 $outputs
set_input_delay -max 5.65 -clock core_clk $inputs
set_input_delay -min 0 -clock core_clk $inputs
set_output_delay -max 5.65 -clock core_clk $outputs
set_output_delay -min 0 -clock core_clk $outputs

set worst {}
foreach {kind args} [list \
    "input setup" [list -from $inputs -path_delay max] \
    "input hold" [list -from $inputs -path_delay min] \
    "output setup" [list -to $outputs -path_delay max] \
    "output hold" [list -to $outputs -path_delay min]] {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "PIN TIMING FAIL: no $kind path of the tracking ports was found"
        exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "  %-13s worst slack %7.3f ns at %s" $kind $slack $corner_name]
    lappend worst $slack
}
report_checks -to $outputs -path_delay max

set failed 0
foreach slack $worst {
    if {$slack < 0} { set failed 1 }
}
if {$failed} {
    puts "PIN TIMING FAIL: a tracking port misses its budget counted from the core_clk pin"
    exit 1
}
puts "PIN TIMING PASS"
