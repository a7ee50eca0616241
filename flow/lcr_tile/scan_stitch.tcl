source flow/common.tcl
load_stage 4_seed_place

# SPARE CELLS
# Six clusters in two rows of three ("Crenel-LCR plan", section "Spare cells and metal-only ECOs"),
# ahead of the chains and the reset tree, so that both take the spare flops.
set registers [lmap inst [[block] getInsts] { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach {name x y} {south0 166 121 south1 469 121 south2 771 121 north0 166 348 north1 469 348 north2 771 348} {
    insert_spare_cluster $name $x $y $spare_mix [port_net core_clk] [port_net scan_en] $registers
}

# CHAINS BY LOCATION
# The flops are cut into five horizontal bands of equal count, one chain a band, chain 0 nearest the
# pins. Each band is walked west to east in columns of a few flops, up one column and down the next,
# so the chain runs from scan_in[k] at the west end of the pin row to scan_out[k] at the east end.
set chains 5
set max_length 400
set column_length 16

set flops {}
foreach inst [[block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
set band_length [expr {($count + $chains - 1) / $chains}]
if {$band_length > $max_length} { fail "$count flops need chains of $band_length, over $max_length" }

set flops [lsort -integer -decreasing -index 2 $flops]
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lsort -integer -index 1 [lrange $flops [expr {$chain * $band_length}] [expr {($chain + 1) * $band_length - 1}]]]
    set order {}
    for {set first 0; set column 0} {$first < [llength $band]} {incr first $column_length; incr column} {
        set cells [lrange $band $first [expr {$first + $column_length - 1}]]
        lappend order {*}[lsort -integer -index 2 {*}[expr {$column % 2 ? {-decreasing} : {}}] $cells]
    }

    # stitch
    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create [block] "scan_chain${chain}_[llength $order]_[$flop getName]"]
        }
        set previous [$q getNet]
    }

    # The RTL ties the scan outputs. The tie is cut off and a buffer drives the port from the chain end.
    set out_term [[block] findBTerm "scan_out\[$chain\]"]
    set out_net [$out_term getNet]
    if {[llength [$out_net getBTerms]] != 1} { fail "scan_out\[$chain\] shares its net with another port" }
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set tie [$term getInst]
            $term disconnect
            if {![llength [lmap other [$tie getITerms] { expr {[$other getNet] ne "NULL" && [$other isOutputSignal] ? $other : [continue]} }]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set drive [odb::dbInst_create [block] $buffer "scan_out_buffer_$chain"]
    [$drive findITerm A] connect $previous
    [$drive findITerm X] connect $out_net
    set box [[lindex $order end 0] getBBox]
    $drive setLocation [$box xMin] [$box yMin]
    $drive setPlacementStatus PLACED
    puts "chain $chain: [llength $order] flops"
}

global_connect
save_stage 5_stitch
