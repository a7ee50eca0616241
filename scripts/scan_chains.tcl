# SCAN CHAIN DESCRIPTION
# Each chain is traced in the stitched database from its scan_in port, over SCD and Q from flop to
# flop and through buffers, delay cells and inverters, to its scan_out port. A hardened block on the
# way adds the chain of its own description that starts at the pin reached.

proc scan_follower {master} {
    set name [$master getName]
    if {[regexp {^sg13g2_(buf|dlygate|clkbuf)} $name]} { return 0 }
    if {[regexp {^sg13g2_(inv|clkinv)} $name]} { return 1 }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc read_block_chains {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set chains {}
    foreach {- body} [regexp -all -inline {ScanChain "[^"]*?" \{(.*?)\n  \}} $text] {
        if {![regexp {ScanIn "([^"]+)";} $body -> scan_in] || ![regexp {ScanOut "([^"]+)";} $body -> scan_out]
            || ![regexp {ScanMasterClock "([^"]+)";} $body -> clock] || ![regexp {ScanCells(.*);} $body -> cells]} {
            fail "$file: a chain lacks its ScanIn, ScanOut, ScanMasterClock or ScanCells"
        }
        if {![regexp {ScanInversion ([01]);} $body -> inversion]} { fail "$file: a chain lacks its ScanInversion" }
        set members [lmap {- mark name} [regexp -all -inline {(!?)"([^"]+)"} $cells] { list $name [expr {$mark eq "!"}] }]

        # inversion from the last cell to the block's scan_out pin
        set tail $inversion
        foreach member $members { set tail [expr {$tail ^ [lindex $member 1]}] }
        dict set chains $scan_in [dict create scan_out $scan_out clock $clock cells $members tail $tail]
    }
    if {![dict size $chains]} { fail "$file holds no scan chain" }
    return $chains
}

# Every scan element that a net reaches through followers alone, as {kind object inverted}.
proc scan_successors {net inverted block_chains} {
    set found {}
    set queue [list [list $net $inverted]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port $bterm $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[dict exists $block_chains [$master getName] $pin]} { lappend found [list block $iterm $inverted] }
                continue
            }
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inverted]
                continue
            }
            set inverting [scan_follower $master]
            set out [output_iterm $inst]
            if {$inverting ne "" && $out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] [expr {$inverted ^ $inverting}]]
            }
        }
    }
    return $found
}

