# EARLY BRANCH TRUNK
# Paths from the tracking registers into the main tree need about 0.9 ns of hold padding at the fast
# corner, while the paths from those registers back to the early branch have the least setup slack of
# the top. The nets that carry early-to-early paths, and those to the tracking outputs, are therefore
# held while hold is repaired, so that the padding lands after the fork, on the branches toward the
# main tree.
proc tracking_registers {} {
    set registers {}
    foreach inst [[[block] findRegion tracking] getRegionInsts] {
        if {[$inst findITerm CLK] ne "NULL"} { lappend registers [$inst getName] }
    }
    return $registers
}

proc early_trunk_nets {} {
    set registers [tracking_registers]
    set outputs {}
    set inputs {}
    foreach name $registers {
        lappend outputs [get_pins $name/Q]
        lappend inputs [get_pins $name/D]
    }
    set reached {}
    foreach cell [get_fanout -from $outputs -flat -only_cells] { dict set reached [sta::sta_to_db_inst $cell] 1 }
    lappend inputs [get_ports {trk_phase[*] trk_phase_valid trk_lock}]
    set trunk_cells {}
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [dict exists $reached $inst]} { dict set trunk_cells [$inst getName] 1 }
    }
    foreach name $registers { dict set trunk_cells $name 1 }

    set nets {}
    dict for {name unused} $trunk_cells {
        foreach iterm [[[block] findInst $name] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            dict set nets [$net getName] 1
        }
    }
    list [dict keys $nets] $trunk_cells
}

# A trunk net that also feeds the main tree gets a buffer for those loads, which the hold repair may pad.
# Scan inputs count as such loads, also on a tracking register, so that every chain hop can be padded.
proc split_trunk_forks {nets trunk_cells} {
    set forks 0
    foreach name $nets {
        set net [[block] findNet $name]
        set main_loads {}
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
            if {![$iterm isInputSignal]} continue
            set scan_input [expr {[[$iterm getMTerm] getName] eq "SCD"}]
            if {!$scan_input && [dict exists $trunk_cells [[$iterm getInst] getName]]} continue
            lappend main_loads [sta::db_to_sta_pin $iterm]
        }
        if {![llength $main_loads] || $driver eq "NULL"} continue
        if {[llength $main_loads] == [llength [$net getITerms]] - 1} continue
        lassign [$driver getLocation] x y
        set fork early_fork[incr forks]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $main_loads -location [list [um $x] [um $y]] \
            -buffer_name $fork -net_name $fork
    }
    puts "early branch trunk: [llength $nets] nets held, $forks forks split"
}

# A spare flop's scan input can hang on a trunk net, so the held spare flops are freed while the
# forks are split in front of them.
proc with_trunk_held {script} {
    lassign [early_trunk_nets] nets trunk_cells
    set spare_flops [lmap inst [spare_cells] { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
    foreach inst $spare_flops { $inst setDoNotTouch 0 }
    split_trunk_forks $nets $trunk_cells
    foreach inst $spare_flops { $inst setDoNotTouch 1 }
    set held [lmap name $nets { sta::db_to_sta_net [[block] findNet $name] }]
    set_dont_touch $held
    uplevel 1 $script
    unset_dont_touch $held
}
