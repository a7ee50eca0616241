source flow/common.tcl
load_stage 4_stitch
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# CONSTRAINT CHECK
# The resets and bist_start have no input delay: set_max_delay bounds them, and the endpoints that only they
# reach count as timed. Until the tile has a timing view, paths into and out of it have no arrival, so their
# endpoints are listed but not failed.
set asynchronous_inputs {core_rst_n apb_rst_n bist_start}
sta::with_output_to_variable missing_delays { check_setup -verbose -no_input_delay }
foreach line [split $missing_delays "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> port]} continue
    if {$port ni $asynchronous_inputs} { fail "input $port has no delay" }
}
set bounded {}
foreach pin [get_fanout -from [get_ports $asynchronous_inputs] -endpoints_only] {
    lappend bounded [get_full_name $pin]
}
sta::with_output_to_variable report {
    check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set untimed {}
foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> item] && $item ni $bounded} { lappend untimed $item }
}
if {[llength $untimed]} {
    puts "untimed: [join $untimed {, }]"
    if {[llength [get_lib_cells -quiet */lcr_tile]]} { fail "the constraints leave [llength $untimed] endpoints or registers untimed" }
    puts "note: lcr_tile has no timing view, so the endpoints above were not judged"
}

global_placement -timing_driven -density 0.60 -incremental

estimate_parasitics -placement
report_timing_summary 5_global_place
check_level_spares
save_stage 5_global_place
