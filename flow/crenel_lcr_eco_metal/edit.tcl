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
# The chosen spares are freed for the edits and held again after them. A pin that leaves a net takes
# that net's wire with it, so the net is routed again. A net that only gains pins keeps its wire, and
# the router adds the new branch to it.
set rerouted {}
set extended {}
foreach name $eco_spares { [find_inst $name] setDoNotTouch 0 }
foreach name $eco_new_nets {
    if {[[block] findNet $name] ne "NULL"} { fail "net $name is in the routed top already" }
    odb::dbNet_create [block] $name
}
foreach connection $eco_connections {
    lassign $connection inst_name pin net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { fail "$inst_name has no pin $pin" }
    set net [find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq [$net getName]} continue
        $iterm disconnect
        dict set rerouted [$old getName] 1
    }
    $iterm connect $net
    dict set extended [$net getName] 1
}
foreach connection $eco_ports {
    lassign $connection port net_name
    set term [[block] findBTerm $port]
    if {$term eq "NULL"} { fail "no port $port" }
    dict set rerouted [[$term getNet] getName] 1
    $term disconnect
    $term connect [find_net $net_name]
    dict set extended $net_name 1
}
foreach name $eco_spares { [find_inst $name] setDoNotTouch 1 }
foreach name $eco_new_nets { dict set rerouted $name 1 }
foreach name [dict keys $rerouted] { dict unset extended $name }

# ROUTE
# Only the edited nets are routed, on the ECO's layers. Every other net keeps its wire as fixed, since
# the router would otherwise move wires of the start to make way. Where the edited nets cannot close
# around them, the other nets that the router names in its violations are freed and routed again.
foreach name [concat [dict keys $rerouted] [dict keys $extended]] {
    odb::dbBoolProperty_create [[block] findNet $name] eco_touched 1
    set_net_routing -layers $layers [get_nets [string map {[ \\[ ] \\]} $name]]
}
foreach name [dict keys $rerouted] {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $rerouted] nets routed anew, [dict size $extended] nets extended, on $layers"
global_route -end_incremental -congestion_report_file $stage_dir/1_edit.congestion.rpt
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
    global_route -start_incremental
    set mended [mend_antennas $violating]
    set bridged {}
    foreach name $violating {
        if {$name in $mended || $bridge_layers eq ""} continue
        lappend bridged $name
        set_net_routing -layers $bridge_layers [get_nets [string map {[ \\[ ] \\]} $name]]
    }
    foreach name [concat $mended $bridged] {
        set net [[block] findNet $name]
        if {$name in $mended && [dict exists $extended $name]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {![llength $mended] && ![llength $bridged]} break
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