proc write_scan_chains {file block_files} {
    set block_chains {}
    foreach {master block_file} $block_files {
        dict set block_chains $master [read_block_chains $block_file]
    }

    # clock of every edge-triggered register
    set clock_of {}
    foreach clock [all_clocks] {
        foreach register [all_registers -clock $clock -edge_triggered] {
            dict set clock_of [[sta::sta_to_db_inst $register] getName] [get_name $clock]
        }
    }

    set scan_flops 0
    foreach inst [[block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
    }

    set scan_inputs [lsort -dictionary [lmap bterm [[block] getBTerms] {
        expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $scan_inputs]} { fail "no scan_in port" }

    set chains {}
    set placed {}
    set own_flops 0
    foreach scan_in $scan_inputs {
        set net [port_net $scan_in]
        if {$net eq "NULL"} { fail "$scan_in is not connected" }
        set cells {}
        set clocks {}
        set inverted 0
        set parity 0
        set scan_out ""
        while {$scan_out eq ""} {
            set next [scan_successors $net $inverted $block_chains]
            if {[llength $next] != 1} {
                fail "chain from $scan_in: [llength $next] scan elements follow [$net getName]"
            }
            lassign [lindex $next 0] kind object inverted
            switch $kind {
                port {
                    set scan_out [$object getName]
                    set parity [expr {$parity ^ $inverted}]
                }
                flop {
                    set name [$object getName]
                    if {[dict exists $placed $name]} { fail "chain from $scan_in reaches $name again" }
                    dict set placed $name 1
                    if {![dict exists $clock_of $name]} { fail "chain from $scan_in: $name has no clock" }
                    lappend cells [list [string map {\\ {}} $name] $inverted]
                    set parity [expr {$parity ^ $inverted}]
                    dict set clocks [dict get $clock_of $name] 1
                    incr own_flops
                    set inverted 0
                    set net [[$object findITerm Q] getNet]
                }
                block {
                    set inst [$object getInst]
                    set prefix "[$inst getName]/"
                    set entry $prefix[[$object getMTerm] getName]
                    if {[dict exists $placed $entry]} { fail "chain from $scan_in reaches $entry again" }
                    dict set placed $entry 1
                    set chain [dict get $block_chains [[$inst getMaster] getName] [[$object getMTerm] getName]]
                    foreach cell [dict get $chain cells] {
                        lassign $cell name cell_inverted
                        set cell_inverted [expr {$cell_inverted ^ $inverted}]
                        lappend cells [list $prefix$name $cell_inverted]
                        set parity [expr {$parity ^ $cell_inverted}]
                        set inverted 0
                    }
                    set clock_pin [get_pins $prefix[dict get $chain clock]]
                    set block_clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
                    if {[llength $block_clocks] != 1} { fail "$prefix[dict get $chain clock] carries [llength $block_clocks] clocks" }
                    dict set clocks [lindex $block_clocks 0] 1
                    set inverted [dict get $chain tail]
                    set net [[$inst findITerm [dict get $chain scan_out]] getNet]
                }
            }
            if {$net eq "NULL"} { fail "chain from $scan_in ends open after [llength $cells] flops" }
        }
        if {[dict size $clocks] != 1} { fail "chain from $scan_in mixes the clocks [dict keys $clocks]" }
        lappend chains [dict create scan_in $scan_in scan_out $scan_out clock [dict keys $clocks] cells $cells \
            inverted $parity]
        puts [format "scan chain %s to %s: %d flops on %s" $scan_in $scan_out [llength $cells] [dict keys $clocks]]
    }
    if {$own_flops != $scan_flops} { fail "the chains hold $own_flops of the $scan_flops scan flops" }

    # STIL
    set stream [open $file w]
    puts $stream "STIL 1.0;"
    puts $stream "// Scan chains of [[block] getName], traced by scripts/scan_chains.tcl in the stitched database."
    puts $stream "// Cells inside a hardened block are named INSTANCE/CELL, and a ! marks an inverted path into a cell."
    puts $stream "// Shift holds scan_en and scan_mode at 1."
    puts $stream ""
    puts $stream "Signals {"
    set signals {scan_en scan_mode}
    foreach chain $chains {
        lappend signals [dict get $chain clock]
    }
    foreach signal [lsort -unique $signals] { puts $stream "  \"$signal\" In;" }
    foreach chain $chains { puts $stream "  \"[dict get $chain scan_in]\" In;" }
    foreach chain $chains { puts $stream "  \"[dict get $chain scan_out]\" Out;" }
    puts $stream "}"
    puts $stream ""
    puts $stream "ScanStructures {"
    foreach chain $chains {
        regexp {\[(\d+)\]} [dict get $chain scan_in] -> number
        puts $stream "  ScanChain \"chain_$number\" {"
        puts $stream "    ScanLength [llength [dict get $chain cells]];"
        puts $stream "    ScanIn \"[dict get $chain scan_in]\";"
        puts $stream "    ScanOut \"[dict get $chain scan_out]\";"
        puts $stream "    ScanInversion [dict get $chain inverted];"
        puts $stream "    ScanEnable \"scan_en\";"
        puts $stream "    ScanMasterClock \"[dict get $chain clock]\";"
        puts $stream "    ScanCells"
        foreach cell [dict get $chain cells] {
            lassign $cell name inverted
            puts $stream "      [expr {$inverted ? "!" : ""}]\"$name\""
        }
        puts $stream "    ;"
        puts $stream "  }"
    }
    puts $stream "}"
    close $stream
}
