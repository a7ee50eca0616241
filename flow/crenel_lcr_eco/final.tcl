source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
load_corners 3_repair

# FILL
# The same plain fill as the start, laid again around the new cells.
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
check_top_constraints

write_verilog -remove_cells $fillers $stage_dir/final.v
save_stage final

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_timing_summary final
report_hold_summary final
report_corner_slack final
report_clock_skew
report_design_area
report_data_flow_paths $stage_dir/final.paths.rpt
source flow/crenel_lcr/early_branch.tcl
