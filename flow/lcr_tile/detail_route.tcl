source flow/corners.tcl
load_corners 10_global_route

# DETAILED ROUTE
set_routing_layers -signal Metal1-Metal5
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $stage_dir/11_detail_route.drc.rpt -verbose 1

check_antennas -report_file $stage_dir/11_detail_route.antenna.rpt
check_level_spares
save_stage 11_detail_route
