source flow/corners.tcl
source flow/crenel_lcr/trunk.tcl
load_corners 9_global_route

# DETAILED ROUTE
set_routing_layers -signal Metal1-Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $stage_dir/10_detail_route.drc.rpt -verbose 1

# ROUTED TIMING REPAIR
# Estimates before routing missed long wires behind the hold cells on the tracking paths by up to
# 1.9 ns, so setup and hold are repaired once more on extracted wires. Sign-off takes the
# capacitance 12% higher at the slow corner and 12% lower at the fast one, which the margins cover.
# Only the functional mode is repaired here. With the scan controls free, the reset bypass puts
# untimed shift paths into the setup repair.
# The trunk is held as in the stages before, but its forks were split there: a fork put in here stood
# unplaced when the repair undid its rounds.
lassign [early_trunk_nets] trunk_nets trunk_cells
set held [lmap name $trunk_nets { sta::db_to_sta_net [[block] findNet $name] }]
set_dont_touch $held
with_spare_flops_free {
    repair_routed_timing -setup_margin 0.2 -hold_margin 0.1 \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
}
unset_dont_touch $held

check_antennas -report_file $stage_dir/10_detail_route.antenna.rpt
check_level_spares
save_stage 10_detail_route
