source flow/common.tcl

# NETLIST
read_libraries
read_verilog $stage_dir/synth.v
link_design $level
read_constraints

# CORE SIZE
# The core holds the scan netlist at 52% utilization, so every flop counts at its scan twin's area.
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
        incr flops
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization 0.52
set core_area [expr {$cell_area / $utilization}]

set site_width 0.48
set row_height 3.78
set rows [expr {round(sqrt($core_area / 2.0) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(2.0 * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
puts [format "scan netlist: %.0f um2 in %d cells, %d flops; core %.2f x %.2f um" \
    $cell_area [llength [[block] getInsts]] $flops $core_width $core_height]

# DIE
# The margins keep the core on the site grid (0.48 um) and on whole rows (3.78 um), and the side
# margins are twice the top and bottom ones, so that the die keeps the core's 2:1.
set margin_x 15.36
set margin_y 7.56
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal1-Metal5

# PINS
# Every pin sits on the north edge, facing the spine. The groups run west to east: scan inputs,
# verification, the first half of the broadcast, clock and reset, the second half, dump and scan outputs.
proc ports_like {pattern} {
    set names {}
    foreach term [[block] getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
    }
    lsort -dictionary $names
}

set broadcast [concat [ports_like bc_valid] [ports_like bc_cmd*] [ports_like bc_verify] \
    [ports_like bc_sample*] [ports_like bc_code*] [ports_like bc_credit]]
set half [expr {[llength $broadcast] / 2}]
set order [concat \
    [ports_like scan_en] [ports_like scan_mode] [ports_like scan_in*] \
    [ports_like vf_*] \
    [lrange $broadcast 0 [expr {$half - 1}]] \
    [ports_like core_clk] [ports_like core_rst_n] \
    [lrange $broadcast $half end] \
    [ports_like dp_*] \
    [ports_like scan_out*]]

set all_ports [lsort [lmap term [[block] getBTerms] { $term getName }]]
set unplaced [lmap name $all_ports { expr {$name in $order ? [continue] : $name} }]
if {[llength $unplaced]} { fail "ports with no place on the north edge: $unplaced" }

# Pins take Metal4 tracks spread evenly over the middle 90% of the edge.
set pin_layer Metal4
set span [expr {0.9 * $die_width}]
set start [expr {0.05 * $die_width}]
set pitch [expr {$span / ([llength $order] - 1)}]
set index 0
foreach name $order {
    set x [expr {round(($start + $index * $pitch) / $site_width) * $site_width}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
        -pin_size {0.20 0.80} -force_to_die_boundary
    incr index
}
puts [format "%d pins on the north edge, %.2f um apart" [llength $order] $pitch]

save_stage 1_floorplan
