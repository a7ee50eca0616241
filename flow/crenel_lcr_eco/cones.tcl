source flow/corners.tcl
source flow/crenel_lcr/reports.tcl

# START
# The routed top, with its fill taken out so that the new cells find free sites.
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints

remove_fillers
set start_cells [llength [[block] getInsts]]
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# EDITS
# Nets whose pins change are marked, so that the routing stages rebuild their wires. New cells and nets
# carry the ECO's name as a prefix, and every new cell an eco_cell property, which the later stages
# read, since new registers keep their RTL names.
set prefix $::env(ECO_NAME)_
set db [ord::get_db]
set touched {}
set new_cells {}
set moved_sinks {}

proc mark {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { fail "ECO: instance $name is not in the database" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "ECO: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "${::prefix}[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A cone input from a port is taken behind the port's input buffer, which every port has.
proc port_net {name} {
    set net [[[block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} { return [pin_net $buffer X] }
    }
    return $net
}

proc resolve {reference} {
    lassign $reference kind first second
    switch $kind {
        new {
            set net [[block] findNet $first]
            if {$net eq "NULL"} { set net [odb::dbNet_create [block] $first] }
            return $net
        }
        pin - like { return [pin_net [find_inst $first] $second] }
        port { return [port_net $first] }
        const {
            set master [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create [block] [$::db findMaster $master] "${::prefix}tie_[llength $::new_cells]"]
            lappend ::new_cells $tie
            set net [odb::dbNet_create [block] "${::prefix}tie_net_[llength $::new_cells]"]
            [$tie findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    fail "ECO: unknown reference $reference"
}

proc connect_pins {inst connections} {
    foreach {pin reference} $connections {
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        mark $net
    }
}

# New registers are built as their scan twins, with the scan enable of the register whose clock they share.
proc eco_register {name master connections} {
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create [block] [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { fail "ECO: register $name could not be made" }
    lappend ::new_cells $inst
    connect_pins $inst [dict remove $connections Q]
    set net [odb::dbNet_create [block] "${::prefix}[regsub -all {[^A-Za-z0-9_.]+} $name _]Q"]
    [$inst findITerm Q] connect $net
    set sibling [find_inst [lindex [dict get $connections CLK] 1]]
    set enable [pin_net $sibling SCE]
    [$inst findITerm SCE] connect $enable
    mark $enable
}

proc eco_cell {name master connections} {
    set inst [odb::dbInst_create [block] [$::db findMaster $master] "${::prefix}[string trim $name _]"]
    if {$inst eq "NULL"} { fail "ECO: cell $name could not be made" }
    lappend ::new_cells $inst
    connect_pins $inst $connections
}

proc eco_sink {name pin reference} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    mark $old
    lappend ::moved_sinks [$old getName]
    set net [resolve $reference]
    $iterm connect $net
    mark $net
}

proc eco_port {name reference} {
    fail "ECO: output port $name changes, which this flow does not handle"
}

# Registers first, so that cones can read their outputs.
set edits [split [read [set channel [open $::env(ECO_EDITS)]]] "\n"]
close $channel
foreach line $edits { if {[lindex $line 0] eq "eco_register"} { eval $line } }
foreach line $edits { if {[lindex $line 0] in {eco_cell eco_sink eco_port}} { eval $line } }
puts "ECO: [llength $new_cells] cells added, [llength $moved_sinks] sinks moved"

# PLACEMENT
# Each new cell starts at the mean of the placed pins that it connects to, and detailed placement
# then moves only the new cells, since every start cell is locked around it.
proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} { dict set placed [$inst getName] 1 }
}
for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[dict exists $placed [[$other getInst] getName]] && [[$other getInst] getName] ne [$inst getName]} {
                    lassign [pin_center $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        incr moved
    }
    if {!$moved} break
}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { fail "ECO: [$inst getName] has no placed neighbour" }
}

# A few rounds of moving each new cell to the mean of all its neighbours draw the cones together.
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} continue
            foreach other [$net getITerms] {
                if {[[$other getInst] getName] eq [$inst getName]} continue
                lassign [pin_center $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
}

# DEAD GATES
# Gates of the old cones that now drive nothing go, with the antenna diodes on their outputs.
proc live_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { return 1 }
    }
    return 0
}

set removed {}
set queue $moved_sinks
while {[llength $queue]} {
    set net [[block] findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [live_loads $net]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} continue
    set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $outputs] != 1} continue
    set inputs [lmap iterm [$driver getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" ? [$iterm getNet] : [continue]}
    }]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        mark $input
        lappend queue [$input getName]
    }
}
set channel [open $stage_dir/removed_cells.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "ECO: [llength $removed] dead cells removed"

# REGISTER TAPS
# Where a new cone reads a start register's net that also feeds start logic, a buffer of its own drives
# the new loads from beside the register, so that their wire does not slow the register's existing paths,
# nor the tracking outputs, whose registers drive the ports with a tight budget.
set taps 0
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] findITerm CLK] eq "NULL" || [lindex $drivers 0] in $new_cells} continue
    set new_loads {}
    set old_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[$iterm getInst] in $new_cells} { lappend new_loads $iterm } else { incr old_loads }
    }
    if {![llength $new_loads] || !$old_loads} continue
    incr taps
    set pins [lmap iterm $new_loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    lassign [[lindex $drivers 0] getLocation] driver_x driver_y
    set location [list [um $driver_x] [um $driver_y]]
    set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_2 -location $location \
        -buffer_name ${prefix}tap_$taps -net_name ${prefix}tap_net_$taps]
    if {[catch { set buffer [sta::sta_to_db_inst $buffer] }] || $buffer eq "NULL"} {
        fail "ECO: the tap buffer on $name was not made"
    }
    lappend new_cells $buffer
    mark [[$buffer findITerm X] getNet]
}
puts "ECO: $taps register outputs tapped by a buffer of their own"

