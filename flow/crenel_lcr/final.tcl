source flow/crenel_lcr/corners.tcl
source flow/crenel_lcr/reports.tcl
load_corners 10_detail_route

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
check_top_constraints
check_supplies

write_verilog -remove_cells $fillers $stage_dir/final.v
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
report_data_flow_paths $stage_dir/final.paths.rpt

# EARLY BRANCH
# The tracking port registers must see the clock at most 0.6 ns after the core_clk pin at the slow
# corner, and within 0.3 ns of their own mean.
set arrivals {}
foreach inst [[[block] findRegion tracking] getRegionInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    sta::with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins [$inst getName]/CLK] }
    if {![regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        fail "no rising core_clk arrival at [$inst getName]/CLK"
    }
    lappend arrivals $late
}
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {max($latest - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
puts [format "early branch: %d registers, latest arrival %.3f ns, mean %.3f ns, farthest from the mean %.3f ns" \
    [llength $arrivals] $latest $mean $spread]
if {[llength $arrivals] != 17 || $latest > 0.6 || $spread > 0.3} { fail "the early branch misses its bounds" }
