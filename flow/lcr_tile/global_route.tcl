source flow/corners.tcl
load_corners 9_clock_tree

# LAYERS
# Signals stay on Metal1 to Metal5, since TopMetal1 carries the grid and the supply pins. The cells'
# pins, the rails' via stacks and the pin row take much of Metal2 and Metal3, so those two layers
# give up most of their capacity.
set_routing_layers -signal Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL ROUTE
file delete $stage_dir/10_global_route.congestion.rpt
global_route -congestion_report_file $stage_dir/10_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary 10_global_route_before_repair

# TIMING REPAIR
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 0.1
with_spare_flops_free {
    repair_hold 0.1
}
global_connect
detailed_placement
file delete $stage_dir/10_global_route.congestion.rpt
global_route -end_incremental -congestion_report_file $stage_dir/10_global_route.congestion.rpt
check_route_overflow $stage_dir/10_global_route.congestion.rpt

# ANTENNAS
# The 10% margin leaves room for the detailed routes, which run longer than the global ones.
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
check_antennas -report_file $stage_dir/10_global_route.antenna.rpt

# CHECKS AND TIMING
check_placement -verbose
estimate_parasitics -global_routing
check_unconstrained
check_supplies
report_timing_summary 10_global_route
report_hold_summary 10_global_route

check_level_spares
save_stage 10_global_route
