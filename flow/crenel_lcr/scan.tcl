# SCAN FLOP SWAP
# Each flop is rebuilt as its scan twin on the same nets, with SCE on the scan enable. SCD stays open until the
# chains are stitched by location.
proc replace_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} {
            if {[regexp {^sg13g2_(df|dl)} $master_name] && ![string match sg13g2_dlygate* $master_name]} {
                fail "[$inst getName] is a $master_name, which has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master_name]] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops replaced by scan flops"
}

# A flop that samples another clock domain, a port or a constant may go metastable and must not end a chain.
proc first_stage {inst own_flops} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master_name]} { return 1 }
        if {[dict exists $::scan_twin_of $master_name] && ![dict exists $own_flops [$driver getName]]} { return 1 }
    }
    return 0
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $iterm connect $net
    }
    return $net
}

# CHAIN STITCHING
# The flops of one clock are cut, in Hilbert order, into chains on scan_in/scan_out[first_chain ...].
proc stitch_scan_chains {clock first_chain chain_count max_length} {
    set block [block]
    set die [$block getDieArea]
    set scale_x [expr {1023.0 / [$die dx]}]
    set scale_y [expr {1023.0 / [$die dy]}]
    set ::scan_twin_of {}
    dict for {plain twin} $::scan_twins { dict set ::scan_twin_of $twin $plain }

    set flops {}
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        dict set flops [$inst getName] [list [hilbert_index [expr {int($x * $scale_x)}] [expr {int($y * $scale_y)}]] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [dict values $flops]] { lindex $entry 1 }]
    set total [llength $ordered]
    set length [expr {($total + $chain_count - 1) / $chain_count}]
    if {$length > $max_length} {
        fail "scan: $total $clock flops need chains of $length, over $max_length"
    }

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first_chain + $chain}]
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set tail [llength $members]
        while {[incr tail -1] >= 0 && [first_stage [lindex $members $tail] $flops]} {}
        if {$tail < 0} {
            fail "scan: chain $port has no flop that may end it"
        }
        set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

        set in_port [$block findBTerm "scan_in\[$port\]"]
        set in_net [$in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
            $in_port connect $in_net
        }
        set previous_net $in_net
        set index 0
        foreach inst $members {
            [$inst findITerm SCD] connect $previous_net
            set previous_net [output_net [$inst findITerm Q] "scan_chain${port}_[incr index]"]
        }

        # The netlist drives an unstitched scan_out from a tie cell, which goes.
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set old_net [$out_port getNet]
        $out_port disconnect
        if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
            set drivers {}
            set loads 0
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
            }
            if {!$loads} {
                foreach driver $drivers {
                    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
                }
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $previous_net
        puts "scan: chain $port on $clock holds [llength $members] flops"
    }
}
