source flow/common.tcl
load_stage 2_grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The first placement only gives the flops places for the chain order; the next stage starts from it.
global_placement -density 0.60 -skip_io

save_stage 3_seed_place
