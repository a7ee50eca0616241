# SPARE CELLS
# A cluster's cells, by master, short name and count. Every data input hangs on a tie cell of its
# cluster, at most eight to a tie, and every output stays open but a flop's on its scan chain. A tie's
# net must not take the tie's own name, which the netlist readers refuse.
set spare_mix {
    sg13g2_sdfrbpq_1 sdfrbpq 2
    sg13g2_nand2_1   nand2   4
    sg13g2_nor2_1    nor2    4
    sg13g2_inv_2     inv     3
    sg13g2_a21oi_1   a21oi   2
    sg13g2_o21ai_1   o21ai   2
    sg13g2_mux2_1    mux2    2
    sg13g2_xor2_1    xor2    1
    sg13g2_buf_4     buf     1
    sg13g2_antennanp diode   2
}
set spare_tie_master sg13g2_tielo
set spare_tie_loads 8

proc spare_mix_with {changes} {
    set mix {}
    foreach {master kind count} $::spare_mix {
        if {[dict exists $changes $kind]} { set count [dict get $changes $kind] }
        lappend mix $master $kind $count
    }
    return $mix
}

# LEGAL PLACES
# Spares are placed on free sites of the rows nearest their cluster's centre and held FIRM, so the
# placers work around them. Only fixed and held cells, blockages and other spares count as taken,
# because the movable cells of a seed placement are placed again later.
proc spare_taken_boxes {x y radius} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $radius || [$box xMin] > $x + $radius} continue
        if {[$box yMax] < $y - $radius || [$box yMin] > $y + $radius} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

proc place_spare {inst x y bounds} {
    upvar #0 spare_boxes boxes
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign $bounds left bottom right top
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $bottom || [$box yMin] + $height > $top} continue
        lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site < 80000} {incr step} {
            foreach sign {1 -1} {
                set site_x [expr {$start + $sign * $step * $site}]
                if {$site_x < max([$box xMin], $left) || $site_x + $width > min([$box xMax], $right)} continue
                if {[spare_overlaps $boxes $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $site_x $row_y
                $inst setPlacementStatus FIRM
                lappend boxes [list $site_x $row_y [expr {$site_x + $width}] [expr {$row_y + $height}]]
                return
            }
        }
    }
    fail "no free site for spare [$inst getName] near [um $x], [um $y] um"
}

# A spare flop takes the reset of its clock domain: the net that most of the domain's registers use,
# tie cells aside. The nearest register could sit on a raw reset ahead of its synchronizer or on
# another domain's synchronized reset.
proc spare_reset_net {registers} {
    set votes {}
    foreach inst $registers {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set net [$reset getNet]
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { dict incr votes $net }
    }
    if {![dict size $votes]} { fail "no register of the cluster's clock has a reset net" }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

# CLUSTERS
# insert_spare_cluster NAME X Y MIX CLOCK_NET SCAN_ENABLE_NET REGISTERS ?BOUNDS? ?REGION?
# X and Y in um; REGISTERS are the database instances of the cluster's clock, from which the reset
# net is chosen; BOUNDS limits the places (um); REGION takes the cells into a placement region.
proc insert_spare_cluster {name x_um y_um mix clock_net scan_enable registers {bounds {}} {region NULL}} {
    set db [ord::get_db]
    set dbu [$db getDbuPerMicron]
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    if {$bounds eq {}} {
        set die [[block] getDieArea]
        set bounds [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    } else {
        set bounds [lmap value $bounds { expr {round($value * $dbu)} }]
    }
    set ::spare_boxes [spare_taken_boxes $x $y [expr {200 * $dbu}]]
    set reset_net [spare_reset_net $registers]

    set cells {}
    set tied {}
    foreach {master_name kind count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { fail "no master $master_name for spares" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create [block] $master "spare_${name}_${kind}_$index"]
            if {$inst eq "NULL"} { fail "spare_${name}_${kind}_$index exists already" }
            place_spare $inst $x $y $bounds
            if {$region ne "NULL"} { $region addInst $inst }
            lappend cells $inst
            if {$kind eq "diode"} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                switch -- [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    RESET_B { $iterm connect $reset_net }
                    SCE { $iterm connect $scan_enable }
                    SCD {}
                    default {
                        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend tied $iterm }
                    }
                }
            }
        }
    }

    set tie_master [$db findMaster $::spare_tie_master]
    set ties 0
    for {set first 0} {$first < [llength $tied]} {incr first $::spare_tie_loads} {
        set tie_name "spare_${name}_tie_$ties"
        set tie [odb::dbInst_create [block] $tie_master $tie_name]
        place_spare $tie $x $y $bounds
        if {$region ne "NULL"} { $region addInst $tie }
        set net [odb::dbNet_create [block] "spare_${name}_low_$ties"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $::spare_tie_loads - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend cells $tie
        incr ties
    }

    # Flops are held only once the reset trees stand (hold_spare_flops).
    foreach inst $cells {
        if {![string match *_sdfrbpq_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    puts "spare cluster $name: [llength $cells] cells, $ties ties, reset on [$reset_net getName]"
    return $cells
}

proc spare_cells {} {
    lmap inst [[block] getInsts] { expr {[string match spare_* [$inst getName]] ? $inst : [continue]} }
}

# The clock tree builder and the hold repair cannot put a buffer in front of a held cell, so the spare
# flops are freed for those steps, and every later stage checks that they kept their masters and places.
proc with_spare_flops_free {script} {
    set flops [lmap inst [spare_cells] { expr {[$inst findITerm CLK] ne "NULL" && [$inst isDoNotTouch] ? $inst : [continue]} }]
    foreach inst $flops { $inst setDoNotTouch 0 }
    uplevel 1 $script
    foreach inst $flops { $inst setDoNotTouch 1 }
}

proc hold_spare_flops {} {
    set held 0
    foreach inst [spare_cells] {
        if {[string match *_sdfrbpq_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    puts "spare flops held: $held"
}

set spare_expected {lcr_tile 174 crenel_lcr 632}

# Every stage after the insertion checks that no spare was removed, resized, moved or freed.
proc check_spares {expected} {
    set found 0
    foreach inst [spare_cells] {
        incr found
        if {[$inst getPlacementStatus] ne "FIRM"} { fail "spare [$inst getName] is [$inst getPlacementStatus], not FIRM" }
        if {![$inst isDoNotTouch]} { fail "spare [$inst getName] is not held" }
        if {![regexp {^spare_[A-Za-z0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
            fail "spare [$inst getName] has no kind in its name"
        }
        set master [[$inst getMaster] getName]
        if {$kind eq "tie"} {
            if {$master ne $::spare_tie_master} { fail "spare [$inst getName] is a $master" }
        } elseif {[lsearch -exact $::spare_mix $kind] < 0 || [lindex $::spare_mix [expr {[lsearch -exact $::spare_mix $kind] - 1}]] ne $master} {
            if {!($kind eq "dlygate" && $master eq "sg13g2_dlygate4sd3_1")} { fail "spare [$inst getName] is a $master" }
        }
    }
    if {$found != $expected} { fail "expected $expected spare cells, found $found" }
    puts "spare cells in place: $found"
}

proc check_level_spares {} { check_spares [dict get $::spare_expected $::level] }
