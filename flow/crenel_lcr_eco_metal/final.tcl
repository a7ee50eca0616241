source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
source flow/crenel_lcr_eco_metal/common.tcl
load_corners 2_timing

# CHECKS
# The start's fill cells stay where they are, since no cell moved.
check_placement -verbose
set antenna_nets [check_antennas -report_file $stage_dir/final.antenna.rpt]
if {$antenna_nets} { fail "$antenna_nets nets break the antenna rules" }
drt::check_drc -output_file $stage_dir/final.drc.rpt
set violations [drc_count $stage_dir/final.drc.rpt]
if {$violations} { fail "the router's checker finds $violations violations" }
puts "router DRC: no violations"
check_supplies
check_top_constraints

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fillers $stage_dir/final.v
save_stage final

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_timing_summary final
report_hold_summary final
report_corner_slack final
report_design_area
source flow/crenel_lcr/early_branch.tcl
