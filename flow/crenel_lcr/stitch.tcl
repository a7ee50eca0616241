source flow/common.tcl
source flow/crenel_lcr/scan.tcl
load_stage 3_seed_place

# SPARE CELLS
# Clusters by unit at fixed places of the floorplan ("Crenel-LCR plan", section "Spare cells and
# metal-only ECOs"). They go in ahead of the chains and the reset trees, so that both take the spare
# flops, and the spare flops hang on the clock nets before the tree is built.
set core_clk_net [port_net core_clk]
set apb_clk_net [port_net apb_clk]
set scan_enable [port_net scan_en]
set core_registers [lmap register [all_registers -clock [get_clocks core_clk] -edge_triggered] { sta::sta_to_db_inst $register }]
set apb_registers [lmap register [all_registers -clock [get_clocks apb_clk] -edge_triggered] { sta::sta_to_db_inst $register }]
set spine_mix [spare_mix_with {diode 4}]
foreach {name x y mix} [list \
    west   150  580  $spare_mix  spine0 330  578  $spine_mix  spine1 730  578  $spine_mix \
    spine2 1130 578  $spine_mix  spine3 1530 578  $spine_mix  spine4 1930 578  $spine_mix \
    north0 920  1300 $spare_mix  north1 1960 1260 $spare_mix  north2 1560 1130 $spare_mix \
    north3 1150 1130 $spare_mix  pair01 420  1378 $spare_mix  pair23 1410 1378 $spare_mix \
    pair45 2400 1355 $spare_mix  pair67 2388 262  $spare_mix  east0  2250 750  $spare_mix \
    east1  2500 880  $spare_mix  east2  2180 1040 $spare_mix  regs   2550 1040 $spare_mix \
    apb    2950 1200 $spare_mix  sram7  2580 560  $spare_mix] {
    insert_spare_cluster $name $x $y $mix $core_clk_net $scan_enable $core_registers
}
insert_spare_cluster apbclk 2800 1355 $spare_mix $apb_clk_net $scan_enable $apb_registers

# The tracking cluster's flops join the early branch with the tracking port registers, one on each
# of its three leaves, and its delay cells pad a new path from that branch into the main tree.
set tracking [[block] findRegion tracking]
set tracking_box [lindex [$tracking getBoundaries] 0]
set tracking_registers [lmap inst [$tracking getRegionInsts] { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
insert_spare_cluster trk [um [expr {([$tracking_box xMin] + [$tracking_box xMax]) / 2}]] \
    [um [expr {([$tracking_box yMin] + [$tracking_box yMax]) / 2}]] \
    {sg13g2_sdfrbpq_1 sdfrbpq 3 sg13g2_dlygate4sd3_1 dlygate 8} $core_clk_net $scan_enable $tracking_registers \
    [list [um [$tracking_box xMin]] [um [$tracking_box yMin]] [um [$tracking_box xMax]] [um [$tracking_box yMax]]] $tracking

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

# TIE CELLS
# The flops without a reset hold RESET_B high from one tie cell, which the placement repair buffered into
# a tree of about 500 buffers over the whole die. Every load gets a tie cell of its own, as in the tile.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

hold_spare_flops
check_level_spares

global_connect
save_stage 4_stitch
