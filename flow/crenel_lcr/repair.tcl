source flow/common.tcl
load_stage 5_global_place
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, placed at the pin.
buffer_ports

# DESIGN RULES
repair_design
estimate_parasitics -placement
repair_timing -setup

global_connect
report_timing_summary 6_repair
check_level_spares
save_stage 6_repair
