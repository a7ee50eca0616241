source flow/common.tcl
load_stage 6_global_place

# PORT BUFFERS
# Every switching port gets its own buffer. Inputs held by case analysis are left out by
# buffer_ports, and scan_en gets its tree from repair_design below.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# RESET TREES
set tree 0
foreach net [reset_nets 8] {
    build_fanout_tree $net 8 sg13g2_buf_4 reset_tree[incr tree]
}
if {!$tree} { fail "no reset net found for a tree" }
hold_spare_flops

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
global_connect

# SETUP REPAIR
# The clock is still ideal here, so this spends only on paths that miss by the placement's wires.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect

estimate_parasitics -placement
report_timing_summary 7_repair
check_level_spares
save_stage 7_repair
