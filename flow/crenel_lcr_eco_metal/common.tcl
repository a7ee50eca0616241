# NAMES
# The change finder and the spare choice write names as the netlist spells them, and the database
# escapes the brackets of some of them.
proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { set inst [[block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { fail "ECO: instance $name is not in the database" }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { set net [[block] findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { fail "ECO: net $name is not in the database" }
    return $net
}

# REWIRING
# Spares, their ties and some nets of the start are held (dont_touch). A pin moves from one net to
# another with the holds lifted for that step alone. Returns the net that the pin left, or NULL.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set holds {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend holds $object
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    foreach object $holds { $object setDoNotTouch 1 }
    return $old
}

# PLACES
proc cell_places {} {
    set places {}
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# No cell may be added, removed, moved or resized by the ECO.
proc check_cells_kept {before} {
    set after [cell_places]
    set changes {}
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend changes "$name removed"
        } elseif {[dict get $after $name] ne $place} {
            lappend changes "$name changed from $place to [dict get $after $name]"
        }
    }
    dict for {name place} $after {
        if {![dict exists $before $name]} { lappend changes "$name added" }
    }
    if {[llength $changes]} {
        fail "[llength $changes] cells differ from the start, the first: [lindex $changes 0]"
    }
    puts "cells: [dict size $after], none added, removed, moved or resized"
}

# The highest routing level that a net's wire reaches, vias included.
proc wire_top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set top 0
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# FIXED WIRES
proc fix_wires {} {
    set fixed {}
    foreach net [[block] getNets] {
        if {[odb::dbBoolProperty_find $net eco_touched] ne "NULL" || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        $net setWireType FIXED
        dict set fixed [$net getName] $net
    }
    return $fixed
}

proc unfix_wires {fixed} {
    dict for {name net} $fixed { $net setWireType ROUTED }
}

proc drc_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Fixed nets with a wire shape within a margin of a box, all in um.
proc wires_near {fixed_nets x0 y0 x1 y1 margin} {
    set dbu [[ord::get_db] getDbuPerMicron]
    lassign [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
        expr {round($value * $dbu)} }] left bottom right top
    set found {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    dict for {name net} $fixed_nets {
        if {[$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        set box [$wire getBBox]
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape xMax] >= $left && [$shape xMin] <= $right && [$shape yMax] >= $bottom && [$shape yMin] <= $top} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Routes the edited nets, and frees the fixed nets that the router's violations name, up to four times.
# Clock nets stay fixed, since a rerouted leaf moves the clock arrival of every register on it.
# A pass that leaves violations among the edited nets alone is followed by one with the router's full
# count of iterations. Returns the nets freed.
proc route_edits {stage fixed_variable antenna_option} {
    upvar 1 $fixed_variable fixed_nets
    set freed {}
    set iterations $::env(ECO_ROUTE_ITERATIONS)
    for {set pass 1} {$pass <= 4} {incr pass} {
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 $antenna_option \
            -droute_end_iter $iterations \
            -output_drc $::stage_dir/$stage.drc.rpt -verbose 1
        set violations [drc_count $::stage_dir/$stage.drc.rpt]
        puts "route: pass $pass, $violations violations"
        if {!$violations} { return $freed }
        set channel [open $::stage_dir/$stage.drc.rpt]
        set report [read $channel]
        close $channel
        set names [regexp -all -inline -line {net:(\S+)} $report]
        set more 0
        foreach {match name} $names {
            if {![dict exists $fixed_nets $name] || [[dict get $fixed_nets $name] getSigType] eq "CLOCK"} continue
            [dict get $fixed_nets $name] setWireType ROUTED
            dict unset fixed_nets $name
            lappend freed $name
            incr more
        }
        if {!$more} {
            foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
                foreach name [wires_near $fixed_nets $x0 $y0 $x1 $y1 1.0] {
                    [dict get $fixed_nets $name] setWireType ROUTED
                    dict unset fixed_nets $name
                    lappend freed $name
                    incr more
                }
            }
        }
        puts "route: $more fixed nets freed beside the violations"
        if {!$more} {
            if {$iterations == 64} break
            set iterations 64
        }
    }
    fail "the router leaves $violations violations, see $::stage_dir/$stage.drc.rpt"
}

# SPARE DIODES
# A net that breaks an antenna rule takes the nearest free spare diode within reach of one of its gates.
set diodes_used {}
proc free_diodes {} {
    set diodes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || ![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
        if {[[$inst findITerm A] getNet] eq "NULL"} { lappend diodes $inst }
    }
    return $diodes
}

proc violating_nets {} {
    set found {}
    foreach net [[block] getNets] {
        if {[odb::dbBoolProperty_find $net eco_touched] eq "NULL"} continue
        if {[check_antennas -net [$net getName]]} { lappend found [$net getName] }
    }
    return $found
}

proc mend_antennas {names} {
    set reach [expr {round($::env(ECO_DIODE_REACH) * [[ord::get_db] getDbuPerMicron])}]
    set mended {}
    foreach name $names {
        set net [[block] findNet $name]
        set best ""
        foreach diode [free_diodes] {
            lassign [$diode getLocation] diode_x diode_y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
                if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                    set best $diode
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts "antenna: no free spare diode within $::env(ECO_DIODE_REACH) um of a gate on [$net getName]"
            continue
        }
        rewire [$best findITerm A] $net
        lappend ::diodes_used [$best getName]
        lappend mended [$net getName]
        puts "antenna: [$best getName] joins [$net getName], [um $best_distance] um from its gate"
    }
    return $mended
}

# TIMING REPAIR
# The load on an edited net of a path that lies farthest from its driver.
proc worst_eco_load {pins} {
    set best ""
    set best_distance [expr {round(50 * [[ord::get_db] getDbuPerMicron])}]
    foreach pin $pins {
        set iterm [[block] findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        if {$driver eq ""} continue
        lassign [$driver getLocation] driver_x driver_y
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return $best
}

# A spare tie net is driven by a spare tie cell, whatever its own name.
proc spare_tie_net {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq "sg13g2_tielo"
            && [string match $::env(SPARE_PREFIX)* [$inst getName]]} { return 1 }
    }
    return 0
}

# A free spare of a master: its inputs on the spare tie nets and its output open.
proc nearest_free_spare {master near} {
    lassign [$near getLocation] x y
    set best ""
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![spare_tie_net $net])} { set free 0 }
        }
        if {!$free} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
