source flow/common.tcl
load_stage 5_stitch

# GLOBAL PLACEMENT
# A target just above the placed utilization (51.6%) spreads the cells over the whole core. At 0.60
# they gathered in the middle, and the register-file loop had 0.18 ns less slack after routing.
global_placement -timing_driven -density 0.53 -skip_io

estimate_parasitics -placement
check_unconstrained
check_macros
check_supplies 0
report_timing_summary 6_global_place

write_verilog $stage_dir/6_global_place.v
save_stage 6_global_place
