source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
source flow/crenel_lcr/trunk.tcl
load_corners 8_clock_tree

# TILE ANTENNA DIODES
# The tile's abstract carries no gate area, so the router cannot see the gates that a wire into a
# tile reaches, nor the gates that a tile's output drives. A diode stands beside every tile input
# pin and beside every gate that a tile drives, and detailed placement puts each on a site.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create [block] $::diode_master "tile_diode_[incr ::diode_count]"]
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
set halo [expr {round(6.0 * [[ord::get_db] getDbuPerMicron])}]
foreach tile [[block] getInsts] {
    if {[[$tile getMaster] getName] ne "lcr_tile"} continue
    set tile_box [$tile getBBox]
    foreach term [$tile getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$term isInputSignal]} {
            set pin [$term getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            # The pins face the spine: north on tiles 0 and 1, south on the mirrored tiles 2 and 3.
            if {[$tile getOrient] eq "MX"} {
                add_diode $net $x [expr {[$tile_box yMin] - $halo - 3780}]
            } else {
                add_diode $net $x [expr {[$tile_box yMax] + $halo}]
            }
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net [expr {$x + 1000}] $y
            }
        }
    }
}
puts "tile antenna diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# TILE PIN ROW
# The tile's abstract leaves Metal4 open in a 0.8 um strip along its pin edge, but the tile's own
# Via4 pads reach 0.1 um into that strip. A top wire that ran along the strip to a pin made a notch
# of 0.175 um against such a pad (M4.b). Metal4 is closed in the strip but for each pin and 0.21 um
# around it, so that wires reach the pins straight from outside the tile.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set setback [expr {round(0.21 * [[ord::get_db] getDbuPerMicron])}]
set strips 0
foreach tile [[block] getInsts] {
    if {[[$tile getMaster] getName] ne "lcr_tile"} continue
    set tile_box [$tile getBBox]
    set pins {}
    foreach term [$tile getITerms] {
        foreach mpin [[$term getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                set box [$term getBBox]
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![llength $pins]} { fail "[$tile getName] has no pins on Metal4" }
    set strip_low [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    set strip_high [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
    set left [$tile_box xMin]
    foreach pin [lsort -integer -index 0 $pins] {
        set right [expr {[lindex $pin 0] - $setback}]
        if {$right > $left} {
            odb::dbObstruction_create [block] $metal4 $left $strip_low $right $strip_high
            incr strips
        }
        set left [expr {max($left, [lindex $pin 2] + $setback)}]
    }
    if {[$tile_box xMax] > $left} {
        odb::dbObstruction_create [block] $metal4 $left $strip_low [$tile_box xMax] $strip_high
        incr strips
    }
}
puts "Metal4 closed along the tile pin rows: $strips strips"

# LAYERS
# Top signals use Metal1 to Metal5, since TopMetal1 and TopMetal2 carry the grid. The top's cells are
# sparse, so Metal2 and Metal3 give up less to pin access than in the tile. The tile's 0.65 and 0.5
# left 1,333 tracks over at the mouths of the feeder pairs' SRAM pins, and 0.4 and 0.3 leave 4.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# GLOBAL ROUTE
file delete $stage_dir/9_global_route.congestion.rpt
global_route -congestion_report_file $stage_dir/9_global_route.congestion.rpt -verbose
report_congestion_summary $stage_dir/9_global_route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary 9_global_route_before_repair

# TIMING REPAIR
# The repairs skip nets that case analysis holds constant, and sign-off found 4.5 ns of slew on the
# long net behind scan_mode that selects the reset bypass. The design rules are repaired once with
# the scan controls free.
global_route -start_incremental
with_scan_shift {
    repair_design
}
repair_timing -setup -skip_pin_swap
with_trunk_held {
    with_spare_flops_free {
        repair_hold 0.1
    }
}
global_connect
detailed_placement
file delete $stage_dir/9_global_route.congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/9_global_route.congestion.rpt
check_route_overflow $stage_dir/9_global_route.congestion.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_antennas -report_file $stage_dir/9_global_route.antenna.rpt

# CHECKS AND TIMING
check_placement -verbose
estimate_parasitics -global_routing
check_top_constraints
check_supplies
report_clock_skew
report_timing_summary 9_global_route
report_hold_summary 9_global_route
report_corner_slack 9_global_route
report_data_flow_paths $stage_dir/9_global_route.paths.rpt

check_level_spares
save_stage 9_global_route
