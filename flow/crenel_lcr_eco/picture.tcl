foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

# NEW CELLS
# Only the ECO's cells, its new flops and their wires stay in this copy, with the macros, in a window
# around all of them. The DEF carries no properties: the cells are known by the ECO's prefix and by
# the first stage's list, which holds the new flops under their RTL names.
set channel [open $::env(ECO_CELLS)]
set listed {}
foreach name [split [read $channel] "\n"] { if {$name ne ""} { dict set listed $name 1 } }
close $channel
set new_cells {}
set new_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(ECO_NAME)_* [$inst getName]] || [dict exists $listed [$inst getName]]} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { dict set new_nets [[$iterm getNet] getName] 1 }
        }
    }
}
if {![llength $new_cells]} {
    puts "no ECO cells in the DEF"
    exit 1
}
# The window holds the cluster around the cells' median place; the buffers beside far registers lie outside it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set xs [lsort -integer [lmap inst $new_cells { lindex [$inst getLocation] 0 }]]
set ys [lsort -integer [lmap inst $new_cells { lindex [$inst getLocation] 1 }]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set reach [expr {250 * $dbu}]
set boxes {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    if {abs($x - $middle_x) < $reach && abs($y - $middle_y) < $reach} { lappend boxes [$inst getBBox] }
}
set margin [expr {20 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]

foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $new_nets [$net getName]] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || $inst in $new_cells} continue
    odb::dbInst_destroy $inst
}
save_image -area [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}]] -width 1600 $::env(PICTURE)
