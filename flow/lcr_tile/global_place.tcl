source flow/common.tcl
load_stage 5_stitch

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -skip_io

estimate_parasitics -placement
check_unconstrained
check_macros
check_supplies 0
report_timing_summary 6_global_place

write_verilog $stage_dir/6_global_place.v
save_stage 6_global_place
