source flow/lcr_tile/corners.tcl
load_corners 11_detail_route

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside the rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
check_unconstrained
check_supplies

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $stage_dir/final.v
save_stage final

# EXTRACTED TIMING
# The database is written first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_timing_summary final
report_hold_summary final
report_clock_skew
report_design_area
