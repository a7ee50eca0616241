source flow/common.tcl
source flow/crenel_lcr/scan.tcl
load_stage 3_seed_place

# CHAINS
# Eight core_clk chains on scan_in/scan_out[27:20] and one apb_clk chain on [28]. The tile chains [19:0]
# pass straight through to the tiles in the netlist.
stitch_scan_chains core_clk 20 8 400
stitch_scan_chains apb_clk 28 1 400

# RESET TREES
# Built on the seed placement, because the timing-driven global placement that follows would otherwise
# split each reset net into a chain of its own buffers first. The levels above the leaves span the die
# and take buf_8, so that the electrical repair does not string them into chains of small buffers.
set tree 0
foreach net [reset_nets 8] {
    build_fanout_tree $net 8 sg13g2_buf_4 reset_tree[incr tree] sg13g2_buf_8
}
if {!$tree} { fail "no reset net found for a tree" }

global_connect
save_stage 4_stitch
