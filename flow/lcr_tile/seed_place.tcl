source flow/common.tcl
load_stage 3_power

# SEED PLACEMENT
# A quick placement without timing, only to give the scan flops places to stitch by.
global_placement -density 0.53 -skip_io

save_stage 4_seed_place
