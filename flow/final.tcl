source flow/corners.tcl
set routed [dict get {lcr_tile 11_detail_route crenel_lcr 10_detail_route} $level]
if {$level eq "crenel_lcr"} { source flow/crenel_lcr/reports.tcl }
load_corners $routed

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside the rails.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect

# CHECKS
check_placement -verbose
set antenna_nets [check_antennas -report_file $stage_dir/final.antenna.rpt]
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rules" }
drt::check_drc -output_file $stage_dir/final.drc.rpt
set channel [open $stage_dir/final.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} { fail "the router's checker finds $violations violations" }
puts "router DRC: no violations"
check_supplies

# The top's resets, bist_start and unread APB inputs are timed by bounds alone or end nowhere.
if {$level eq "crenel_lcr"} {
    check_top_constraints
} else {
    check_unconstrained
}

write_verilog -remove_cells $fillers $stage_dir/final.v
check_level_spares
save_stage final

# EXTRACTED TIMING
# The database is written first, because extraction drops the router's patches. The timer takes the
# parasitics only from the SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_timing_summary final
report_hold_summary final
report_corner_slack final
report_clock_skew
report_design_area

if {$level eq "crenel_lcr"} {
    report_data_flow_paths $stage_dir/final.paths.rpt
    source flow/crenel_lcr/early_branch.tcl
}
