source flow/common.tcl
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps are the block's supply pins and cross the whole die, tiles included. They are 10 um wide,
# so each keeps 40 um, well over the 5 um rule, from its neighbours. TopMetal1 runs only outside the tiles,
# whose own TopMetal1 straps are their supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SOUTH STRIP
# Where the lower tiles stand well above the core's edge, the TopMetal1 straps in the strip under them
# end at the tiles. The first VSS strap crosses that strip, but no VDD strap does, and the grid builder
# would then add a VDD strap of its own 4.56 um from the VSS one, under the 5 um that TopMetal2 needs
# beside a wide line. One VDD strap of our own crosses the strip 5.5 um clear of it instead.
set core_bottom [um [[[block] getCoreArea] yMin]]
set strip_top [tcl::mathfunc::min {*}[lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq "lcr_tile" ? [um [[$inst getBBox] yMin]] : 1e9}
}]]
if {$strip_top - $core_bottom >= 25.0} {
    add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 9.5 -number_of_straps 1 -nets VDD
    puts [format "south strip: %.2f um under the tiles, one more VDD strap" [expr {$strip_top - $core_bottom}]]
}

# SRAM GRID
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 straps cross every column and rise to
# the TopMetal1 straps that pass over the SRAM.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRID
define_pdn_grid -name tile -macro -cells {lcr_tile}
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

pdngen

# ROUTING BLOCKAGES
# No top signal crosses an SRAM. Their own obstructions leave gaps on Metal2 and Metal4 between the supply
# columns and leave Metal5 open, so Metal2 to Metal5 are closed here but for a 3 um strip along the pin edge.
# Metal5 keeps the macro grid. These come after pdngen, which leaves out straps under an obstruction even
# where it spares supply nets.
set pin_strip 3.0
foreach inst [[block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
        set y1 [expr {$y1 - $pin_strip}]
    } else {
        set y0 [expr {$y0 + $pin_strip}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        create_obstruction -layer $layer -except_pg -inst [$inst getName] -region [list $x0 $y0 $x1 $y1]
    }
    create_obstruction -layer Metal5 -except_pg -inst [$inst getName] -region \
        [list $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
}

check_supplies 0
save_stage 2_grid
