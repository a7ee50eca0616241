# SETTINGS FROM MAKE
set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Scan twins of the kit's flops, with the same data, clock and reset pins.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# LIBRARIES AND CONSTRAINTS
proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
}

# The timer only warns where a constraint names nothing, so each pattern of a query in the SDC
# must match on its own.
set object_queries {get_ports get_pins get_cells get_nets get_clocks}

proc strict_query {command args} {
    set found [::loose_$command {*}$args]
    set patterns [lindex $args end]
    if {"-quiet" ni $args && "-of_objects" ni $args && [string index $patterns 0] ne "-"} {
        foreach pattern $patterns {
            if {![llength [::loose_$command -quiet $pattern]]} { fail "$command $pattern matches nothing" }
        }
    }
    return $found
}

proc read_constraints {} {
    foreach command $::object_queries {
        rename ::$command ::loose_$command
        interp alias {} ::$command {} strict_query $command
    }
    set failed [catch { read_sdc $::env(FLOW_SDC) } message]
    foreach command $::object_queries {
        interp alias {} ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} { error $message }
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
    set_dont_use sg13g2_dlygate*
}

proc load_stage {name} {
    read_libraries
    read_db $::stage_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# DATABASE QUERIES
proc block {} { [[ord::get_db] getChip] getBlock }

proc um {dbu} { expr {double($dbu) / [[ord::get_db] getDbuPerMicron]} }

proc port_net {name} {
    set term [[block] findBTerm $name]
    if {$term eq "NULL"} { error "port $name is missing" }
    return [$term getNet]
}

# HILBERT ORDER
# Position along a Hilbert curve over a 1024 x 1024 grid, so that flops near each other on the die stay near
# each other in a chain.
proc hilbert_index {x y} {
    set size 1024
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# RESET TREES
# The placer's repair strings a net of hundreds of reset pins into a chain of buffers several
# nanoseconds long. Each such net gets a tree instead, built from the loads up: the loads, in Hilbert
# order, are cut into groups of at most max_fanout, each group gets a buffer at its centre, and the
# buffers are grouped again until no more than max_fanout remain on the net. The levels above the
# leaves may take a stronger cell, since their wires span the die.
proc reset_nets {max_fanout} {
    set nets {}
    foreach net [[block] getNets] {
        set resets 0
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$resets > $max_fanout && !$tied} { lappend nets $net }
    }
    return $nets
}

proc build_fanout_tree {net max_fanout cell prefix {upper_cell {}}} {
    set die [[block] getDieArea]
    set scale_x [expr {1023.0 / [$die dx]}]
    set scale_y [expr {1023.0 / [$die dy]}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $max_fanout} {
        set ordered {}
        foreach load $loads {
            lassign [[lindex $load 0] getLocation] x y
            lappend ordered [list [hilbert_index [expr {int($x * $scale_x)}] [expr {int($y * $scale_y)}]] {*}$load]
        }
        set ordered [lsort -integer -index 0 $ordered]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
            set group [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
            set pins {}
            set x 0.0
            set y 0.0
            foreach entry $group {
                lassign $entry order inst pin
                lappend pins [get_pins [$inst getName]/$pin]
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + [um $inst_x] / [llength $group]}]
                set y [expr {$y + [um $inst_y] / [llength $group]}]
            }
            set name ${prefix}_${level}_[llength $next]
            set level_cell [expr {$level > 0 && $upper_cell ne {} ? $upper_cell : $cell}]
            set buffer [insert_buffer -buffer_cell $level_cell -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name $name]
            lappend next [list [sta::sta_to_db_inst $buffer] A]
            incr buffers
        }
        set loads $next
        incr level
    }
    puts "reset tree on [$net getName]: $buffers buffers in $level levels"
}

# STAGE CHECKS
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc check_unconstrained {} {
    sta::with_output_to_variable found {
        check_setup -verbose
    }
    if {[string trim $found] ne ""} {
        puts $found
        fail "the constraints leave endpoints or registers untimed"
    }
    puts "every endpoint is constrained"
}

proc check_macros {} {
    set die [[block] getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set placed {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { fail "macro $name is not placed" }
        set box [$inst getBBox]
        foreach {x0 y0 x1 y1} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] break
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            fail "macro $name lies outside the die"
        }
        if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} { fail "macro $name is off the manufacturing grid" }
        foreach {other ox0 oy0 ox1 oy1} $placed {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { fail "macro $name overlaps $other" }
        }
        lappend placed $name $x0 $y0 $x1 $y1
    }
    puts "macros placed legally: [expr {[llength $placed] / 5}]"
}

# Before detailed placement the cells stand off their rows, so only the grid itself is traced.
proc check_supplies {{cells_legal 1}} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail "$open supply pins are unconnected" }
    foreach net {VDD VSS} {
        set options [expr {$cells_legal ? {} : {-floorplanning}}]
        if {[catch { check_power_grid -net $net {*}$options } message]} { fail "supply net $net: $message" }
    }
    puts "supply pins all connected"
}

# REPORTS
proc report_timing_summary {name} {
    set file $::stage_dir/$name.timing.rpt
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set channel [open $file w]
    puts $channel [format "setup WNS %.3f ns" [sta::time_sta_ui $wns]]
    puts $channel [format "setup TNS %.3f ns" [sta::time_sta_ui $tns]]
    close $channel
    tee -append -file $file { report_checks -path_delay max -group_path_count 20 -format end }
    tee -append -file $file { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 }
    tee -append -file $file { report_design_area }
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns" $name [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}

source flow/spares.tcl

# ROUTING OVERFLOW
# Detailed routing starts only from a global route within the overflow bound of "Crenel-LCR plan",
# section "Spare cells and metal-only ECOs". The router writes no report when nothing overflows.
proc check_route_overflow {report} {
    if {[catch { exec -ignorestderr python3 scripts/check_route_overflow.py $report --max-tracks 100 --absent-ok } result]} {
        puts $result
        fail "global routing left more tracks over capacity than the bound"
    }
    puts $result
}
