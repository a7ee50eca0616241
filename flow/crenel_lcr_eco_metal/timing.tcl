source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
source flow/crenel_lcr_eco_metal/common.tcl
load_corners 1_edit

# EXTRACTED TIMING
# Sign-off takes the extracted capacitance 12% higher at the slow corner and 12% lower at the fast one,
# and so does this judgement.
proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    set in [open $::stage_dir/$name.spef]
    set text [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $text
        if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} { fail "no capacitance unit in $name.spef" }
        set out [open $::stage_dir/${name}_$corner.spef w]
        puts -nonewline $out $scaled
        close $out
        read_spef -corner $corner $::stage_dir/${name}_$corner.spef
    }
}

proc set_period {period} {
    set ::env(CORE_PERIOD) $period
    read_constraints
}

# A path belongs to the ECO when it passes a spare that the ECO uses or a net that it edited. Other
# misses are the start's, judged with the kit's Liberty, about 2% slower than sign-off's, and are
# listed for sign-off, which decides them.
proc on_eco {pin_name} {
    set iterm [[block] findITerm $pin_name]
    if {$iterm eq "NULL"} { return 0 }
    if {[$iterm getInst] in $::eco_spare_insts} { return 1 }
    set net [$iterm getNet]
    expr {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] ne "NULL"}
}

proc eco_misses {min_max} {
    set misses {}
    foreach end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {[llength [lmap pin $pins { expr {[on_eco $pin] ? 1 : [continue]} }]]} {
            lappend misses [list $slack $endpoint $pins]
        } else {
            puts [format "start path, left to sign-off: %s %s %.3f ns" $min_max $endpoint $slack]
        }
    }
    lsort -real -index 0 $misses
}

proc judge {label} {
    set setup [eco_misses max]
    with_scan_shift { set hold [eco_misses min] }
    set worst_setup [expr {[llength $setup] ? [lindex $setup 0 0] : 0.0}]
    set worst_hold [expr {[llength $hold] ? [lindex $hold 0 0] : 0.0}]
    puts [format "%s: ECO paths missing setup %d (worst %.3f ns), hold %d (worst %.3f ns)" \
        $label [llength $setup] $worst_setup [llength $hold] $worst_hold]
    list $setup $hold
}

source $::env(ECO_EDITS)
set eco_spare_insts [lmap name $eco_spares { find_inst $name }]
set periods $::env(ECO_PERIODS)

extract_and_read 2_timing_before
foreach period $periods {
    set_period $period
    report_timing_summary 2_timing_before_$period
    report_hold_summary 2_timing_before_$period
    report_corner_slack 2_timing_before_$period
}

# SPARE BUFFERS
# A setup miss on an ECO path takes a free spare buffer on the path's longest edited net, where the net
# reaches the endpoint side. The change is kept only if the worst ECO path gains and no hold check
# fails, and the loop ends at the first change that does not help.
set buffers_used {}
set_period [lindex [lsort -real $periods] 0]
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    lassign [judge "repair round $round"] setup hold
    if {![llength $setup]} break
    lassign [lindex $setup 0] slack endpoint pins
    set load [worst_eco_load $pins]
    if {$load eq ""} break
    set buffer [nearest_free_spare sg13g2_buf_4 [$load getInst]]
    if {$buffer eq ""} {
        puts "repair: no free spare buffer for [$load getInst]"
        break
    }
    begin_trial
    global_route -start_incremental
    set old_net [$load getNet]
    set new_net [odb::dbNet_create [block] "$::env(ECO_NAME)_buffer_$round"]
    set tie_net [rewire [$buffer findITerm A] $old_net]
    rewire [$buffer findITerm X] $new_net
    rewire $load $new_net
    foreach net [list $old_net $new_net $tie_net] {
        if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} { odb::dbBoolProperty_create $net eco_touched 1 }
        set_net_routing -layers $::env(ECO_LAYERS) [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    set fixed [fix_wires]
    route_edits 2_timing fixed -skip_antennas
    unfix_wires $fixed
    extract_and_read 2_timing_round_$round
    set_period [lindex [lsort -real $periods] 0]
    lassign [judge "repair round $round, trial"] trial_setup trial_hold
    set after [expr {[llength $trial_setup] ? [lindex $trial_setup 0 0] : 0.0}]
    if {$after <= $slack || [llength $trial_hold]} {
        puts [format "repair: %s on %s gains nothing (%.3f to %.3f ns), taken back" [$buffer getName] [$old_net getName] $slack $after]
        end_trial -undo
        extract_and_read 2_timing_undone
        set_period [lindex [lsort -real $periods] 0]
        break
    }
    end_trial -keep
    lappend eco_spare_insts $buffer
    lappend buffers_used [$buffer getName]
    puts [format "repair: %s on %s, worst ECO path from %.3f to %.3f ns" [$buffer getName] [$old_net getName] $slack $after]
}

# The worst path through a used spare, met or not.
proc eco_worst {min_max} {
    set pins {}
    foreach inst $::eco_spare_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
        }
    }
    set path [lindex [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1] 0]
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# JUDGEMENT
set failed {}
set summary {}
foreach period $periods {
    set_period $period
    lassign [judge "period $period ns"] setup hold
    if {[llength $setup] || [llength $hold]} { lappend failed $period }
    lassign [eco_worst max] setup_slack setup_end
    with_scan_shift { lassign [eco_worst min] hold_slack hold_end }
    lappend summary [format "period %s ns: worst path through the ECO, setup %.3f ns at %s, hold %.3f ns at %s" \
        $period $setup_slack $setup_end $hold_slack $hold_end]
    puts [lindex $summary end]
    report_timing_summary 2_timing_$period
    report_hold_summary 2_timing_$period
    report_corner_slack 2_timing_$period
}
if {[violating_nets] ne ""} { fail "antenna violations after the timing repair" }
set channel [open $stage_dir/2_timing.summary w]
puts $channel "spare buffers used [llength $buffers_used] $buffers_used"
puts $channel [join $summary "\n"]
close $channel
if {[llength $failed]} { fail "ECO paths miss at [join $failed { and }] ns" }

set_period [lindex [lsort -real $periods] 0]
check_placement -verbose
save_stage 2_timing
