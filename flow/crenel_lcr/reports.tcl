proc report_paths {file title args} {
    set stream [open $file a]
    puts $stream "\n==== $title"
    close $stream
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 3 {*}$args >> $file
}

proc instances_of {pattern} {
    get_cells -filter "ref_name =~ $pattern" *
}

# The worst setup paths of each part of the data flow.
proc report_data_flow_paths {file} {
    close [open $file w]
    set code_srams [instances_of RM_IHPSG13_1P_512x64*]
    set energy_srams [instances_of RM_IHPSG13_1P_256x32*]
    set tiles [instances_of lcr_tile]
    report_paths $file "feeder SRAM read" -from $code_srams
    report_paths $file "code select to the spine" -to [get_cells u_bcast.spine_code*]
    report_paths $file "spine to the tile-side registers" -from [get_cells u_bcast.spine_*]
    report_paths $file "spine to the tiles" -to [get_pins -of_objects $tiles -filter "direction == input"]
    report_paths $file "dump from the tiles" -from [get_pins -of_objects $tiles -filter "direction == output"]
    report_paths $file "tracking inputs" -from [get_ports trk_*]
    report_paths $file "tracking outputs" -to [get_ports trk_*]
    report_paths $file "energy read" -from $energy_srams
    report_paths $file "energy add and write" -from [get_cells u_energy.read_data*]
    report_paths $file "APB to core crossing" -from [get_clocks apb_clk] -to [get_clocks core_clk]
    report_paths $file "core to APB crossing" -from [get_clocks core_clk] -to [get_clocks apb_clk]
    report_paths $file "APB ports" -through [get_ports apb_*]
}

# Gcell edges over capacity in the router's congestion report, with their total excess in tracks.
# The router writes its report only where an edge is over capacity, so each stage removes the old
# report before it routes, and a missing report then means none.
proc report_congestion_summary {file} {
    if {![file exists $file]} {
        puts "congestion: no gcell edge over capacity (no report written)"
        return
    }
    set stream [open $file]
    set edges 0
    set excess 0
    while {[gets $stream line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr edges
            incr excess [expr {$usage - $capacity}]
        }
    }
    close $stream
    puts "congestion: $edges gcell edges over capacity by $excess tracks"
}

# CONSTRAINT CHECK
# The resets and bist_start are bounded by set_max_delay alone, and the inputs that the RTL leaves
# unread (apb_paddr[1:0], apb_penable, apb_pprot) end nowhere. Both count as timed, and anything
# else that check_setup lists fails the stage.
proc check_top_constraints {} {
    set asynchronous_inputs {core_rst_n apb_rst_n bist_start}
    set allowed $asynchronous_inputs
    foreach pin [get_fanout -from [get_ports $asynchronous_inputs] -endpoints_only] {
        lappend allowed [get_full_name $pin]
    }
    foreach port [all_inputs] {
        set net [[[block] findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend allowed [get_full_name $port] }
    }
    sta::with_output_to_variable report { check_setup -verbose }
    set untimed {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> item] && $item ni $allowed} { lappend untimed $item }
    }
    if {[llength $untimed]} {
        puts $report
        fail "the constraints leave [llength $untimed] endpoints or registers untimed: [join [lrange $untimed 0 9] {, }]"
    }
    puts "every endpoint is constrained"
}
