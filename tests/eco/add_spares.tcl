source flow/common.tcl

# STAND-IN SPARES
# Puts a few clusters of spare cells into a copy of a routed top that has none, so that the metal-only
# ECO flow can be tried before a top with its own spares exists. Each cluster stands beside a unit,
# every spare is held, its data inputs are tied low and its flops join a scan chain, as in a top built
# with spares. SPARE_START names the routed database, and the result is STAGE_DIR/spares.odb.
# A tie net must not share its cell's name, since sign-off's netlist reader refuses a cell and a net of
# one name.
read_libraries
read_db $::env(SPARE_START)

set db [ord::get_db]
set dbu [$db getDbuPerMicron]

# Clusters: name, anchor cell pattern, clock port, early branch, reset anchor.
set clusters {
    west   u_handover.*           core_clk 0
    trk    u_trk_if.valid_in*     core_clk 1
    spine  u_bcast.*              core_clk 0
    east   u_search.*             core_clk 0
    regs   u_regs.*               core_clk 0
    apbclk u_apb_if.held_wdata*   apb_clk  0
}
set kinds {
    sdfrbpq sg13g2_sdfrbpq_1 4
    nand2   sg13g2_nand2_1   12
    nor2    sg13g2_nor2_1    10
    inv     sg13g2_inv_2     6
    a21oi   sg13g2_a21oi_1   6
    o21ai   sg13g2_o21ai_1   6
    mux2    sg13g2_mux2_1    4
    xor2    sg13g2_xor2_1    4
    buf     sg13g2_buf_4     4
    diode   sg13g2_antennanp 6
}

# CLOCK TREE
# A leaf is free-running when no clock gate stands between it and the port. The branch is the cell
# that the port's own net drives, which tells the early branch from the main tree.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_source {net} {
    set gated 0
    set branch ""
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return {}
        }
        set branch [$inst getName]
    }
    list [[lindex [$net getBTerms] 0] getName] $branch $gated
}

set leaves {}
foreach inst [[block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[dict exists $leaves [$net getName]]} continue
    dict set leaves [$net getName] [clock_source $net]
}

proc sinks {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc nearest_leaf {port early x y} {
    set best ""
    foreach {name source} $::leaves {
        lassign $source leaf_port branch gated
        if {$leaf_port ne $port || $gated || [string match trk_* $branch] != $early} continue
        set net [[block] findNet $name]
        if {[sinks $net] >= 8} continue
        set cost [distance [[net_driver $net] getInst] $x $y]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { fail "no free $port leaf with room" }
    return $best
}

# PLACEMENT
remove_fillers
set spares {}
foreach {cluster pattern port early} $clusters {
    set anchors [lmap inst [[block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
    if {![llength $anchors]} { fail "no cell matches $pattern" }
    set x [expr {round([tcl::mathop::+ {*}[lmap inst $anchors { lindex [$inst getLocation] 0 }]] / double([llength $anchors]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap inst $anchors { lindex [$inst getLocation] 1 }]] / double([llength $anchors]))}]
    dict set centres $cluster [list $x $y]
    set cluster_kinds $kinds
    if {$cluster eq "trk"} { lappend cluster_kinds dlygate sg13g2_dlygate4sd3_1 2 }
    foreach {kind master count} $cluster_kinds {
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create [block] [$db findMaster $master] spare_${cluster}_${kind}_$n]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
            dict lappend by_cluster $cluster $inst
        }
    }
}
set locked {}
foreach inst [[block] getInsts] {
    if {$inst in $spares || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CONNECTIONS
global_route -start_incremental
set touched {}
proc connect {iterm net} {
    if {[$iterm getNet] ne "NULL"} { dict set ::touched [[$iterm getNet] getName] 1 }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc nearest_flop_pin {port early x y pin} {
    set best ""
    foreach inst [[block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $::leaves [$clock getName]]} continue
        lassign [dict get $::leaves [$clock getName]] leaf_port branch gated
        if {$leaf_port ne $port || [string match trk_* $branch] != $early} continue
        set cost [distance $inst $x $y]
        if {$best eq "" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    return [$best findITerm $pin]
}

foreach {cluster pattern port early} $clusters {
    lassign [dict get $centres $cluster] x y
    set ties 0
    set loads 8
    set flops {}
    foreach inst [dict get $by_cluster $cluster] {
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] in {CLK RESET_B SCD SCE}} continue
            if {$loads == 8} {
                set tie [odb::dbInst_create [block] [$db findMaster sg13g2_tielo] spare_${cluster}_tie_$ties]
                lassign [$inst getLocation] tie_x tie_y
                $tie setLocation $tie_x $tie_y
                $tie setPlacementStatus PLACED
                lappend spares $tie
                set tie_net [odb::dbNet_create [block] spare_${cluster}_low_$ties]
                [$tie findITerm L_LO] connect $tie_net
                incr ties
                set loads 0
            }
            connect [$inst findITerm [$mterm getName]] $tie_net
            incr loads
        }
        if {[$master getName] eq "sg13g2_sdfrbpq_1"} { lappend flops $inst }
    }
    foreach flop $flops {
        connect [$flop findITerm CLK] [nearest_leaf $port $early $x $y]
        connect [$flop findITerm RESET_B] [[nearest_flop_pin $port $early $x $y RESET_B] getNet]
        connect [$flop findITerm SCE] [[nearest_flop_pin $port $early $x $y SCE] getNet]
    }

    # The cluster's flops go into the chain of the nearest flop of the same clock, ahead of it.
    set next [nearest_flop_pin $port $early $x $y SCD]
    set chain_net [$next getNet]
    foreach flop $flops {
        connect [$flop findITerm SCD] $chain_net
        set chain_net [odb::dbNet_create [block] [$flop getName]_Q]
        connect [$flop findITerm Q] $chain_net
    }
    $next disconnect
    connect $next $chain_net
    puts "spares: cluster $cluster at [um $x] [um $y] um, $ties ties, [llength $flops] flops ahead of [[$next getInst] getName]"
}
set locked {}
foreach inst [[block] getInsts] {
    if {$inst in $spares || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ROUTE
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "spares: [llength $spares] cells, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $stage_dir/spares.drc.rpt -verbose 1
check_placement -verbose
check_antennas -report_file $stage_dir/spares.antenna.rpt
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $stage_dir/spares.v
save_stage spares
