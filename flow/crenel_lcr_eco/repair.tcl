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

# The layout reads the kit's cell Liberty, about 2% slower than the platform's that sign-off times
# with, and so can show a start path missing that sign-off passes. The repair holds every start cell
# and net and cannot mend such a path, so only a miss through a new cell or a touched net starts it.
proc on_eco {pin_name} {
    set iterm [[block] findITerm $pin_name]
    if {$iterm eq "NULL"} { return 0 }
    if {[odb::dbBoolProperty_find [$iterm getInst] eco_cell] ne "NULL"} { return 1 }
    set net [$iterm getNet]
    expr {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] ne "NULL"}
}

proc worst_eco_slack {min_max} {
    set worst ""
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[llength [lmap point [get_property $end points] {
                expr {[on_eco [get_full_name [get_property $point pin]]] ? 1 : [continue]} }]]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        } else {
            puts [format "start path, left to sign-off: %s %s %.3f ns" $min_max $endpoint $slack]
        }
    }
    if {$worst eq ""} { set worst 0.0 }
    return $worst
}

extract_and_read 3_repair_before
report_timing_summary 3_repair_before
report_hold_summary 3_repair_before
report_corner_slack 3_repair_before
set setup [worst_eco_slack max]
with_scan_shift { set hold [worst_eco_slack min] }
puts [format "extracted, worst missing path through the ECO (0 for none): setup %.3f ns, hold %.3f ns" $setup $hold]

if {$setup >= 0.0 && $hold >= 0.0} {
    puts "no miss on a path through the ECO: the routed ECO is kept as it is"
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
    if {$setup < 0.0} { repair_timing -setup -setup_margin 0.1 -skip_pin_swap }
    if {$hold < 0.0} { with_scan_shift { repair_timing -hold -hold_margin 0.05 } }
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
