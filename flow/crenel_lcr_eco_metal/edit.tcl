source flow/corners.tcl
source flow/crenel_lcr_eco_metal/common.tcl

# START
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_constraints
source $::env(ECO_EDITS)

set base_cells [cell_places]
set layers $::env(ECO_LAYERS)
global_route -start_incremental

# EDITS
# A pin that leaves a net takes that net's wire with it, so the net is routed again inside the global
# router's session. A routed net that only gains pins is joined after the session, so that the global
# router leaves its wire alone and the detailed router adds the new branch to it.
set rerouted {}
set extended {}
set joins {}
foreach name $eco_new_nets {
    if {[[block] findNet $name] ne "NULL"} { fail "net $name is in the routed top already" }
    odb::dbNet_create [block] $name
}
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
    set net [find_net $net_name]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$net getName]} continue
    if {[$net getWire] ne "NULL" && $net_name ni $eco_new_nets} {
        set old [rewire $iterm NULL]
        lappend joins $iterm $net
        dict set extended [$net getName] 1
    } else {
        set old [rewire $iterm $net]
        dict set rerouted [$net getName] 1
    }
    if {$old ne "NULL"} { dict set rerouted [$old getName] 1 }
}
foreach connection $eco_ports {
    lassign $connection port net_name
    set term [[block] findBTerm $port]
    if {$term eq "NULL"} { fail "no port $port" }
    dict set rerouted [[$term getNet] getName] 1
    $term disconnect
    $term connect [find_net $net_name]
    dict set rerouted $net_name 1
}
foreach name [dict keys $rerouted] { dict unset extended $name }

# ROUTE
# Only the edited nets are routed, on the ECO's layers. Every other net keeps its wire as fixed, since
# the router would otherwise move wires of the start to make way. Where the edited nets cannot close
# around them, the other nets that the router names in its violations are freed and routed again.
proc restrict {name layers} {
    set_net_routing -layers $layers [get_nets [string map {[ \\[ ] \\]} $name]]
}
foreach name [concat [dict keys $rerouted] [dict keys $extended]] {
    odb::dbBoolProperty_create [[block] findNet $name] eco_touched 1
}
foreach name [dict keys $rerouted] {
    restrict $name $layers
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $rerouted] nets routed anew, [dict size $extended] nets extended, on $layers"
global_route -end_incremental -congestion_report_file $stage_dir/1_edit.congestion.rpt
foreach {iterm net} $joins { rewire $iterm $net }

# A net whose wire already reaches above the ECO's layers would be routed anew under the restriction,
# and lose its upper wire, so it is left free and its new branch may join it anywhere.
set top_level [[[[ord::get_db] getTech] findLayer [lindex [split $layers -] end]] getRoutingLevel]
foreach name [dict keys $extended] {
    if {[wire_top_level [[block] findNet $name]] <= $top_level} { restrict $name $layers }
}
set fixed [fix_wires]
set freed [route_edits 1_edit fixed -skip_antennas]

# ANTENNAS
# A net that breaks the antenna rules takes a free spare diode beside one of its gates, or else is routed
# again with metal bridges, which may reach the bridge layers. Nothing else may mend it: no diode is
# added and no cell moves.
set bridge_layers $::env(ECO_BRIDGE_LAYERS)
for {set round 1} {$round <= 3} {incr round} {
    set violating [violating_nets]
    puts "antennas: round $round, [llength $violating] nets"
    if {![llength $violating]} break
    set mended [mend_antennas $violating]
    set bridged [lmap name $violating { expr {$name in $mended || $bridge_layers eq "" ? [continue] : $name} }]
    if {![llength $mended] && ![llength $bridged]} break
    global_route -start_incremental
    foreach name $bridged {
        restrict $name $bridge_layers
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    lappend freed {*}[route_edits 1_edit fixed -bridge_antennas]
}
set violations [check_antennas -report_file $stage_dir/1_edit.antenna.rpt]
if {$violations} { fail "$violations nets break the antenna rules after spare diodes and rerouting" }
unfix_wires $fixed

# CHECKS
check_cells_kept $base_cells
set channel [open $stage_dir/1_edit.nets w]
foreach name [dict keys $rerouted] { puts $channel "$name\trouted anew" }
foreach name [dict keys $extended] { puts $channel "$name\textended" }
foreach name $freed { puts $channel "$name\tfreed for the router" }
close $channel
check_placement -verbose
set channel [open $stage_dir/1_edit.summary w]
puts $channel "spares used [llength $eco_spares]"
puts $channel "new nets [llength $eco_new_nets]"
puts $channel "nets routed anew [dict size $rerouted]"
puts $channel "nets extended [dict size $extended]"
puts $channel "nets freed for the router [llength [lsort -unique $freed]]"
puts $channel "antenna diodes [llength $::diodes_used]"
close $channel
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $stage_dir/1_edit.v
save_stage 1_edit
