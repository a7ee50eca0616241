source flow/common.tcl
source flow/crenel_lcr/reports.tcl
load_stage 6_repair
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_placement
check_placement
check_supplies
estimate_parasitics -placement

report_timing_summary 7_detail_place
report_data_flow_paths $stage_dir/7_detail_place.paths.rpt

# CONGESTION
# Metal2 and Metal3 lose most to pin access and the grid's via stacks.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4-Metal5 0.10
# Nets of over 500 pins are left out. Only core_clk has that many, and its tree is not built yet.
file delete $stage_dir/7_detail_place.congestion.rpt
global_route -allow_congestion -skip_large_fanout_nets 500 \
    -congestion_report_file $stage_dir/7_detail_place.congestion.rpt
report_congestion_summary $stage_dir/7_detail_place.congestion.rpt

# IR DROP
# Fed at the TopMetal2 straps, which are the block's supply pins. The tiles' own drop is counted in their run.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}

check_level_spares
save_stage 7_detail_place
write_verilog $stage_dir/7_detail_place.v