# LEGALIZATION
set locked {}
foreach inst [[block] getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ECO CELLS
foreach inst $new_cells { odb::dbBoolProperty_create $inst eco_cell 1 }
set channel [open $stage_dir/added_cells.txt w]
puts $channel [join [lsort [lmap inst $new_cells { $inst getName }]] "\n"]
close $channel

# CLOCK AND RESET LEAVES
# Each new flop's clock and reset pins move to the nearest leaf of the same tree that has room under
# the fanout limit of 8. The search climbs buffers only, never past a clock gate, so a flop behind a
# gate stays on that gate's branch. A clock leaf must lie within three buffers up and as many below as
# the first one, to keep the flop's insertion delay. Many reset nets already carry eight sinks, whole
# subtrees of them, so a reset leaf may lie anywhere in the same tree and at any depth.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc is_buffer {inst} {
    expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

proc sink_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc leaf_nets {net depth exact} {
    set leaves {}
    set drives_cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![is_buffer [$iterm getInst]]} {
            set drives_cells 1
            continue
        }
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL" && $depth > 0} { lappend leaves {*}[leaf_nets $output [expr {$depth - 1}] $exact] }
    }
    if {$drives_cells && ($depth == 0 || !$exact)} { lappend leaves $net }
    return $leaves
}

proc move_to_leaf {inst pin exact} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} return
    set leaf [$iterm getNet]
    lassign [$inst getLocation] x y
    set best ""
    set top $leaf
    for {set depth 1} {$depth <= ($exact ? 3 : 64) && $best eq ""} {incr depth} {
        set driver [net_driver $top]
        if {![is_buffer $driver]} break
        set top [[$driver findITerm A] getNet]
        set best_distance ""
        foreach candidate [leaf_nets $top $depth $exact] {
            if {[sink_count $candidate] >= ($candidate eq $leaf ? 9 : 8)} continue
            lassign [[net_driver $candidate] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    # A leaf that a clock gate drives directly has no buffer to climb.
    if {$best eq "" && [sink_count $leaf] <= 8} { set best $leaf }
    if {$best eq ""} { fail "ECO: no $pin leaf near [$inst getName] has room" }
    if {$best ne $leaf} {
        $iterm disconnect
        $iterm connect $best
        mark $leaf
        mark $best
    }
    puts "leaf: [$inst getName] $pin on [$best getName], now [sink_count $best] sinks"
}

foreach inst $new_cells {
    if {[$inst findITerm CLK] eq "NULL"} continue
    move_to_leaf $inst CLK 1
    move_to_leaf $inst RESET_B 0
}

# SCAN
# Each new register joins the chain of the nearest chain register of its own clock, ahead of it, while
# that chain stays within 400 flops. A clock is known by its port, through the tree and the gates.
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc next_scan_inputs {net} {
    set found {}
    set seen {}
    set queue [list $net 0]
    while {[llength $queue]} {
        lassign $queue net inverted
        set queue [lrange $queue 2 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$inverted} { fail "scan: [$inst getName] takes an inverted scan input" }
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} { set output [$inst findITerm Y] }
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
                }
            }
        }
    }
    return $found
}

# The ports that a net reaches through buffers, delay cells and inverters.
proc reached_ports {net} {
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getBTerms] { lappend ports [$term getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm X]
            if {$output eq "NULL"} { set output [[$iterm getInst] findITerm Y] }
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    return $ports
}

set chain_of {}
set chain_length {}
set chain_clock {}
for {set chain 20} {$chain <= 28} {incr chain} {
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {[llength [set next [next_scan_inputs $net]]] == 1} {
        set inst [[lindex $next 0] getInst]
        if {!$length} { dict set chain_clock $chain [clock_port [[$inst findITerm CLK] getNet]] }
        dict set chain_of [$inst getName] $chain
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {"scan_out\[$chain\]" ni [reached_ports $net]} {
        fail "scan: the trace of chain $chain stops after $length flops, short of scan_out\[$chain\]"
    }
    dict set chain_length $chain $length
    puts "scan: chain $chain on [dict get $chain_clock $chain] holds $length flops"
}

foreach inst $new_cells {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name chain} $chain_of {
        if {[dict get $chain_length $chain] >= 400 || [dict get $chain_clock $chain] ne $clock} continue
        lassign [[[block] findInst $name] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "scan: no $clock chain has room for [$inst getName]" }
    set next_scan [[block] findInst $best]
    set scan_input [$next_scan findITerm SCD]
    set net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $net
    $scan_input connect [[$inst findITerm Q] getNet]
    mark $net
    mark [[$inst findITerm Q] getNet]
    set chain [dict get $chain_of $best]
    dict set chain_of [$inst getName] $chain
    dict incr chain_length $chain
    puts "scan: [$inst getName] joins chain $chain ahead of $best, which now holds [dict get $chain_length $chain] flops"
}

# GLOBAL ROUTE
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    odb::dbBoolProperty_create $net eco_touched 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $stage_dir/1_cones.congestion.rpt
report_congestion_summary $stage_dir/1_cones.congestion.rpt

set channel [open $stage_dir/1_cones.summary w]
puts $channel "start cells (fill removed) $start_cells"
puts $channel "cells added [llength $new_cells]"
puts $channel "cells removed [llength $removed]"
puts $channel "nets rerouted [dict size $touched]"
close $channel

estimate_parasitics -global_routing
report_timing_summary 1_cones
report_hold_summary 1_cones
save_stage 1_cones
