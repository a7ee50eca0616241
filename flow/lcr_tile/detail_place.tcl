source flow/common.tcl
load_stage 7_repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND TIMING
estimate_parasitics -placement
check_unconstrained
check_macros
check_supplies
report_timing_summary 8_detail_place

write_verilog $stage_dir/8_detail_place.v
check_level_spares
save_stage 8_detail_place
