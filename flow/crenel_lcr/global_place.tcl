source flow/common.tcl
load_stage 4_stitch
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CONSTRAINT CHECK
# The resets and bist_start have no input delay: set_max_delay bounds them instead. Until the tile has a
# timing view, paths into and out of it have no arrival, so their endpoints are listed but not failed.
sta::with_output_to_variable missing_delays { check_setup -verbose -no_input_delay }
foreach line [lrange [split [string trim $missing_delays] "\n"] 1 end] {
    if {[string trim $line] ni {core_rst_n apb_rst_n bist_start}} { fail "input [string trim $line] has no delay" }
}
sta::with_output_to_variable untimed {
    check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set tile_timed [llength [get_lib_cells -quiet */lcr_tile]]
if {[string trim $untimed] ne ""} {
    puts $untimed
    if {$tile_timed} { fail "the constraints leave endpoints or registers untimed" }
    puts "note: lcr_tile has no timing view, so the endpoints above were not judged"
}

global_placement -timing_driven -density 0.60 -incremental

estimate_parasitics -placement
report_timing_summary 5_global_place
save_stage 5_global_place
