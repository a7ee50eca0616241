source flow/corners.tcl
load_corners 8_detail_place 0

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well, so clusters hold at most 8 sinks. Skew stays
# within 0.2 ns, well inside the 0.3 ns that the port registers may lie from the mean arrival.
# The slew aim of 0.2 ns at the slow corner comes to about 0.13 ns at the typical one.
estimate_parasitics -placement
with_spare_flops_free {
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.2 -max_sink_slew 0.2
}
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays now count from the tree's mean arrival, so the constraints are read again.
set clock_tree_built 1
read_constraints

# TIMING REPAIR
# The tile's timing view gives the top a minimum period about 0.07 ns above the tile's own worst path,
# so setup is repaired to 0.1 ns beyond the period.
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -skip_pin_swap -setup_margin 0.1
with_spare_flops_free {
    repair_hold 0.1
}
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND TIMING
estimate_parasitics -placement
check_unconstrained
check_supplies
report_clock_skew
report_timing_summary 9_clock_tree
report_hold_summary 9_clock_tree

check_level_spares
save_stage 9_clock_tree
