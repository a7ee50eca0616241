source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
load_corners 2_route

# EXTRACTED TIMING
# The routed ECO is extracted and timed at both corners. Repair runs only where this report shows a
# miss, and then changes only the cells on the failing paths.
# Sign-off takes the extracted capacitance 12% higher at the slow corner and 12% lower at the fast one,
# and so does this judgement.
proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $::stage_dir/$name.spef]
        set text [read $in]
        close $in
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { fail "no capacitance unit in $name.spef" }
        set out [open $::stage_dir/${name}_$corner.spef w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $corner $::stage_dir/${name}_$corner.spef
    }
}

extract_and_read 3_repair_before
report_timing_summary 3_repair_before
report_hold_summary 3_repair_before
report_corner_slack 3_repair_before
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
with_scan_shift { set hold [sta::time_sta_ui [sta::worst_slack_cmd min]] }
puts [format "extracted: setup WNS %.3f ns, hold WNS %.3f ns" $setup $hold]

set setup_margin 0.0
set hold_margin 0.0
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "no miss: the routed ECO is kept as it is"
} else {
    set before [llength [[block] getInsts]]
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [odb::dbBoolProperty_find $inst eco_cell] ne "NULL"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    # Only the new cells and the nets that the edits touched may change: every other net and cell is
    # held, so that the repair cannot reach into the start database's paths.
    set held {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach inst [[block] getInsts] {
        if {[odb::dbBoolProperty_find $inst eco_cell] ne "NULL" || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
    global_route -start_incremental
    repair_design
    if {$setup < $setup_margin} { repair_timing -setup -setup_margin 0.1 -skip_pin_swap }
    if {$hold < $hold_margin} { with_scan_shift { repair_timing -hold -hold_margin 0.05 } }
    foreach object $held { $object setDoNotTouch 0 }
    foreach inst [lrange [[block] getInsts] $before end] {
        $inst rename "$::env(ECO_NAME)_repair_[$inst getId]"
        odb::dbBoolProperty_create $inst eco_cell 1
    }
    global_connect
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    set_routing_layers -signal Metal1-Metal5
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $stage_dir/3_repair.drc.rpt -verbose 1
    set violations [check_antennas -report_file $stage_dir/3_repair.antenna.rpt]
    if {$violations} { fail "$violations nets break the antenna rules after the repair" }
    extract_and_read 3_repair_after
    report_timing_summary 3_repair_after
    report_hold_summary 3_repair_after
}

check_placement -verbose
save_stage 3_repair
