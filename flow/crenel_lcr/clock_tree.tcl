source flow/corners.tcl
source flow/crenel_lcr/reports.tcl
source flow/crenel_lcr/trunk.tcl
load_corners 7_detail_place 0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# PORT BUFFERS
# Timing repair in the placement stages took out the buffers of apb_psel and bist_start, so every
# switching port keeps a buffer of its own here, under dont_touch for the later repairs.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk apb_clk}} continue
    set net [port_net $name]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set_dont_touch [get_cells [[[lindex $loads 0] getInst] getName]]
        continue
    }
    set pin [[[block] findBTerm $name] getBBox]

    # A bus bit's brackets would become part of the instance name, which the sign-off extraction
    # then cannot match to the netlist, so they are replaced.
    set plain [string map {[ _ ] {}} $name]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
        -location [list [um [$pin xMin]] [um [$pin yMin]]] -buffer_name input_$plain -net_name input_$plain]
    set_dont_touch $buffer
    puts "port $name: buffer added"
}
foreach port [all_outputs] {
    foreach driver [[port_net [get_full_name $port]] getITerms] {
        if {[$driver isOutputSignal] && [is_buffer [$driver getInst]]} { set_dont_touch [get_cells [[$driver getInst] getName]] }
    }
}

# TRACKING PORT REGISTERS
# The 17 flops held in the tracking region and the tracking cluster's 3 spare flops leave the main
# tree before it is built, so that the tree builder neither balances them nor delays them. They get
# their own branch from the clock pin below.
set tracking_registers {}
set tracking_spares {}
foreach inst [[[block] findRegion tracking] getRegionInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} { lappend tracking_spares $inst } else { lappend tracking_registers $inst }
}
if {[llength $tracking_registers] != 17} { fail "expected 17 tracking port registers, found [llength $tracking_registers]" }
if {[llength $tracking_spares] != 3} { fail "expected 3 spare flops on the early branch, found [llength $tracking_spares]" }
set core_clk_net [port_net core_clk]
foreach inst [concat $tracking_registers $tracking_spares] {
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
}

# MAIN TREES
# The kit's fanout limit of 8 binds the tree, so leaf clusters hold at most 8 sinks. The tiles'
# clock pins are balanced by the insertion delay in their timing views, and the SRAMs as sinks.
with_spare_flops_free {
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25 -max_sink_slew 0.2
}

# SRAM CLOCK PINS
# The tree builder balances each code SRAM's clock pins against the registers, so an SRAM and its read
# bank share the tree only near the root, and the early and late derates on the rest took up to 0.36 ns
# of the SRAM read, the path that bounds the grade. Each SRAM's two clock pins are moved onto a buffer
# in front of its read bank's clock gate. They then share the tree with the bank down to that buffer and
# lead it by the gate and its subtree. The SRAMs' inputs had over 2 ns of setup slack at 8.000 ns to give.
for {set sram 0} {$sram < 8} {incr sram} {
    set gate [[block] findInst "u_feeder.g_sram\\\[$sram\\\].u_data_gate.u_cell"]
    set macro [[block] findInst "u_feeder.g_sram\\\[$sram\\\].u_sram.u_macro"]
    if {$gate eq "NULL" || $macro eq "NULL"} { fail "SRAM $sram: read bank clock gate or macro not found" }
    lassign [$gate getLocation] gate_x gate_y
    set gate_pin [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $gate_pin -location [list [um $gate_x] [um $gate_y]] \
        -buffer_name sram_clk$sram -net_name sram_clk$sram]
    set net [[[[block] findInst [get_full_name $buffer]] findITerm X] getNet]
    foreach pin {A_CLK A_BIST_CLK} {
        set term [$macro findITerm $pin]
        $term disconnect
        $term connect $net
    }
}

# EARLY BRANCH
# Two levels of buffers from the clock pin: a root at the pin and three leaves among the
# registers, each under the fanout limit. Each leaf also takes one spare flop, in the order of
# height. The spares are freed from the main tree's removal to here, since a held cell's pins stay put.
foreach inst [concat $tracking_registers $tracking_spares] {
    [$inst findITerm CLK] connect $core_clk_net
}
proc center_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + [um $inst_x]}]
        set y [expr {$y + [um $inst_y]}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
set ordered [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $tracking_registers]
set leaves {}
set spares_ordered [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $tracking_spares]
for {set leaf 0} {$leaf < 3} {incr leaf} {
    set members [concat [lrange $ordered [expr {6 * $leaf}] [expr {6 * $leaf + 5}]] [lindex $spares_ordered $leaf]]
    set pins [lmap inst $members { get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK" }]
    lappend leaves [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [center_of $members] \
        -buffer_name trk_clk_leaf$leaf -net_name trk_clk_leaf$leaf]
}
set clock_pin [[[block] findBTerm core_clk] getBBox]
set root_location [list [expr {[um [$clock_pin xMax]] + 10.0}] [um [$clock_pin yMin]]]
set leaf_pins [lmap leaf $leaves { get_pins -of_objects $leaf -filter "direction == input" }]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $leaf_pins -location $root_location \
    -buffer_name trk_clk_root -net_name trk_clk_root
foreach inst $tracking_spares { $inst setDoNotTouch 1 }

# PORT BUDGETS
# The port delays count from the tree's mean arrival from here on, so the constraints are read again.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# TIMING REPAIR
# The SRAMs' inputs need about 0.1 ns of hold beyond their Liberty figures, so the whole hold repair
# keeps that margin.
repair_timing -setup -skip_pin_swap
with_trunk_held {
    with_spare_flops_free {
        repair_hold 0.1
    }
}
global_connect

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# CHECKS AND TIMING
estimate_parasitics -placement
check_top_constraints
check_supplies
report_clock_skew
report_timing_summary 8_clock_tree
report_hold_summary 8_clock_tree
report_corner_slack 8_clock_tree
report_data_flow_paths $stage_dir/8_clock_tree.paths.rpt

check_level_spares
save_stage 8_clock_tree
