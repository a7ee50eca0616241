source flow/common.tcl
load_stage 1_floorplan

# SCAN FLOPS
# Each flop is replaced in place by its scan twin, under the same name and nets. The scan data pins
# stay open until the chains are stitched after the first placement, and every scan enable joins
# the scan_en port's net.
set db [ord::get_db]
set scan_enable [port_net scan_en]
set flops [lmap inst [[block] getInsts] {
    expr {[dict exists $scan_twins [[$inst getMaster] getName]] ? $inst : [continue]}
}]
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { lappend nets [[$term getMTerm] getName] [$term getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $twin $name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
}
puts "scan flops: [llength $flops]"

set left 0
foreach inst [[block] getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { fail "$left flops have no scan twin" }

save_stage 2_scan
