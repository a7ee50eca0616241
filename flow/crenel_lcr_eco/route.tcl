source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
load_corners 1_cones

# DETAILED ROUTE
# The router keeps the wires of the start and routes the nets that the edits left open.
set_routing_layers -signal Metal1-Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $stage_dir/2_route.drc.rpt -verbose 1

# ANTENNAS
# Rerouted nets can break the antenna rules again, so each round of diodes is routed and checked anew.
set prefix $::env(ECO_NAME)_

proc lock_start_cells {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [odb::dbBoolProperty_find $inst eco_cell] ne "NULL"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $stage_dir/2_route.antenna.rpt]
    puts "antennas: round $round, $violations nets"
    if {!$violations} break
    set before [llength [[block] getInsts]]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    foreach inst [lrange [[block] getInsts] $before end] {
        $inst rename "${prefix}diode_${round}_[$inst getId]"
        odb::dbBoolProperty_create $inst eco_cell 1
    }
    global_connect
    set locked [lock_start_cells]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $stage_dir/2_route.drc.rpt -verbose 1
}
if {[check_antennas -report_file $stage_dir/2_route.antenna.rpt]} { fail "antenna violations remain after three rounds" }

check_placement -verbose
save_stage 2_route
